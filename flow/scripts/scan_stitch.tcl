# ============================================================================
# scan_stitch.tcl  Scan chains stitched by location after global placement
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/common.tcl

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Netlist walks
# ----------------------------------------------------------------------------
# Placement repair may buffer scan_en with clock inverters too.
proc is_buffer {inst} {
    return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
    return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc loads {net} {
    set found {}
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend found $iterm
            }
        }
    }
    return $found
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_centre {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# A buffer or tie cell left without loads goes, and so do the cells that
# drove only it.
proc remove_unloaded {inst} {
    set master [[$inst getMaster] getName]
    if {![is_buffer $inst] && ![string match TIE* $master]} {
        return
    }
    set net [output_net $inst]
    if {$net ne "NULL" && ([llength [loads $net]] || [llength [$net getBTerms]])} {
        return
    }
    set drivers {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set input [$iterm getNet]
            set source [driver $input]
            if {$source ne "NULL"} {
                lappend drivers $source
            }
            $iterm disconnect
            if {![llength [$input getITerms]] && ![llength [$input getBTerms]]} {
                odb::dbNet_destroy $input
            }
        }
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    }
    foreach source $drivers {
        remove_unloaded $source
    }
}

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# Global placement buffered scan_en with the SE and SI pins on it, which the
# swap tied together. That tree is taken out, every load goes back onto the
# port's net, and a new tree is built below for the SE pins alone.
set scan_enable [[$block findBTerm scan_en] getNet]

set enable_loads {}
set enable_cells {}
set enable_nets  {}
set pending      [list [list $scan_enable 0]]
while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net inverted
    foreach iterm [loads $net] {
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            set next [output_net $inst]
            lappend enable_cells $inst
            lappend enable_nets  $next
            lappend pending [list $next [expr {$inverted ^ [is_inverter $inst]}]]
        } elseif {$inverted} {
            error "[$inst getName]/[[$iterm getMTerm] getName] takes scan_en inverted"
        } else {
            lappend enable_loads $iterm
        }
    }
}

foreach iterm $enable_loads {
    $iterm disconnect
}
foreach inst $enable_cells {
    odb::dbInst_destroy $inst
}
foreach net $enable_nets {
    if {$net ne "NULL"} {
        odb::dbNet_destroy $net
    }
}

set scan_inputs {}
foreach iterm $enable_loads {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend scan_inputs $iterm
    } else {
        $iterm connect $scan_enable
    }
}

puts [format "Scan enable tree taken out: %d cells, %d loads" [llength $enable_cells] [llength $enable_loads]]

# ----------------------------------------------------------------------------
# Clock gate test pins
# ----------------------------------------------------------------------------
# The RTL holds every gate open on scan_en | test_mode. Synthesis may have
# mapped the OR to any cell, so only its inputs are checked.
set test_mode [[$block findBTerm test_mode] getNet]
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set gate_or [driver [[$inst findITerm SE] getNet]]
    set inputs  {}
    foreach iterm [$gate_or getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs [[$iterm getNet] getName]
        }
    }
    if {![string match OR2* [[$gate_or getMaster] getName]] ||
        [lsort $inputs] ne [lsort [list [$scan_enable getName] [$test_mode getName]]]} {
        error "clock gate [$inst getName] takes its test pin from [[$gate_or getMaster] getName] on $inputs"
    }
    incr gates
}
puts "Clock gates with SE on scan_en | test_mode: $gates"

# ----------------------------------------------------------------------------
# Chain ports
# ----------------------------------------------------------------------------
# A chain of this level has a scan_in port that drives nothing yet and a
# scan_out port of the same index that a constant drives. Ports that already
# serve a partition's chains are left alone.
set chain_ports {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
        continue
    }
    if {[llength [loads [$bterm getNet]]]} {
        continue
    }
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set source   [driver [$scan_out getNet]]
    while {$source ne "NULL" && [is_buffer $source]} {
        set source [driver [input_net $source]]
    }
    if {$source eq "NULL" || ![string match TIE* [[$source getMaster] getName]]} {
        error "scan_in\[$index\] is free but scan_out\[$index\] is not tied"
    }
    dict set chain_ports $index [list $bterm $scan_out]
}
set chain_ports [lsort -integer -stride 2 -index 0 $chain_ports]
set chains      [dict size $chain_ports]

# ----------------------------------------------------------------------------
# Synchronizers
# ----------------------------------------------------------------------------
# A synchronizer's first stage takes an asynchronous input and drives only
# its second stage. The pair stays together in one chain, first stage
# ahead, so that the first stage's output reaches no other flop and never
# ends a chain.
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

proc source_port {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set source [driver $net]
        if {$source eq "NULL" || ![is_buffer $source]} {
            return ""
        }
        set net [input_net $source]
    }
    return ""
}

