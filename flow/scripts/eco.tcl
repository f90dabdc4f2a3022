# ============================================================================
# eco.tcl  Timing repair on the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/common.tcl
source $::env(SCRIPTS_DIR)/extraction.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------
# The repair reads the same extracted wires as the final stage, so it aims
# at the misses that the routed layout has, not those of the estimate.
# The timer takes the extracted wires only once they are read back.
set extracted [file join $::env(REPORT_DIR) 9_1_eco.spef]

extract_wires $extracted
report_corner_slacks

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Cells that the repair adds or resizes are placed and routed again in an
# incremental session. Every other wire stays as routed.
global_route -start_incremental

# The routed partition holds about 25% SLVT cells against the cap of 28%,
# so the ECO resizes within LVT and RVT.
set_dont_use {*_ASAP7_75t_SL}

repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)

with_test_controls_free {
    hold_repair -hold_margin $::env(HOLD_MARGIN)
}

repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)

# Hold repair pads endpoints that meet the margin narrowly, against a
# crosstalk that no limit asks for, and the passes behind the clock tree
# worked on estimated wires. At the top they left request inputs with 70 ps
# of hold at FF, four hold cells deep, where the margin asks for 10, and the
# request setup that flat timing reads short. Where TRIM_HOLD_CELLS is set,
# a hold cell is taken out if the hold through it, less its own delay, still
# exceeds the margin by 10 ps, the allowance for the wires that change. Each
# cell is judged on the timing that the earlier removals left, and the shift
# mode's paths count too.
if {$::env(TRIM_HOLD_CELLS)} {
    set block     [ord::get_db_block]
    set trimmed   0
    set hold_need [expr {$::env(HOLD_MARGIN) + 10.0}]

    set names {}
    foreach inst [$block getInsts] {
        if {[string match hold_* [$inst getName]]} {
            lappend names [$inst getName]
        }
    }

    with_test_controls_free {
        foreach name [lsort -dictionary $names] {
            set inst   [$block findInst $name]
            set input  [[$inst findITerm A] getNet]
            set output [[$inst findITerm Y] getNet]
            if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]] > 0} {
                continue
            }

            set in_pin  [get_pins $name/A]
            set out_pin [get_pins $name/Y]
            set slack   [expr {min([get_property $out_pin slack_min_rise], [get_property $out_pin slack_min_fall])}]
            set delay   [expr {max([get_property $out_pin arrival_min_rise] - [get_property $in_pin arrival_min_rise],
                                   [get_property $out_pin arrival_min_fall] - [get_property $in_pin arrival_min_fall])}]
            if {$slack - $delay < $hold_need} {
                continue
            }

            set sinks [lsearch -all -inline -not -exact [$output getITerms] [$inst findITerm Y]]
            odb::dbInst_destroy $inst
            foreach iterm $sinks {
                $iterm disconnect
                $iterm connect $input
            }
            odb::dbNet_destroy $output
            incr trimmed
        }
    }
    puts "Surplus hold cells removed $trimmed"
}

# The repairs behind the clock tree swap about a third of the cells to SLVT.
# Cells off the critical paths go back to LVT and RVT, to bring the share
# under the cap of 28%.
repair_timing -recover_power 100 -setup_margin $::env(ECO_SETUP_MARGIN)

# ----------------------------------------------------------------------------
# Drive of partition inputs
# ----------------------------------------------------------------------------
# A partition's timing view takes a setup arc at each input that grows with
# the transition at the pin, which the top's gate and wire set. Where the
# arc at SS leaves less than PARTITION_INPUT_FLOOR ps of the partition's
# input budget, counted from its mean clock arrival, the buffer or inverter
# that drives the pin takes its next larger size, for up to three rounds.
# The timer's own repairs see only the top's share of that budget. A driver
# that feeds both partitions of a column takes one size a round, and the
# next round reads its arcs again.
proc partition_setup_arc {pin} {
    set arcs {}
    foreach edge {rise fall} {
        with_output_to_variable text {report_checks -path_delay max -${edge}_to $pin -digits 3}
        if {[regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+library setup time$} $text -> value]} {
            lappend arcs [expr {-$value}]
        }
    }
    return [expr {[llength $arcs] ? [tcl::mathfunc::max {*}$arcs] : ""}]
}

