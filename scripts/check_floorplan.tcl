# ============================================================================
# check_floorplan.tcl  Placed design and flow settings against floorplan targets
# ============================================================================
# Runs in an OpenROAD session on one level's placed DEF. Each item prints
# PASS or FAIL, and any FAIL, missing input or script error ends the session
# with exit code 1.

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# The partition's 62% leaves standard cells about 10 points of its core, so
# a miss of more than 2 points means that the netlist has moved by a fifth
# and the outline needs to be drawn again. The clock may stray from the
# north middle by half a channel.
set target_utilization     62.0
set utilization_tolerance  2.0
set macro_halo             1.0
set partition_halo         1.0
set channel_most           12.0
set spine_least            20.0
set spine_most             40.0
set strip_least            4.0
set strip_most             8.0
set aspect_least           1.8
set aspect_most            2.2
set clock_tolerance        5.0
set m6_free_least          [expr {1.0 / 3.0}]
set strip_span_margin      2.0

# ----------------------------------------------------------------------------
# Reporting
# ----------------------------------------------------------------------------
set misses 0

proc report_item {name passed text} {
    global misses
    if {!$passed} {
        incr misses
    }
    puts [format "%-4s  %-16s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
}

proc finish {} {
    global misses
    if {$misses} {
        puts "FLOORPLAN CHECK FAILED, $misses item(s)"
        exit 1
    }
    puts "FLOORPLAN CHECK PASSED"
    exit 0
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc read_text {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

# Routing level of a layer, 0 for a cut, implant or unknown layer
proc level_of {layer} {
    set found [[ord::get_db_tech] findLayer $layer]
    return [expr {$found eq "NULL" ? 0 : [$found getRoutingLevel]}]
}

# ----------------------------------------------------------------------------
# Abstract parser
# ----------------------------------------------------------------------------
# The partition's abstract is read as text, because at the partition level
# its macro has the name of the design's own top cell. The result is the
# macro's name, size, and a list of {layer x1 y1 x2 y2 pin} for every
# rectangle, with pin empty for obstructions.
proc parse_abstract {file} {
    set name ""
    set size {}
    set shapes {}
    set pin ""
    set layer ""
    foreach line [split [read_text $file] "\n"] {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            MACRO  { set name [lindex $words 1] }
            SIZE   { set size [list [lindex $words 1] [lindex $words 3]] }
            PIN    { set pin [lindex $words 1] }
            OBS    { set pin "" }
            LAYER  { set layer [lindex $words 1] }
            RECT   { lappend shapes [list $layer {*}[lrange $words end-4 end-1] $pin] }
            END    {
                if {[lindex $words 1] eq $pin} {
                    set pin ""
                }
            }
        }
    }
    return [list $name $size $shapes]
}

# ----------------------------------------------------------------------------
# Checks of both levels
# ----------------------------------------------------------------------------
# Settings are taken from the level's scripts as written: the highest signal
# layer from set_routing_layers, the supply layers from the grid's straps
# and its pin layer.
proc check_settings {scripts level} {
    set floorplan [read_text $scripts/floorplan.tcl]
    set pdn       [read_text $scripts/pdn.tcl]

    set signal_top ""
    regexp {set_routing_layers\s+-signal\s+M\d+-(M\d+)} $floorplan -> signal_top
    set straps {}
    foreach {match layer} [regexp -all -inline -- {add_pdn_stripe[^\n]*-layer\s+(M\d+)} $pdn] {
        lappend straps $layer
    }
    set straps [lsort -unique $straps]
    set pin_layer ""
    regexp {define_pdn_grid[^\n]*-pins\s+(M\d+)} $pdn -> pin_layer

    set levels [lmap layer $straps { level_of $layer }]
    set supply_top [expr {[llength $levels] ? [tcl::mathfunc::max {*}$levels] : 0}]
    if {$level eq "lpm_partition"} {
        set passed [expr {$signal_top eq "M6" && $supply_top == 6 && $pin_layer eq "M6"}]
        set target "M6, M6, M6"
    } else {
        set passed [expr {$signal_top eq "M7" && "M8" in $straps && "M9" in $straps && $supply_top == 9 && $pin_layer eq "M9"}]
        set target "M7, a mesh on M8 and M9, M9"
    }
    report_item routing_layers $passed "signals to $signal_top, straps on {$straps}, supply pins on $pin_layer (target $target)"
    return $signal_top
}

proc check_pin_layers {block signal_top} {
    set high {}
    foreach term [$block getBTerms] {
        if {[$term getSigType] in {POWER GROUND}} {
            continue
        }
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                if {$signal_top eq "" || [level_of [[$box getTechLayer] getName]] > [level_of $signal_top]} {
                    lappend high [$term getName]
                }
            }
        }
    }
    report_item pin_layers [expr {![llength $high]}] \
        "[llength $high] signal pin(s) above $signal_top [lrange $high 0 4]"
}