proc data_loads {net} {
    set found {}
    foreach iterm [loads $net] {
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            lappend found {*}[data_loads [output_net $inst]]
        } else {
            lappend found $iterm
        }
    }
    return $found
}

set second_stage {}
foreach flop $flops {
    if {[source_port [[$flop findITerm D] getNet]] ni $::env(RESET_INPUTS)} {
        continue
    }
    set targets [data_loads [[$flop findITerm QN] getNet]]
    if {[llength $targets] == 1 && [[[lindex $targets 0] getMTerm] getName] eq "D" &&
        [string match SDFH* [[[[lindex $targets 0] getInst] getMaster] getName]]} {
        dict set second_stage [$flop getName] [[lindex $targets 0] getInst]
    }
}
set followers [lmap inst [dict values $second_stage] {$inst getName}]
puts "Synchronizer pairs kept together: [dict size $second_stage]"

# ----------------------------------------------------------------------------
# Clock groups
# ----------------------------------------------------------------------------
# Flops behind different clock gates see clocks that differ by up to the
# tree's skew, and a shift from one to the next needed a hold cell in about
# half such links. Each flop is therefore grouped by the gate or port that
# drives its clock, and a chain visits a group's flops in a row.
proc clock_source {flop} {
    set net [[$flop findITerm CLK] getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set source [driver $net]
        if {$source eq "NULL" || ![is_buffer $source]} {
            return [expr {$source eq "NULL" ? [$net getName] : [$source getName]}]
        }
        set net [input_net $source]
    }
    return ""
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------
# Port paths count against the scan ports' budgets in the functional mode
# too, so every chain starts and ends beside its ports. The flops are cut
# into sectors of equal count by their angle round the middle of the chain
# ports. A chain runs out through one half of its sector and back through
# the other. In each half it takes the clock groups in order of their mean
# distance from the ports, and crosses a group's rings 5 um apart
# alternately one way and the other. A synchronizer pair counts as one
# place.
set port_x 0.0
set port_y 0.0
dict for {index ports} $chain_ports {
    foreach bterm $ports {
        lassign [pin_centre $bterm] x y
        set port_x [expr {$port_x + $x / (2.0 * $chains)}]
        set port_y [expr {$port_y + $y / (2.0 * $chains)}]
    }
}

set places {}
foreach flop $flops {
    if {[$flop getName] in $followers} {
        continue
    }
    lassign [centre $flop] x y
    set unit [list $flop]
    if {[dict exists $second_stage [$flop getName]]} {
        lappend unit [dict get $second_stage [$flop getName]]
    }
    lappend places [list [expr {atan2($y - $port_y, $x - $port_x)}] [expr {hypot($x - $port_x, $y - $port_y)}] $unit [clock_source $flop]]
}
puts "Clock groups of the flops: [llength [lsort -unique [lmap place $places {lindex $place 3}]]]"
set places [lsort -real -index 0 $places]

set flop_count  [llength $flops]
set chain_most  $::env(SCAN_CHAIN_LENGTH)
if {$chains == 0 || $flop_count > $chains * $chain_most} {
    error "$flop_count flops do not fit $chains chains of $chain_most"
}

set sectors {}
set sector  {}
set taken   0
foreach place $places {
    lappend sector $place
    incr taken [llength [lindex $place 2]]
    if {$taken >= ([llength $sectors] + 1) * double($flop_count) / $chains && [llength $sectors] < $chains - 1} {
        lappend sectors $sector
        set sector {}
    }
}
lappend sectors $sector

proc ring_order {places ring_width outward} {
    set groups {}
    foreach place $places {
        dict lappend groups [lindex $place 3] $place
    }
    set ranked {}
    dict for {group members} $groups {
        set radius [tcl::mathop::+ {*}[lmap place $members {lindex $place 1}]]
        lappend ranked [list [expr {$radius / [llength $members]}] $members]
    }
    set ranked [lsort -real -index 0 [expr {$outward ? "-increasing" : "-decreasing"}] $ranked]

    set members {}
    foreach group $ranked {
        set keyed {}
        foreach place [lindex $group 1] {
            lassign $place angle radius unit
            set ring [expr {int($radius / $ring_width)}]
            lappend keyed [list $ring [expr {$ring % 2 ? -$angle : $angle}] $unit]
        }
        set keyed [lsort -real -index 1 $keyed]
        set keyed [lsort -integer -index 0 [expr {$outward ? "-increasing" : "-decreasing"}] $keyed]
        foreach place $keyed {
            lappend members {*}[lindex $place 2]
        }
    }
    return $members
}

set ring_width [expr {5.0 * $dbu}]
set order {}
foreach sector $sectors {
    set half [expr {[llength $sector] / 2}]
    lappend order [concat [ring_order [lrange $sector 0 $half-1] $ring_width 1] \
                          [ring_order [lrange $sector $half end] $ring_width 0]]
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
# Each flop drives the next one's SI from QN. A chain runs in the direction
# that gives the shorter wires to its two ports.
set chain_file [open $::env(SCAN_CHAINS_FILE) w]
puts $chain_file "# Written by flow/scripts/scan_stitch.tcl for [$block getName]. Each chain runs from its"
puts $chain_file "# scan_in port through its flops in position order to its scan_out port. Every flop"
puts $chain_file "# drives the next SI from QN, so a flop holds the bit that entered at scan_in"
puts $chain_file "# inverted once for each flop ahead of it (inversions), and scan_out gives the"
puts $chain_file "# last flop's bit inverted once more. Flops carry their names in the netlist."
puts $chain_file [join {chain scan_in scan_out position inversions flop} \t]

# A reversed chain keeps each synchronizer's first stage ahead of its second.
proc reverse_chain {members} {
    global followers
    set reversed [lreverse $members]
    set result   {}
    for {set i 0} {$i < [llength $reversed]} {incr i} {
        set flop [lindex $reversed $i]
        if {[$flop getName] in $followers} {
            lappend result [lindex $reversed [incr i]] $flop
        } else {
            lappend result $flop
        }
    }
    return $result
}

set scan_input_of {}
foreach iterm $scan_inputs {
    dict set scan_input_of [[$iterm getInst] getName] $iterm
}

set total_wire 0
set longest    0
foreach chain_members $order {index ports} $chain_ports {
    lassign $ports scan_in scan_out

    set forward  [expr {[distance [pin_centre $scan_in] [centre [lindex $chain_members 0]]] + [distance [centre [lindex $chain_members end]] [pin_centre $scan_out]]}]
    set backward [expr {[distance [pin_centre $scan_in] [centre [lindex $chain_members end]]] + [distance [centre [lindex $chain_members 0]] [pin_centre $scan_out]]}]
    if {$backward < $forward} {
        set chain_members [reverse_chain $chain_members]
    }

    set previous  [$scan_in getNet]
    set point     [pin_centre $scan_in]
    set wire      0
    set position  0
    foreach flop $chain_members {
        set scan_input [dict get $scan_input_of [$flop getName]]
        $scan_input connect $previous

        set wire    [expr {$wire + [distance $point [centre $flop]]}]
        set point   [centre $flop]
        puts $chain_file [join [list $index [$scan_in getName] [$scan_out getName] $position [expr {$position % 2}] [string map {\\ {}} [$flop getName]]] \t]

        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_link_${index}_$position"]
            [$flop findITerm QN] connect $previous
        }
        incr position
    }

    # The port leaves its tie cell for the last flop's output.
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    set tie_path [driver $tied]
    if {$tie_path ne "NULL"} {
        remove_unloaded $tie_path
    }

    set wire       [expr {$wire + [distance $point [pin_centre $scan_out]]}]
    set total_wire [expr {$total_wire + $wire}]
    set longest    [expr {max($longest, $position)}]
    puts [format "Scan chain %2d  %4d flops  %8.1f um" $index $position [expr {double($wire) / $dbu}]]
}
close $chain_file

if {[dict size $scan_input_of] != $flop_count} {
    error "[dict size $scan_input_of] SI pins were on scan_en, for $flop_count flops"
}

# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------
# Every chain is followed again from its port, through SI and QN alone, and
# must reach its scan_out port with the count written above.
set traced 0
dict for {index ports} $chain_ports {
    lassign $ports scan_in scan_out
    set net   [$scan_in getNet]
    set count 0
    while {$net ne [$scan_out getNet]} {
        set next {}
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend next [$iterm getInst]
            }
        }
        if {[llength $next] != 1} {
            error "chain $index has [llength $next] SI pins after flop $count"
        }
        set net [[[lindex $next 0] findITerm QN] getNet]
        incr count
    }
    if {$count > $chain_most} {
        error "chain $index holds $count flops, over $chain_most"
    }
    incr traced $count
}
if {$traced != $flop_count} {
    error "the chains hold $traced of $flop_count flops"
}

puts [format "Scan chains %d, %d flops, %d at most, %.1f um of chain wire" \
          $chains $flop_count $longest [expr {double($total_wire) / $dbu}]]

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------
# scan_en is held in every mode, so its tree and the clock gates' test pins
# are repaired with the test controls free.
estimate_parasitics -placement
with_test_controls_free {
    repair_design
}

set enable_cells 0
set pending [list $scan_enable]
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [loads $net] {
        if {[is_buffer [$iterm getInst]]} {
            incr enable_cells
            lappend pending [output_net [$iterm getInst]]
        }
    }
}
if {$enable_cells == 0} {
    error "scan_en got no buffer tree"
}
puts "Scan enable tree: $enable_cells cells"

write_db $::env(OUTPUT)
