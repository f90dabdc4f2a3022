# ============================================================================
# shift.sdc  Scan shift mode constraints of the lookup partition
# ============================================================================
# Times are in ps and capacitances in fF, the units of the kit's Liberty.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macro has a typical view only, so it is derated by 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# Every scan flop takes its scan input while shifting.
set_case_analysis 1 [get_ports scan_en]

# Test mode holds every clock gate open, so all chains shift on each edge.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every port but the clock takes the block port's 40% of the shift period and
# the wire from the block's edge, as the partition port budgets give them.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set shift_inputs      [get_ports {req[*] cfg_valid cfg_table[*] cfg_address[*] cfg_data[*] rst_n scan_in[*] scan_en test_mode}]
set shift_outputs     [get_ports {rsp[*] cfg_done scan_out[*]}]
set shift_input_max   2200
set shift_input_min   0
set shift_output_max  2200
set shift_output_min  0

set_input_delay  {*}$outside -max $shift_input_max  $shift_inputs
set_input_delay  {*}$outside -min $shift_input_min  $shift_inputs
set_output_delay {*}$outside -max $shift_output_max $shift_outputs
set_output_delay {*}$outside -min $shift_output_min $shift_outputs