# A track is free for the top when a wire of the layer's width on it keeps
# the layer's spacing to every M6 rectangle of the abstract, over the whole
# width. Tracks follow the kit's track file. The abstract must hold nothing
# above M6.
proc check_m6_reservation {abstract tracks_file} {
    global m6_free_least
    lassign $abstract name size shapes
    set m6      [[ord::get_db_tech] findLayer M6]
    set width   [microns [$m6 getWidth]]
    set spacing [microns [$m6 getSpacing]]

    set offset ""
    set pitch  ""
    regexp {make_tracks\s+M6\s[^\n]*-y_offset\s+(\S+)\s+-y_pitch\s+(\S+)} [read_text $tracks_file] -> offset pitch
    if {$pitch eq "" || [llength $size] != 2} {
        report_item m6_reservation 0 "no M6 track step in $tracks_file or no size in the abstract"
        return
    }

    set blocked {}
    set above   {}
    foreach shape $shapes {
        lassign $shape layer x1 y1 x2 y2
        if {[level_of $layer] > 6} {
            lappend above $layer
        } elseif {$layer eq "M6"} {
            lappend blocked [list [expr {min($y1, $y2)}] [expr {max($y1, $y2)}]]
        }
    }

    set total 0
    set free  0
    for {set y $offset} {$y < [lindex $size 1]} {set y [expr {$y + $pitch}]} {
        incr total
        set low   [expr {$y - $width / 2 - $spacing}]
        set high  [expr {$y + $width / 2 + $spacing}]
        set clear 1
        foreach range $blocked {
            if {[lindex $range 1] > $low && [lindex $range 0] < $high} {
                set clear 0
                break
            }
        }
        incr free $clear
    }
    set share [expr {$total ? double($free) / $total : 0.0}]
    report_item m6_reservation [expr {$share >= $m6_free_least && ![llength $above]}] \
        [format "%d of %d M6 tracks free over %s (%.1f%%, target 33.3%% or more), shapes above M6 on {%s}" \
             $free $total $name [expr {100 * $share}] [lsort -unique $above]]
}

# No standard cell, tap included, may overlap a macro grown by its halo.
proc check_keepouts {cells macros halo what} {
    set grown {}
    foreach macro $macros {
        set box [$macro getBBox]
        lappend grown [list [expr {[$box xMin] - [dbu $halo]}] [expr {[$box yMin] - [dbu $halo]}] \
                            [expr {[$box xMax] + [dbu $halo]}] [expr {[$box yMax] + [dbu $halo]}]]
    }
    set inside {}
    foreach cell $cells {
        set box [$cell getBBox]
        foreach area $grown {
            lassign $area x1 y1 x2 y2
            if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
                lappend inside [$cell getName]
                break
            }
        }
    }
    report_item keepouts [expr {![llength $inside]}] \
        "[llength $inside] cell(s) within $halo um of $what [lrange $inside 0 2]"
}

# ----------------------------------------------------------------------------
# Partition level
# ----------------------------------------------------------------------------
# The SRAM pin edge follows from where the master's signal pins lie and the
# instance's orientation.
proc pin_side {inst} {
    set master [$inst getMaster]
    set west 0
    set east 0
    foreach term [$master getMTerms] {
        if {[$term getSigType] in {POWER GROUND}} {
            continue
        }
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                if {[$box xMin] == 0} {
                    incr west
                } elseif {[$box xMax] == [$master getWidth]} {
                    incr east
                }
            }
        }
    }
    set side [expr {$west && !$east ? "west" : ($east && !$west ? "east" : "mixed")}]
    if {[$inst getOrient] in {MY R180} && $side ne "mixed"} {
        set side [expr {$side eq "west" ? "east" : "west"}]
    }
    return $side
}

