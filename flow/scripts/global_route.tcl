# ============================================================================
# global_route.tcl  Global route and repair on routed wire estimates
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/common.tcl

set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
# The floorplan set the routing layers, which the database keeps. A level may
# add its own capacity adjustments.
set tech [ord::get_db_tech]
puts "Routing layers [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName] to [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]"

set route_settings [file join $::env(LEVEL_DIR) route_settings.tcl]
if {[file exists $route_settings]} {
    source $route_settings
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# A route that ends with overflow stops the flow, unless the make asks to go
# on and let the detailed router take the rest.
set congestion [file join $::env(REPORT_DIR) 8_global_route.congestion.rpt]
if {$::env(ALLOW_CONGESTION)} {
    global_route -congestion_report_file $congestion -allow_congestion -verbose
} else {
    global_route -congestion_report_file $congestion -verbose
}

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Cells that repair adds or moves are routed again at the end of the
# incremental session.
global_route -start_incremental

with_test_controls_free {
    repair_design
}

repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

with_test_controls_free {
    hold_repair -hold_margin $::env(HOLD_MARGIN)
}

repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

detailed_placement
check_placement
global_route -end_incremental

estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set report [file join $::env(REPORT_DIR) 8_global_route]

report_checks -path_delay max -corner slow -group_path_count 20 \
              -fields {slew capacitance input_pin fanout} -digits 1     > $report.setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 \
              -fields {slew capacitance input_pin fanout} -digits 1     > $report.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.rpt

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_cell_usage

# The tree's limits stop the flow only where the tree is built. Here a miss
# is reported and left to sign-off.
foreach miss [check_clock_tree [report_clock_tree $report.clock.rpt]] {
    puts "Clock tree misses its limit: $miss"
}

write_db $::env(OUTPUT)
