# ============================================================================
# functional_change.tcl  Changed registers' cones patched into a routed top
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/common.tcl
source $::env(SCRIPTS_DIR)/extraction.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]

# Gates, leaves and registers of the cones, from the patched netlist
source $::env(CHANGE_CONES)

puts "Cones to patch: [llength $change_gates] gates, [llength $change_leaves] leaves, [llength $change_targets] registers"

# Timing of the start, on the wires that its final stage extracted
read_spef $::env(RELEASE_SPEF)
report_corner_slacks
report_cell_usage

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------
# The fill of the released database is taken out, to be placed again by the
# final stage. Every cell of the start is locked while cells are legalized,
# so that only the cells that the change adds move.
remove_fillers

set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] 1
}
puts "Cells at the start [dict size $start_cells]"

proc legalize {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::start_cells [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    check_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Registers and leaves
# ----------------------------------------------------------------------------
# Synthesis appends the register's type to its RTL name, which may differ
# between the two netlists, so registers are found by the RTL name alone.
# The database escapes the brackets of instance names.
set registers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set base [string map {\\ {}} [lindex [split $name $] 0]]
    if {$base ne $name} {
        dict lappend registers $base $inst
    }
}

proc register_inst {name} {
    if {![dict exists $::registers $name] || [llength [dict get $::registers $name]] != 1} {
        error "register $name is not found once in the database"
    }
    return [lindex [dict get $::registers $name] 0]
}

set touched {}
proc touch {net} {
    if {[lsearch -exact $::touched $net] < 0} {
        lappend ::touched $net
    }
}

set leaf_nets {}
foreach leaf $change_leaves {
    lassign $leaf cone_net kind source pin
    switch -- $kind {
        register {
            set iterm [[register_inst $source] findITerm $pin]
            set net   [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "change_$cone_net"]
                $iterm connect $net
            }
        }
        port {
            set net [[$block findBTerm $source] getNet]
        }
        default {
            set inst [$block findInst $source]
            set net  [[$inst findITerm $pin] getNet]
        }
    }
    if {$net eq "NULL"} {
        error "leaf $source/$pin has no net"
    }
    dict set leaf_nets $cone_net $net
    touch $net
}

# ----------------------------------------------------------------------------
# Cone gates
# ----------------------------------------------------------------------------
# Each gate of the patched netlist is added under its own name with a
# prefix, on nets named likewise, and placed at the middle of the cells
# that it connects to, from where legalization finds it a site.
set cone_nets {}
foreach gate $change_gates {
    lassign $gate name master_name pins
    foreach {pin cone_net} $pins {
        if {![dict exists $leaf_nets $cone_net] && ![dict exists $cone_nets $cone_net]} {
            dict set cone_nets $cone_net [odb::dbNet_create $block "change_$cone_net"]
        }
    }
}

# The top keeps its partition crossings from repair, and some leaves lie
# on them. Such a net is released for the connection and kept again.
proc join_net {iterm net} {
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $kept
}

proc cone_net {cone_net} {
    if {[dict exists $::leaf_nets $cone_net]} {
        return [dict get $::leaf_nets $cone_net]
    }
    return [dict get $::cone_nets $cone_net]
}

set added {}
foreach gate $change_gates {
    lassign $gate name master_name pins
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name for $name"
    }
    set inst [odb::dbInst_create $block $master "change_$name"]
    foreach {pin cone_net} $pins {
        join_net [$inst findITerm $pin] [cone_net $cone_net]
    }
    lappend added $inst
}

# ----------------------------------------------------------------------------
# Registers' inputs
# ----------------------------------------------------------------------------
# Each changed register takes the new cone at its D pin. The old cone's
# gates that then drive nothing are removed, back to the registers, ports
# and macros where it began.
set old_nets {}
foreach target $change_targets {
    lassign $target name pin cone_net
    set iterm [[register_inst $name] findITerm $pin]
    set old   [$iterm getNet]
    $iterm disconnect
    join_net $iterm [cone_net $cone_net]
    lappend old_nets $old
}

set removed 0
while {[llength $old_nets]} {
    set old_nets [lassign $old_nets net]
    if {[$net isSpecial] || [llength [$net getBTerms]]} {
        continue
    }
    set loads 0
    set driver "NULL"
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads} {
        touch $net
        continue
    }
    if {$driver eq "NULL" || [$driver isBlock] || [[$driver getMaster] isSequential] || [$driver isDoNotTouch]} {
        continue
    }
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend old_nets [$iterm getNet]
        }
    }
    set index [lsearch -exact $::touched $net]
    if {$index >= 0} {
        set ::touched [lreplace $::touched $index $index]
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
}
puts "Cone gates added [llength $added], dead gates removed $removed"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
foreach inst $added {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell ne $inst && [$cell getPlacementStatus] ne "NONE"} {
                lassign [$cell getLocation] cell_x cell_y
                incr x $cell_x
                incr y $cell_y
                incr count
            }
        }
    }
    if {$count} {
        $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
        $inst setPlacementStatus PLACED
    }
}
foreach inst $added {
    if {[$inst getPlacementStatus] eq "NONE"} {
        error "cone gate [$inst getName] has no placed neighbour"
    }
}

global_connect
legalize

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# Nets whose pins changed lose their wires and are routed again. Every other
# wire stays as routed.
foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            touch [$iterm getNet]
        }
    }
}
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "Nets routed again [llength $touched]"

global_route -end_incremental

set violations [file join $::env(REPORT_DIR) 10_functional_change.drc.rpt]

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

route_changes $violations

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------
# Only endpoints that the change leaves short are repaired, without margin,
# so that paths which the change does not touch keep their cells.
set extracted [file join $::env(REPORT_DIR) 10_functional_change.spef]

extract_wires $extracted -allow_connection_faults
report_corner_slacks

set setup [corner_slack max slow]
set hold  [expr {min([corner_slack min fast], [corner_slack min slow])}]
if {$setup < 0 || $hold < 0} {
    set before [llength [$block getInsts]]
    global_route -start_incremental
    set_dont_use {*_ASAP7_75t_SL}
    if {$setup < 0} {
        repair_timing -setup -setup_margin 0
    }
    if {$hold < 0} {
        with_test_controls_free {
            hold_repair -hold_margin 0
        }
    }
    global_connect
    legalize
    global_route -end_incremental
    route_changes $violations
    extract_wires $extracted -allow_connection_faults
    puts "Repair cells added [expr {[llength [$block getInsts]] - $before}]"
}

# ----------------------------------------------------------------------------
# Timing after the change
# ----------------------------------------------------------------------------
report_corner_slacks
report_cell_usage

write_db $::env(OUTPUT)
