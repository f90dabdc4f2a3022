# ============================================================================
# common.tcl  Reports and repairs shared by the layout stages
# ============================================================================

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# Utilization as the sign-off placement figure counts it: standard cells,
# taps and macros over the core. The flavour shares count the standard cells
# without taps and fill, against the 28% cap on SLVT. Hold cells are those
# that hold repair put in, which the stages name hold_*, against the 7% cap
# on their share of the standard-cell area.
proc report_cell_usage {} {
    set block     [ord::get_db_block]
    set core_area [expr {[[$block getCoreArea] area] / 1e6}]
    set used_area 0.0
    set cell_area 0.0
    set hold_area 0.0
    set holds     0
    set flavours  {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type   [$master getType]
        set area   [expr {[$master getWidth] * [$master getHeight] / 1e6}]
        if {$type eq "CORE_SPACER"} {
            continue
        }
        set used_area [expr {$used_area + $area}]
        if {![string match CORE* $type] || $type eq "CORE_WELLTAP"} {
            continue
        }
        if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} {
            dict incr flavours $flavour
        }
        set cell_area [expr {$cell_area + $area}]
        if {[string match hold_* [$inst getName]]} {
            set hold_area [expr {$hold_area + $area}]
            incr holds
        }
    }
    set cells [tcl::mathop::+ {*}[dict values $flavours]]

    puts [format "Utilization %.1f%% (%.0f of %.0f um2)" [expr {100 * $used_area / $core_area}] $used_area $core_area]
    puts [format "Cells %d, area %.0f um2: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $cells $cell_area \
              {*}[lmap flavour {L R SL} {expr {[dict exists $flavours $flavour] ? 100.0 * [dict get $flavours $flavour] / $cells : 0}}]]
    puts [format "Hold cells %d, %.1f um2, %.2f%% of the cell area" $holds $hold_area [expr {100 * $hold_area / $cell_area}]]
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
# Setup at the slow corner and hold at both, worst over the path groups.
proc corner_slack {side corner} {
    with_output_to_variable text [list report_checks -path_delay $side -corner $corner -format slack_only -digits 3]
    set slacks {}
    foreach line [split $text \n] {
        if {[regexp {^\S+\s+(-?[0-9.]+)\s*$} $line -> slack]} {
            lappend slacks $slack
        }
    }
    if {![llength $slacks]} {
        error "no $side slack at the $corner corner"
    }
    return [tcl::mathfunc::min {*}$slacks]
}

proc report_corner_slacks {} {
    puts [format "Setup slack at slow %7.1f ps" [corner_slack max slow]]
    puts [format "Hold slack at fast  %7.1f ps" [corner_slack min fast]]
    puts [format "Hold slack at slow  %7.1f ps" [corner_slack min slow]]
    report_tns -max -digits 1
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The functional constraints hold scan_en and test_mode at 0, and repair
# passes over what case analysis holds constant: the scan enable tree, the
# clock gates' test pins and the scan paths, which the shift mode uses.
# Such repairs run with the test controls free, and the constraints are
# read again after them.
proc with_test_controls_free {body} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    uplevel 1 $body
    read_sdc $::env(SDC_FILE)
}

# Cells that a hold repair added are renamed, so that later stages and the
# final report can still tell them apart. A level may offer hold repair
# cells that every other step leaves alone.
proc hold_repair {args} {
    set block  [ord::get_db_block]
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] 1
    }

    if {$::env(HOLD_CELLS) ne ""} {
        unset_dont_use $::env(HOLD_CELLS)
    }
    repair_timing -hold {*}$args
    if {$::env(HOLD_CELLS) ne ""} {
        set_dont_use $::env(HOLD_CELLS)
    }

    set count [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] hold_*]]
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            while {[$block findInst hold_$count] ne "NULL"} {
                incr count
            }
            $inst rename hold_$count
            incr count
        }
    }
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
# Insertion is taken from the clock port to every register and macro clock
# pin, midway between the early and late arrival at each corner. Clock gates
# are no sinks. Each macro master forms a group of its own, and the SRAMs
# are split into node banks and result macros by name, as the floorplan
# finds them.
proc clock_sinks {} {
    set block [ord::get_db_block]
    set sinks {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set group [$master getName]
            if {$group eq "fakeram_256x128"} {
                set group [expr {[regexp {result} [$inst getName]] ? "result macros" : "node banks"}]
            }
            set pin clk
        } elseif {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]} {
            set group flops
            set pin   CLK
        } else {
            continue
        }
        dict lappend sinks $group [get_pins -of_objects [get_cells [$inst getName]] -filter "name == $pin"]
    }
    return $sinks
}

proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrives at [get_full_name $pin] at the $corner corner"
    }
    return [expr {($early + $late) / 2}]
}

# Clock tree delay inside a hardened block, from its clock pin to its
# earliest and latest register, as its timing view of the corner gives it.
# A view without these arcs, such as the SRAM's, gives none.
proc internal_latency {master corner} {
    global internal_latencies
    if {[info exists internal_latencies($master,$corner)]} {
        return $internal_latencies($master,$corner)
    }
    set latency {0.0 0.0}
    set libraries [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
    foreach library $libraries {
        if {[file extension $library] ne ".lib" || ![string match ${master}_* [file tail $library]]} {
            continue
        }
        set file [open $library]
        set text [read $file]
        close $file
        set scale [expr {[regexp {time_unit\s*:\s*"1ns"} $text] ? 1000.0 : 1.0}]
        set latency {}
        foreach side {min max} {
            set pattern [format {timing_type\s*:\s*%s_clock_tree_path\s*;\s*cell_rise\s*\(\s*\w+\s*\)\s*\{\s*values\s*\(\s*"([-0-9.eE+]+)} $side]
            if {![regexp $pattern $text -> value]} {
                set value 0.0
            }
            lappend latency [expr {$scale * $value}]
        }
    }
    set internal_latencies($master,$corner) $latency
    return $latency
}

# Writes the table of insertion by group and corner to a file and returns,
# for each corner, the spread over all sinks and the most that an SRAM is
# ahead of the flops' mean. A partition's clock pin is no SRAM: it leads its
# own flops by design. A hardened block's registers count at its pin plus
# its earliest and its latest internal delay.
proc report_clock_tree {file} {
    set sinks  [clock_sinks]
    set result {}
    set report [open $file w]
    puts $report [format "%-14s %-6s %6s %8s %8s %8s %8s" Group Corner Sinks Min Mean Max Spread]
    puts $report "Insertion from the clock port in ps, midway between early and late arrival."
    foreach corner {slow fast} {
        set all {}
        set count 0
        set means {}
        set earliest_sram {}
        dict for {group pins} $sinks {
            lassign [internal_latency $group $corner] inside_early inside_late
            set arrivals [lmap pin $pins {clock_arrival $pin $corner}]
            set earliest [lsort -real [lmap time $arrivals {expr {$time + $inside_early}}]]
            set latest   [lsort -real [lmap time $arrivals {expr {$time + $inside_late}}]]
            set mean     [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] + ($inside_early + $inside_late) / 2}]
            dict set means $group $mean
            lappend all {*}$earliest {*}$latest
            incr count [llength $arrivals]
            if {$group in {"node banks" "result macros"} || $group in $::env(KIT_MACROS)} {
                lappend earliest_sram [lindex $earliest 0]
            }
            puts $report [format "%-14s %-6s %6d %8.1f %8.1f %8.1f %8.1f" $group $corner [llength $arrivals] \
                              [lindex $earliest 0] $mean [lindex $latest end] [expr {[lindex $latest end] - [lindex $earliest 0]}]]
        }
        set all    [lsort -real $all]
        set spread [expr {[lindex $all end] - [lindex $all 0]}]
        set lead   [expr {[llength $earliest_sram] ? [dict get $means flops] - [tcl::mathfunc::min {*}$earliest_sram] : 0}]
        puts $report [format "%-14s %-6s %6d %8.1f %8s %8.1f %8.1f" "all sinks" $corner $count \
                          [lindex $all 0] "" [lindex $all end] $spread]
        dict set result $corner [list $spread $lead]
    }
    close $report

    set text [open $file]
    puts [read $text]
    close $text
    return $result
}

# The partition's skew and SRAM limits, held at every corner.
proc check_clock_tree {result} {
    set misses {}
    dict for {corner figures} $result {
        lassign $figures spread lead
        puts [format "Clock at %-4s  skew %5.1f ps (limit %s), SRAM ahead of the flops' mean by %5.1f ps (limit %s)" \
                  $corner $spread $::env(CLOCK_SKEW_LIMIT) $lead $::env(SRAM_LEAD_LIMIT)]
        if {$spread > $::env(CLOCK_SKEW_LIMIT)} {
            lappend misses "skew $spread ps at $corner"
        }
        if {$lead > $::env(SRAM_LEAD_LIMIT)} {
            lappend misses "an SRAM $lead ps ahead at $corner"
        }
    }
    return $misses
}