proc next_size {master} {
    set pattern {^(INV|BUF)x(p?)([0-9]+)(f?)(_ASAP7_75t_[A-Z]+)$}
    if {![regexp $pattern [$master getName] -> kind fraction size fast tail]} {
        return ""
    }
    set drive [expr {$fraction eq "p" ? 0.0 : $size}]
    set best  ""
    foreach library [[ord::get_db] getLibs] {
        foreach candidate [$library getMasters] {
            if {[regexp $pattern [$candidate getName] -> other_kind other_fraction other_size other_fast other_tail]
                && $other_kind eq $kind && $other_tail eq $tail && $other_fraction eq "" && $other_size > $drive
                && ($best eq "" || $other_size < [lindex $best 0])} {
                set best [list $other_size $candidate]
            }
        }
    }
    return [lindex $best 1]
}

if {$::env(PARTITION_MEAN_ARRIVAL) ne ""} {
    set budget_file [open $::env(PARTITION_BUDGET_SDC)]
    set budget_text [read $budget_file]
    close $budget_file
    if {![regexp {create_clock\s.*-period\s+([0-9.]+)} $budget_text -> period]
        || ![regexp {set_clock_uncertainty\s+-setup\s+([0-9.]+)} $budget_text -> uncertainty]
        || ![regexp {\nset spine_input_max\s+([0-9.]+)} $budget_text -> input_max]} {
        error "no period, uncertainty or input budget in $::env(PARTITION_BUDGET_SDC)"
    }
    set arc_limit [expr {$period - $uncertainty - $input_max - $::env(PARTITION_MEAN_ARRIVAL) - $::env(PARTITION_INPUT_FLOOR)}]
    set inputs    [get_pins -quiet [lmap name {req[*] rst_n cfg_valid cfg_table[*] cfg_address[*] cfg_data[*]} {
                      string cat "g_pipe[*].u_partition/" $name}]]

    for {set round 1} {$round <= 3} {incr round} {
        set short   0
        set resized {}
        foreach pin $inputs {
            set arc [partition_setup_arc $pin]
            if {$arc eq "" || $arc <= $arc_limit} {
                continue
            }
            incr short
            set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
            if {$driver eq ""} {
                continue
            }
            set inst   [sta::sta_to_db_inst [get_cells -of_objects $driver]]
            if {$inst ne "NULL" && [$inst getName] in $resized} {
                continue
            }
            set larger [expr {$inst eq "NULL" || [$inst isDoNotTouch] ? "" : [next_size [$inst getMaster]]}]
            if {$larger ne ""} {
                $inst swapMaster $larger
                lappend resized [$inst getName]
            }
        }
        puts [format "Partition inputs, round %d: %d setup arcs over %.1f ps, %d drivers resized" \
                  $round $short $arc_limit [llength $resized]]
        if {![llength $resized]} {
            break
        }
    }
}

detailed_placement
check_placement
global_route -end_incremental

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
set violations [file join $::env(REPORT_DIR) 9_1_eco.drc.rpt]

proc route_changes {violations} {
    detailed_route -output_drc $violations \
                   -verbose    1

    set count 0
    if {[file exists $violations]} {
        set text [open $violations]
        foreach line [split [read $text] \n] {
            if {[string match "violation type:*" [string trim $line]]} {
                incr count
            }
        }
        close $text
    }
    puts "Router violations $count"
}

proc slew_misses {} {
    set count 0
    with_test_controls_free {
        with_output_to_variable text {report_check_types -max_slew -violators}
    }
    foreach line [split $text \n] {
        if {[string match "*VIOLATED*" $line]} {
            incr count
        }
    }
    return $count
}

