# ============================================================================
# final.tcl  Fill, hand-off files and timing on extracted wires
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/common.tcl
source $::env(SCRIPTS_DIR)/extraction.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set final [file rootname $::env(OUTPUT)]

# The netlist is written ahead of the fill, whose cells have no function.
write_verilog $final.v

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Every row is filled, so that each n-well runs from tap to tap. The filler
# takes the flavour of its neighbours, so each flavour is offered.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# ----------------------------------------------------------------------------
# Hand-off files
# ----------------------------------------------------------------------------
# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db  $::env(OUTPUT)
write_def $final.def

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------
# Shorts that the router left would stop the extraction. They are the router's
# violations, counted in its report, so the timing is read on all the same.
extract_wires $final.spef -allow_connection_faults
write_sdc $final.sdc

set report [file join $::env(REPORT_DIR) final]

report_checks -path_delay max -corner slow -group_path_count 20 \
              -fields {slew capacitance input_pin fanout} -digits 1     > $report.setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 \
              -fields {slew capacitance input_pin fanout} -digits 1     > $report.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.rpt

report_corner_slacks
report_design_area
report_cell_usage

# The tree's limits stop the flow only where the tree is built. Here a miss
# is reported and left to sign-off.
foreach miss [check_clock_tree [report_clock_tree $report.clock.rpt]] {
    puts "Clock tree misses its limit: $miss"
}