proc check_partition {block die cells macros} {
    global target_utilization utilization_tolerance macro_halo

    # Utilization of the core by cells, taps and macros. A DEF gives the core
    # only as the rows' extent, and the partition has no rows under the top's
    # outer band, so the core is taken over the rows and the macros together.
    set core [$block getCoreArea]
    set core_x0 [$core xMin]
    set core_y0 [$core yMin]
    set core_x1 [$core xMax]
    set core_y1 [$core yMax]
    set used 0.0
    foreach inst [concat $cells $macros] {
        set master [$inst getMaster]
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
    foreach macro $macros {
        set box [$macro getBBox]
        set core_x0 [expr {min($core_x0, [$box xMin])}]
        set core_y0 [expr {min($core_y0, [$box yMin])}]
        set core_x1 [expr {max($core_x1, [$box xMax])}]
        set core_y1 [expr {max($core_y1, [$box yMax])}]
    }
    set utilization [expr {100 * $used / (double($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
    report_item utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
        [format "%.1f%% of the core (target %.0f%% +- %.0f)" $utilization $target_utilization $utilization_tolerance]

    check_keepouts $cells $macros $macro_halo "an SRAM"

    # Every signal pin on the spine-facing (south) edge
    set off {}
    foreach term [$block getBTerms] {
        if {[$term getSigType] in {POWER GROUND}} {
            continue
        }
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                if {[$box yMin] != [$die yMin]} {
                    lappend off [$term getName]
                }
            }
        }
    }
    report_item pin_sides [expr {![llength $off]} && [llength [$block getBTerms]]] \
        "[llength $off] signal pin(s) off the south edge [lrange $off 0 4]"

    # SRAM pairs facing across their channel, band by band
    set bands {}
    foreach macro $macros {
        dict lappend bands [[$macro getBBox] yMin] $macro
    }
    set wrong {}
    set pairs 0
    dict for {y band} $bands {
        set band [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $band]
        if {[llength $band] % 2} {
            lappend wrong "odd band at [microns $y]"
            continue
        }
        foreach {west east} $band {
            incr pairs
            if {[pin_side $west] ne "east" || [pin_side $east] ne "west"} {
                lappend wrong "[$west getName]/[$east getName]"
            }
        }
    }
    report_item orientation [expr {![llength $wrong] && $pairs == 8}] \
        "$pairs SRAM pair(s), [llength $wrong] not facing [lrange $wrong 0 1]"
}

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------
proc bus_boxes {block name first count} {
    set boxes {}
    for {set bit $first} {$bit < $first + $count} {incr bit} {
        set term [$block findBTerm "$name\[$bit\]"]
        if {$term eq "NULL" || ![llength [$term getBPins]]} {
            return {}
        }
        lappend boxes [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
    }
    return $boxes
}

# A bus is in order when it lies on the given edge with x rising by bit,
# inside the span of its column.
proc bus_in_place {boxes edge_y west east} {
    set last -1
    foreach box $boxes {
        set middle [expr {([$box xMin] + [$box xMax]) / 2}]
        set on_edge [expr {$edge_y == 0 ? [$box yMin] == 0 : [$box yMax] == $edge_y}]
        if {!$on_edge || $middle <= $last || $middle < $west || $middle > $east} {
            return 0
        }
        set last $middle
    }
    return [llength $boxes]
}

proc check_top {block die cells partitions abstract} {
    global partition_halo channel_most spine_least spine_most strip_least strip_most
    global aspect_least aspect_most clock_tolerance

    # Pipes from the last number of each partition's name
    set copies {}
    foreach inst $partitions {
        if {[regexp {(\d+)\D*$} [$inst getName] -> pipe] && ![dict exists $copies $pipe]} {
            dict set copies $pipe $inst
        }
    }
    set pipes [dict size $copies]
    set complete [expr {$pipes == [llength $partitions] && $pipes >= 5 && $pipes <= 8}]
    for {set pipe 0} {$pipe < $pipes} {incr pipe} {
        set complete [expr {$complete && [dict exists $copies $pipe]}]
    }
    report_item partitions $complete "$pipes copies with pipes [lsort -integer [dict keys $copies]]"
    if {!$complete} {
        return
    }

    # North row R0 and south row MX, column c holding pipes 2c and 2c+1
    set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
    set wrong {}
    dict for {pipe inst} $copies {
        set box [$inst getBBox]
        set north [expr {[$box yMin] > $middle_y}]
        set want  [expr {$pipe % 2 ? "MX" : "R0"}]
        set twin  [dict get $copies [expr {$pipe % 2 ? $pipe - 1 : min($pipe + 1, $pipes - 1)}]]
        if {[$inst getOrient] ne $want || $north == $pipe % 2 || [[$twin getBBox] xMin] != [$box xMin]} {
            lappend wrong "pipe $pipe [$inst getOrient]"
        }
        if {$pipe >= 2 && [[[dict get $copies [expr {$pipe - 2}]] getBBox] xMax] >= [$box xMin]} {
            lappend wrong "pipe $pipe out of column order"
        }
    }
    report_item orientation [expr {![llength $wrong]}] "north R0, south MX, columns west to east: [llength $wrong] wrong [lrange $wrong 0 2]"

    # Partition pins on the edge that faces the spine: the south edge of a
    # north copy and the north edge of a south copy
    set away {}
    lassign $abstract name size shapes
    dict for {pipe inst} $copies {
        set box    [$inst getBBox]
        set bottom [microns [$box yMin]]
        set top    [microns [$box yMax]]
        foreach shape $shapes {
            lassign $shape layer x1 y1 x2 y2 pin
            if {$pin eq "" || $pin in {VDD VSS}} {
                continue
            }
            set low  [expr {min($y1, $y2)}]
            set high [expr {max($y1, $y2)}]
            if {[$inst getOrient] in {MX R180}} {
                lassign [list [expr {$top - $high}] [expr {$top - $low}]] low high
            } else {
                lassign [list [expr {$bottom + $low}] [expr {$bottom + $high}]] low high
            }
            set touching [expr {$pipe % 2 ? abs($high - $top) < 0.001 : abs($low - $bottom) < 0.001}]
            if {!$touching} {
                lappend away "$pipe:$pin"
            }
        }
    }
    report_item partition_pins [expr {![llength $away]}] \
        "[llength $away] partition pin(s) off the spine-facing edge [lrange $away 0 3]"

    # Outline, channels, spine and strips
    set south [dict get $copies 1]
    set north [dict get $copies 0]
    set width  [microns [$die dx]]
    set height [microns [$die dy]]
    set aspect [expr {$width / $height}]
    set spine  [microns [expr {[[$north getBBox] yMin] - [[$south getBBox] yMax]}]]
    set strips [list [microns [expr {[[$south getBBox] yMin] - [$die yMin]}]] \
                     [microns [expr {[$die yMax] - [[$north getBBox] yMax]}]]]
    set channels {}
    for {set pipe 2} {$pipe < $pipes} {incr pipe 2} {
        lappend channels [microns [expr {[[[dict get $copies $pipe] getBBox] xMin] - [[[dict get $copies [expr {$pipe - 2}]] getBBox] xMax]}]]
    }
    set passed [expr {$aspect >= $aspect_least && $aspect <= $aspect_most && $spine >= $spine_least && $spine <= $spine_most}]
    foreach strip $strips {
        set passed [expr {$passed && $strip >= $strip_least && $strip <= $strip_most}]
    }
    foreach channel $channels {
        set passed [expr {$passed && $channel <= $channel_most}]
    }
    report_item outline $passed [format "%.1f x %.1f um (%.2f:1), spine %.2f, strips %s, channels %s um" \
        $width $height $aspect $spine [lmap s $strips {format %.2f $s}] [lmap c $channels {format %.2f $c}]]

    check_keepouts $cells $partitions $partition_halo "a partition"

    # Requests north and responses south, in pipe order above and below
    # their column, scan pins on the same edges
    set placed 0
    set expected 0
    dict for {pipe inst} $copies {
        set box  [$inst getBBox]
        set west [$box xMin]
        set east [$box xMax]
        incr placed [bus_in_place [bus_boxes $block req [expr {96 * $pipe}] 96] [$die yMax] $west $east]
        incr placed [bus_in_place [bus_boxes $block rsp [expr {96 * $pipe}] 96] 0 $west $east]
        incr expected 192
    }
    set order [expr {$placed == $expected}]
    for {set pipe 1} {$pipe < $pipes} {incr pipe} {
        foreach bus {req rsp} {
            set before [lindex [bus_boxes $block $bus [expr {96 * $pipe - 1}] 1] 0]
            set after  [lindex [bus_boxes $block $bus [expr {96 * $pipe}] 1] 0]
            if {$before eq "" || $after eq "" || [$after xMin] <= [$before xMin]} {
                set order 0
            }
        }
    }
    set scan_in  0
    set scan_out 0
    foreach term [$block getBTerms] {
        set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
        if {[string match {scan_in\[*} [$term getName]] && [$box yMax] == [$die yMax]} {
            incr scan_in
        }
        if {[string match {scan_out\[*} [$term getName]] && [$box yMin] == 0} {
            incr scan_out
        }
    }
    set chains [llength [lsearch -all -glob [lmap term [$block getBTerms] { $term getName }] {scan_in\[*}]]
    set clock  [$block findBTerm clk]
    set clock_x -1
    set clock_north 0
    if {$clock ne "NULL"} {
        set box [lindex [[lindex [$clock getBPins] 0] getBoxes] 0]
        set clock_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set clock_north [expr {[$box yMax] == [$die yMax]}]
    }
    set clock_off [expr {abs($clock_x - $width / 2)}]
    set passed [expr {$order && $chains > 0 && $scan_in == $chains && $scan_out == $chains && $clock_north && $clock_off <= $clock_tolerance}]
    report_item pin_sides $passed [format "%d of %d req and rsp pins in place and order, scan %d in north %d out south of %d, clk %.2f um from the north middle" \
        $placed $expected $scan_in $scan_out $chains $clock_off]

    check_strip_registers $block $copies
}

# The first spine request register of each pipe stands in the north strip
# and its spine response register in the south strip, each within the span
# of its pipe's pins on that edge.
proc check_strip_registers {block copies} {
    global strip_span_margin
    set north_edge 0
    set south_edge [expr {1 << 30}]
    dict for {pipe inst} $copies {
        set box [$inst getBBox]
        if {$pipe % 2} {
            set south_edge [expr {min($south_edge, [$box yMin])}]
        } else {
            set north_edge [expr {max($north_edge, [$box yMax])}]
        }
    }

    set spans {}
    dict for {pipe inst} $copies {
        foreach bus {req rsp} {
            set boxes [bus_boxes $block $bus [expr {96 * $pipe}] 96]
            if {[llength $boxes]} {
                dict set spans $bus$pipe [list [expr {[[lindex $boxes 0] xMin] - [dbu $strip_span_margin]}] \
                                               [expr {[[lindex $boxes end] xMax] + [dbu $strip_span_margin]}]]
            }
        }
    }

    set found 0
    set wrong {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {![regexp {^g_spine\[(\d+)\]\.u_spine_pipe\.(request|response)_q\[\d+\]} $name -> pipe kind]} {
            continue
        }
        incr found
        set bus [expr {$kind eq "request" ? "req" : "rsp"}]
        set box [$inst getBBox]
        set in_strip [expr {$kind eq "request" ? [$box yMin] >= $north_edge : [$box yMax] <= $south_edge}]
        set in_span  0
        if {[dict exists $spans $bus$pipe]} {
            lassign [dict get $spans $bus$pipe] west east
            set in_span [expr {[$box xMin] >= $west && [$box xMax] <= $east}]
        }
        if {!$in_strip || !$in_span} {
            lappend wrong $name
        }
    }
    set expected [expr {2 * 96 * [dict size $copies]}]
    report_item strip_registers [expr {$found == $expected && ![llength $wrong]}] \
        "$found of $expected request and response registers found, [llength $wrong] outside their strip and pin span [lrange $wrong 0 1]"
}

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
proc run_checks {} {
    foreach name {LEVEL FLOORPLAN_DEF FLOORPLAN_ABSTRACT PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            report_item inputs 0 "$name is not set"
            return
        }
    }
    set level $::env(LEVEL)
    if {$level ni {lpm_partition carlow_lpm}} {
        report_item inputs 0 "unknown level $level"
        return
    }
    set scripts flow/$level
    set tracks  $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

    # At the partition level the design itself is the partition, so its
    # abstract is not read as a cell.
    set lefs [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)]
    if {$level eq "lpm_partition"} {
        set lefs [lsearch -all -inline -not -exact $lefs $::env(FLOORPLAN_ABSTRACT)]
    }
    set needed [concat $lefs [list $::env(FLOORPLAN_DEF) $::env(FLOORPLAN_ABSTRACT) \
                                   $scripts/floorplan.tcl $scripts/pdn.tcl $tracks]]
    set missing {}
    foreach file $needed {
        if {![file readable $file]} {
            lappend missing $file
        }
    }
    if {[llength $missing]} {
        report_item inputs 0 "missing [join $missing {, }]"
        return
    }

    foreach lef $lefs {
        read_lef $lef
    }
    read_def $::env(FLOORPLAN_DEF)
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    report_item inputs 1 "[file tail $::env(FLOORPLAN_DEF)] at level $level"

    set abstract [parse_abstract $::env(FLOORPLAN_ABSTRACT)]
    set signal_top [check_settings $scripts $level]
    check_pin_layers $block $signal_top
    check_m6_reservation $abstract $tracks

    set macros {}
    set cells  {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        } else {
            lappend cells $inst
        }
    }
    if {$level eq "lpm_partition"} {
        check_partition $block $die $cells $macros
    } else {
        set partitions [lsearch -all -inline -exact -index 1 \
                            [lmap inst $macros { list $inst [[$inst getMaster] getName] }] [lindex $abstract 0]]
        check_top $block $die $cells [lmap pair $partitions { lindex $pair 0 }] $abstract
    }
}

if {[catch run_checks message]} {
    report_item run 0 "stopped: $message"
}
finish