route_changes $violations

# ----------------------------------------------------------------------------
# Slew on the routed wires
# ----------------------------------------------------------------------------
# A few nets that the repair left came out over the 320 ps slew limit once
# routed, at five to seven pins in some runs and none in others. They are
# repaired on the extracted wires, with a margin for the nets that are
# routed again, and the changed nets are routed once more. As before the
# repair, the timer sees each new extraction only once it is written and
# read back.
set repaired [file join $::env(REPORT_DIR) 9_1_eco_repaired.spef]

extract_wires $repaired -allow_connection_faults

set misses [slew_misses]
puts "Slew misses on the routed wires $misses"
if {$misses > 0} {
    global_route -start_incremental
    with_test_controls_free {
        repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
    }
    detailed_placement
    check_placement
    global_route -end_incremental
    route_changes $violations

    extract_wires $repaired -allow_connection_faults
}

# ----------------------------------------------------------------------------
# Slew on kept nets
# ----------------------------------------------------------------------------
# A level may keep nets from repair, as the top keeps its partition
# crossings. Where such a net breaks the slew limit on the routed wires, it
# is released for one slew repair and then kept again, with the buffers that
# the repair gave it. The timing repairs above never see it. Legalising the
# new buffers can move a kept net's cells and reroute a crossing beside it
# over the limit, so the step repeats, up to three rounds.
set block [ord::get_db_block]

# Releases the kept nets for one repair, keeps them again with the buffers
# that it gave them, and routes and extracts the changes.
proc repair_kept_nets {kept_nets repair} {
    global block violations repaired

    set drivers {}
    foreach net $kept_nets {
        lappend drivers [$net getFirstOutput]
        $net setDoNotTouch 0
    }
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] 1
    }

    global_route -start_incremental
    with_test_controls_free $repair

    set kept_buffers 0
    set pending [lmap driver $drivers {$driver getNet}]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        $net setDoNotTouch 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && ![dict exists $before [$inst getName]]} {
                $inst setDoNotTouch 1
                incr kept_buffers
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    puts "Kept nets repaired [llength $kept_nets], with $kept_buffers buffers"

    detailed_placement
    check_placement
    global_route -end_incremental
    route_changes $violations

    extract_wires $repaired -allow_connection_faults
}

proc is_kept_signal {net} {
    return [expr {$net ne "NULL" && [$net isDoNotTouch] && [$net getSigType] eq "SIGNAL" && [$net getFirstOutput] ne "NULL"}]
}

for {set round 1} {$round <= 3} {incr round} {
    set kept_nets {}
    with_test_controls_free {
        with_output_to_variable text {report_check_types -max_slew -violators}
    }
    foreach line [split $text \n] {
        if {![regexp {^(\S+)/(\S+)\s.*VIOLATED} $line -> inst_name pin_name]} {
            continue
        }
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
        if {$inst eq "NULL" || [set iterm [$inst findITerm $pin_name]] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        if {[is_kept_signal $net] && [lsearch -exact $kept_nets $net] < 0} {
            lappend kept_nets $net
        }
    }
    puts "Kept nets over the slew limit in round $round [llength $kept_nets]"
    if {![llength $kept_nets]} {
        break
    }
    repair_kept_nets $kept_nets {
        repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
    }
}

# ----------------------------------------------------------------------------
# Hold on kept nets
# ----------------------------------------------------------------------------
# Hold repair passes over kept nets (RSZ-0064). At the top the scan
# crossings between the strips of two columns run straight from one
# register to the next, and their hold follows the skew between the
# columns' leaf trees alone. Each load pin of a kept net that holds less
# than the margin gets hold cells in front of it, one at a time, up to
# three. A hold repair of the whole block would pad every endpoint near the
# margin again, the request inputs most, at the cost of their setup.
set ::hold_cell HB1xp67_ASAP7_75t_R
set ::hold_pins {}
set kept_nets   {}

proc hold_slack {pin_name} {
    set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
    return [expr {min([get_property $pin slack_min_rise], [get_property $pin slack_min_fall])}]
}

with_test_controls_free {
    foreach net [$block getNets] {
        if {![is_kept_signal $net]} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getInst] isBlock]} {
                continue
            }
            set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            if {[hold_slack $pin_name] < $::env(HOLD_MARGIN)} {
                lappend ::hold_pins $pin_name
                if {[lsearch -exact $kept_nets $net] < 0} {
                    lappend kept_nets $net
                }
            }
        }
    }
}
puts "Kept nets under the hold margin [llength $kept_nets], at [llength $::hold_pins] pins"

