# ============================================================================
# func.sdc  Functional mode constraints of the lookup partition
# ============================================================================
# Times are in ps and capacitances in fF, the units of the kit's Liberty.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 720 [get_ports clk]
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
# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]

# Clock gates follow their slot enables outside test.
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------
# The spine outputs see the wire to their register in the spine or the
# south strip, measured at 14 to 22 fF in the eight placements.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5  [all_outputs]
set_load 25 [get_ports {rsp[*] cfg_done}]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Budgets count from the mean clock arrival at the registers, so they hold
# before and after the clock tree.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Spine interface. The top launches req, cfg_* and rst_n from its spine
# registers, captures cfg_done in a spine register and rsp in the south
# strip's response register, in all eight placements. The budgets are
# derived in the implementation plan, section 7.3.
set spine_inputs      [get_ports {req[*] cfg_valid cfg_table[*] cfg_address[*] cfg_data[*] rst_n}]
set spine_input_max   400
set spine_input_min   -10

set_input_delay  {*}$outside -max $spine_input_max $spine_inputs
set_input_delay  {*}$outside -min $spine_input_min $spine_inputs

set response_outputs  [get_ports {rsp[*]}]
set response_max      300
set return_outputs    [get_ports {cfg_done}]
set return_max        360
set spine_output_min  -40

set_output_delay {*}$outside -max $response_max     $response_outputs
set_output_delay {*}$outside -max $return_max       $return_outputs
set_output_delay {*}$outside -min $spine_output_min [get_ports {rsp[*] cfg_done}]

# Scan interface. These ports run straight to the block's own ports, whose
# budget and wire they carry.
set scan_inputs       [get_ports {scan_in[*] scan_en test_mode}]
set scan_outputs      [get_ports {scan_out[*]}]
set scan_input_max    500
set scan_input_min    0
set scan_output_max   500
set scan_output_min   0

set_input_delay  {*}$outside -max $scan_input_max  $scan_inputs
set_input_delay  {*}$outside -min $scan_input_min  $scan_inputs
set_output_delay {*}$outside -max $scan_output_max $scan_outputs
set_output_delay {*}$outside -min $scan_output_min $scan_outputs
