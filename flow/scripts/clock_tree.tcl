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
# The SRAM clock pins stay on the tree. The tree builder balances them with
# the flops on estimated wires and builds no separate macro tree, so they
# are not taken off and hung back on by hand. The branches of SRAMs that
# lead on routed wires are slowed below, and the reports stop the stage if
# an SRAM leads the flops by over 10 ps.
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

# ----------------------------------------------------------------------------
# SRAM branches
# ----------------------------------------------------------------------------
# An SRAM clock pin loads 25 fF, and the outer band's pins lie 37 um up their
# channels from the last row, so each of those banks hangs on a leaf buffer
# with a long wire into a heavy load. The routed wire is faster than either
# estimate: the placement estimate reads it about 10 ps slower, so banks that
# the tree balanced with the flops led them by up to 13 ps once routed, and
# the global route estimate still reads up to 6 ps slower.
#
# The buffers of each SRAM's own branch (the leaf and its driver, where each
# drives only the next) are therefore stepped to slower flavours. A branch
# whose leaf wire is over 20 um takes one step for the routed wire's gain,
# and any branch then takes further steps while the SRAM leads the flops'
# mean by more than 7 ps on a trial global route, which the route stage
# replaces. A flavour step keeps the cell's footprint, so nothing moves, and
# the stepped buffers are kept from later sizing.
global_route -allow_congestion
estimate_parasitics -global_routing

set flop_arrivals [lmap pin [dict get [clock_sinks] flops] {clock_arrival $pin slow}]
set flop_mean     [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals]}]
set long_leaf     20.0
set lead_target   7.0
set block         [ord::get_db_block]

foreach master $::env(KIT_MACROS) {
    foreach macro [get_cells -hierarchical -filter "ref_name == $master"] {
        set pin    [get_pins -of_objects $macro -filter "name == clk"]
        set before [expr {$flop_mean - [clock_arrival $pin slow]}]

        set branch {}
        set sink   $pin
        foreach level {leaf driver} {
            set net [get_nets -of_objects $sink]
            if {[llength [get_pins -of_objects $net -filter "direction == input"]] != 1} {
                break
            }
            set buffer [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
            if {![string match BUF*_ASAP7_75t_SL [get_property $buffer ref_name]]} {
                break
            }
            lappend branch $buffer
            set sink [get_pins -of_objects $buffer -filter "direction == input"]
        }
        if {![llength $branch]} {
            puts "SRAM [get_full_name $macro] has no branch of its own, [format %.1f $before] ps ahead"
            continue
        }

        set pin_box  [[[$block findInst [get_full_name $macro]] findITerm clk] getBBox]
        lassign [[$block findInst [get_full_name [lindex $branch 0]]] getLocation] leaf_x leaf_y
        set leaf_wire [ord::dbu_to_microns [expr {abs([$pin_box xMin] - $leaf_x) + abs([$pin_box yMin] - $leaf_y)}]]

        set steps   0
        set stepped {}
        set lead    $before
        foreach flavour {L R} {
            foreach buffer $branch {
                if {$lead <= $lead_target && ($steps > 0 || $leaf_wire <= $long_leaf)} {
                    break
                }
                replace_cell $buffer [regsub {_[A-Z]+$} [get_property $buffer ref_name] _$flavour]
                lappend stepped $buffer
                set lead [expr {$flop_mean - [clock_arrival $pin slow]}]
                incr steps
            }
        }

        # A branch of one buffer takes both steps on it, and the database
        # refuses to change a cell that is kept from sizing, so the stepped
        # buffers are kept only once the branch is done.
        foreach buffer [lsort -unique $stepped] {
            set_dont_touch $buffer
        }

        puts [format "SRAM %-36s leaf wire %5.1f um, ahead of the flops' mean by %5.1f ps on the trial route, %5.1f ps after %d flavour steps" \
                  [get_full_name $macro] $leaf_wire $before $lead $steps]
    }
}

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