if {[llength $kept_nets]} {
    repair_kept_nets $kept_nets {
        unset_dont_use $::env(HOLD_CELLS)
        foreach pin_name $::hold_pins {
            for {set step 0} {$step < 3 && [hold_slack $pin_name] < $::env(HOLD_MARGIN)} {incr step} {
                insert_buffer -buffer_cell $::hold_cell \
                              -load_pins   [get_pins [string map {[ \\[ ] \\]} $pin_name]] \
                              -buffer_name hold_kept \
                              -net_name    hold_kept
            }
            puts [format "Hold at %s %.1f ps after %d cells" $pin_name [hold_slack $pin_name] $step]
        }
        set_dont_use $::env(HOLD_CELLS)
    }
}

# ----------------------------------------------------------------------------
# SLVT recovery on the routed wires
# ----------------------------------------------------------------------------
# The power recovery above is taken back whole when its WNS ends below the
# WNS it began with. After the hold repair the WNS sits at the ECO margin,
# where nearly any swap costs a fraction of a ps, so the recovery is lost
# and the SLVT share stays as the repairs behind the tree left it, up to
# 31.5% against the cap of 28%.
#
# Where SLVT_RECOVERY_SLACK is set, each SLVT cell off the clock tree is
# taken to LVT instead, most slack first, and kept in LVT only if the setup
# slack through it stays above that floor and its hold slack stays above the
# hold margin or does not fall. LVT and SLVT share footprint and pin shapes,
# so the routed wires and their extraction stay valid.
proc cell_slacks {cell} {
    set setup 1e9
    set hold  1e9
    foreach pin [get_pins -of_objects $cell] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack]} {
            set setup [expr {min($setup, $slack)}]
        }
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack]} {
            set hold [expr {min($hold, $slack)}]
        }
    }
    return [list $setup $hold]
}

if {$::env(SLVT_RECOVERY_SLACK) ne ""} {
    set block      [ord::get_db_block]
    set floor      $::env(SLVT_RECOVERY_SLACK)
    set candidates {}

    foreach inst [$block getInsts] {
        if {![string match *_ASAP7_75t_SL [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
            continue
        }
        set cell  [get_cells [$inst getName]]
        set clock 0
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $pin]} {
                set clock 1
            }
        }
        lassign [cell_slacks $cell] setup hold
        if {!$clock && $setup > $floor} {
            lappend candidates [list $setup $hold [$inst getName]]
        }
    }

    set kept 0
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
        lassign [lrange $candidate 1 2] hold_before name
        set cell   [get_cells $name]
        set master [get_property $cell ref_name]

        replace_cell $cell [regsub {_SL$} $master _L]
        lassign [cell_slacks $cell] setup hold
        if {$setup < $floor || ($hold < $hold_before && $hold < $::env(HOLD_MARGIN))} {
            replace_cell $cell $master
        } else {
            incr kept
        }
    }
    puts "SLVT cells taken to LVT $kept of [llength $candidates] above the floor of $floor ps"
}

# ----------------------------------------------------------------------------
# Timing after the repair
# ----------------------------------------------------------------------------
report_corner_slacks
puts "Slew misses on the routed wires [slew_misses]"
report_cell_usage

write_db $::env(OUTPUT)
