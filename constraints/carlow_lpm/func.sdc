# ============================================================================
# func.sdc  Functional mode constraints of the block top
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
# It sits inside the partitions and is seen here in flat timing only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# Scan shift is off in functional operation, so every scan flop takes D.
set_case_analysis 0 [get_ports scan_en]

# Outside test the clock gates follow their slot enables.
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Budgets count from the mean clock arrival at the registers, so they hold
# before and after the clock tree.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# North edge requests, captured by the spine request registers
set request_max       290
set request_min       0

set_input_delay  {*}$outside -max $request_max [get_ports {req[*]}]
set_input_delay  {*}$outside -min $request_min [get_ports {req[*]}]

# South edge responses, launched by the spine response registers
set response_max      360
set response_min      0

set_output_delay {*}$outside -max $response_max [get_ports {rsp[*]}]
set_output_delay {*}$outside -min $response_min [get_ports {rsp[*]}]

# Test ports, half the period at each side
set other_max         360
set other_min         0

set_input_delay  {*}$outside -max $other_max [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay  {*}$outside -min $other_min [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$outside -max $other_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $other_min [get_ports {scan_out[*]}]

# With scan_en held at 0 every scan flop takes its functional input, so no
# value on scan_in reaches a register, and scan_out, which the RTL ties low,
# carries no function. The equivalence check proves the netlist equal to the
# RTL with scan_en at 0 and the scan outputs removed. The chains' setup is
# timed in the shift mode at 5 ns, and their hold is kept here. A partition's
# chain crosses one partition between its port and its pin, about 180 ps on
# kept buffers, where half the period at the port and the partition's scan
# budget of 500 ps leave 110 ps. A chain of the top's own runs from its port
# to whichever spine flop the stitch made its first. The sign-off
# configuration lists scan_in among its crossings for that reason.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to   [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Asynchronous reset
# ----------------------------------------------------------------------------
# rst_n is asynchronous to clk and is sampled only by the first flop of the
# reset synchronizer. Its wire is bounded to one period, so that a change is
# seen within one cycle wherever that flop stands. The zero input delay only
# ties the port to clk, and the bound takes the place of a budget.
set_input_delay  {*}$outside 0 [get_ports rst_n]
set_max_delay    720 -ignore_clock_latency -from [get_ports rst_n]

# The synchronizer accepts a change in any cycle, so hold is not checked.
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------------
# Partition budgets
# ----------------------------------------------------------------------------
# The partition's timing views ask less of the spine than its input budget
# of 400 ps allows, so repair left the spine's drivers weak and the share
# grew past the budget. The spine's share is bounded here at the budget less
# the 30 ps clock window (the implementation plan, section 7.3), from the
# launching register's clock pin.
set partition_inputs [get_pins -quiet {g_pipe[*].u_partition/req[*] g_pipe[*].u_partition/rst_n
                                       g_pipe[*].u_partition/cfg_valid g_pipe[*].u_partition/cfg_table[*]
                                       g_pipe[*].u_partition/cfg_address[*] g_pipe[*].u_partition/cfg_data[*]}]
set_max_delay 370 -ignore_clock_latency -to $partition_inputs
