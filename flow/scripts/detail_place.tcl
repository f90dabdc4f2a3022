# ============================================================================
# detail_place.tcl  Repair, legal placement and placed timing
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

set block [ord::get_db_block]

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

# Utilization as the sign-off placement figure counts it: standard cells,
# taps and macros over the core. The flavour shares count the standard cells
# without taps, against the 28% cap on SLVT.
set core_area  [expr {[[$block getCoreArea] area] / 1e6}]
set used_area  0.0
set flavours   {}
foreach inst [$block getInsts] {
    set master    [$inst getMaster]
    set used_area [expr {$used_area + [$master getWidth] * [$master getHeight] / 1e6}]
    set type      [$master getType]
    if {[string match CORE* $type] && $type ne "CORE_WELLTAP" && [regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} {
        dict incr flavours $flavour
    }
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]

puts [format "Utilization %.1f%% (%.0f of %.0f um2)" [expr {100 * $used_area / $core_area}] $used_area $core_area]
puts [format "Cells %d: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $cells \
          {*}[lmap flavour {L R SL} {expr {[dict exists $flavours $flavour] ? 100.0 * [dict get $flavours $flavour] / $cells : 0}}]]

write_db $::env(OUTPUT)
write_verilog -remove_cells [get_lib_cells */TAPCELL*] [file rootname $::env(OUTPUT)].v
