# ============================================================================
# shift.sdc  Scan shift mode constraints of the block top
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
# It sits inside the partitions and is seen here in flat timing only.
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
# 40% of the shift period at each side, for every port but the clock and
# the reset.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set shift_max         2000
set shift_min         0

set_input_delay  {*}$outside -max $shift_max [get_ports {req[*] scan_en test_mode scan_in[*]}]
set_input_delay  {*}$outside -min $shift_min [get_ports {req[*] scan_en test_mode scan_in[*]}]
set_output_delay {*}$outside -max $shift_max [get_ports {rsp[*] scan_out[*]}]
set_output_delay {*}$outside -min $shift_min [get_ports {rsp[*] scan_out[*]}]

# ----------------------------------------------------------------------------
# Asynchronous reset
# ----------------------------------------------------------------------------
# rst_n is asynchronous to clk and is sampled only by the first flop of the
# reset synchronizer. Its wire keeps the functional bound of one 720 ps
# period, because the same wire serves both modes. The zero input delay only
# ties the port to clk, and the bound takes the place of a budget.
set_input_delay  {*}$outside 0 [get_ports rst_n]
set_max_delay    720 -ignore_clock_latency -from [get_ports rst_n]

# The synchronizer accepts a change in any cycle, so hold is not checked.
set_false_path -hold -from [get_ports rst_n]
