# ============================================================================
# clock_tree.tcl  Clock tree, propagated budgets, setup and hold repair
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/common.tcl

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
estimate_parasitics -placement

# One tree from the clock pin reaches every flop, clock gate and SRAM. The
# gates sit about halfway down, and the tree balances their branches against
# the ungated ones and the SRAMs. The bound leaves half of the 60 ps limit
# to routing and the derates.
#
# The SRAM clock pins stay on the tree. Here the tree builder balanced them
# with the flops, within 6 ps of the flops' mean, and built no separate
# macro tree, so they are not taken off and hung back on by hand. The
# reports below stop the stage if an SRAM leads the flops by over 10 ps.
#
# Left to choose, the tree builder took SLVT buffers in one run and RVT in
# the next, which put the insertion at 215 ps and 330 ps. The list holds it
# to SLVT, whose few hundred cells count little against the SLVT cap.
set clock_buffers {}
foreach size {2 3 4 4f 5 6f 8 10 12 12f 16f 24} {
    lappend clock_buffers BUFx${size}_ASAP7_75t_SL
}

# A leaf spans 15 um at most, less than a macro's width, so that no leaf net
# reaches across a macro to flops in its channel. Such nets took detours of
# up to six times their length in the global route.
clock_tree_synthesis -buf_list                     $clock_buffers \
                     -max_skew                     $::env(CLOCK_MAX_SKEW) \
                     -sink_clustering_max_diameter 15
report_cts

# ----------------------------------------------------------------------------
# Propagated budgets
# ----------------------------------------------------------------------------
# The port budgets count from the mean clock arrival at the registers, which
# the constraints find once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

report_clock_latency -digits 1

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# Hold is repaired at both corners, the scan paths of the shift mode too.
with_test_controls_free {
    hold_repair -hold_margin $::env(HOLD_MARGIN)
}

repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

detailed_placement
check_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set report [file join $::env(REPORT_DIR) 7_clock_tree]

report_checks -path_delay max -corner slow -group_path_count 20 \
              -fields {slew capacitance input_pin fanout} -digits 1     > $report.setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 \
              -fields {slew capacitance input_pin fanout} -digits 1     > $report.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.rpt

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_cell_usage

set misses [check_clock_tree [report_clock_tree $report.clock.rpt]]
if {[llength $misses]} {
    error "clock tree misses its limits: [join $misses {, }]"
}

write_db $::env(OUTPUT)
