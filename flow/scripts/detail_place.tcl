# ============================================================================
# detail_place.tcl  Repair, legal placement and placed timing
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/common.tcl

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
buffer_ports
repair_design
repair_timing -setup

detailed_placement
check_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set report [file join $::env(REPORT_DIR) 6_detail_place]

report_checks -path_delay max -corner slow -group_path_count 20 \
              -fields {slew capacitance input_pin fanout} -digits 1     > $report.setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 \
              -fields {slew capacitance input_pin fanout} -digits 1     > $report.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.rpt

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_design_area
report_cell_usage

write_db $::env(OUTPUT)
write_verilog [file rootname $::env(OUTPUT)].v
