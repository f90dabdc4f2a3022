# ============================================================================
# session.tcl  Wire model and placement groups of every top session
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Wire model
# ----------------------------------------------------------------------------
# Over a partition the top has M7 alone for vertical wires, since M1 to M6
# belong to the partition but for the third of the M6 tracks kept for the
# far row's buses. Every net between a strip and the spine runs there, and
# the platform's average wire (32 ohm/um) would make it 2.6 times as
# resistive as M7 (12.5 ohm/um). Vertical wires therefore take M7's values.
# Horizontal wires run in the spine and strips on every layer, and keep the
# platform's average, which was fitted to routed designs.
set_wire_rc -signal -h_resistance 3.23151E-02 -h_capacitance 1.73323E-01 \
                    -v_resistance 1.25311E-02 -v_capacitance 1.47030E-01

# ----------------------------------------------------------------------------
# Placement groups
# ----------------------------------------------------------------------------
# The first spine request register of pipe p joins the group north_strip_p,
# and the spine response register south_strip_p. Each takes along the gates
# between it and its ports. Every other cell of the netlist joins the spine.
set strip_registers {
    north_strip {^g_spine\[(\d+)\]\.u_spine_pipe\.request_q\[\d+\]}  D   fanin
    south_strip {^g_spine\[(\d+)\]\.u_spine_pipe\.response_q\[\d+\]} QN  fanout
}

# The first return register of partition p captures its cfg_done in column
# p/2, as hop p/2 of the credit return. It joins the group return_p beside
# the partition's pin, with the gate before it. Pipes 0 and 1 have one hop,
# whose register has no index.
set return_register {^u_credit_return\.g_partition\[(\d+)\]\.done_q(?:\[(\d+)\])?\$}

proc return_pipe {name} {
    global return_register
    if {![regexp $return_register $name -> pipe hop]} {
        return ""
    }
    if {$hop eq ""} {
        set hop 0
    }
    return [expr {$hop == $pipe / 2 ? $pipe : ""}]
}

# Gates on the paths between a register pin and the block's ports, found
# from the pin's net toward the ports (fanin or fanout) through at most
# four gates. The search stops at registers and partitions.
proc port_cone {iterm direction {depth 4}} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return {0 {}}
    }
    if {[llength [$net getBTerms]]} {
        return {1 {}}
    }
    if {$depth == 0} {
        return {0 {}}
    }

    set reached 0
    set cells   {}
    foreach next [$net getITerms] {
        set inst   [$next getInst]
        set master [$inst getMaster]
        if {$next eq $iterm || [$master isBlock] || [$master isSequential]} {
            continue
        }
        set output [$next isOutputSignal]
        if {($direction eq "fanin") != $output} {
            continue
        }
        foreach pin [$inst getITerms] {
            set pin_net [$pin getNet]
            if {[$pin isOutputSignal] == $output || $pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} {
                continue
            }
            lassign [port_cone $pin $direction [expr {$depth - 1}]] found found_cells
            if {$found} {
                set reached 1
                lappend cells $inst {*}$found_cells
            }
        }
    }
    return [list $reached [lsort -unique $cells]]
}

# The gate that drives a register pin, if it is a plain gate.
proc input_gates {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        return {}
    }
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal] && ![$master isBlock] && ![$master isSequential]} {
            return [list [$iterm getInst]]
        }
    }
    return {}
}

# Joins each standard cell that has no group yet to its own. Names are
# matched without the escapes that the database keeps before brackets. With
# registers_only set, only registers are joined, because the scan swap
# makes each register anew outside its group, while the gates keep theirs.
proc join_placement_groups {registers_only} {
    global block strip_registers

    set joined {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst getGroup] ne "NULL" || ![$master isSequential]} {
            continue
        }
        set name   spine
        set cone   {}
        set gates  {}
        set plain  [string map {\\ {}} [$inst getName]]
        foreach {strip pattern pin direction} $strip_registers {
            if {[regexp $pattern $plain -> pipe]} {
                set name ${strip}_$pipe
                set cone [list [$inst findITerm $pin] $direction]
            }
        }
        set pipe [return_pipe $plain]
        if {$pipe ne ""} {
            set name  return_$pipe
            set gates [input_gates $inst D]
        }
        set group [$block findGroup $name]
        if {$group eq "NULL"} {
            error "register [$inst getName] has no group $name"
        }
        $group addInst $inst
        dict incr joined $name

        if {$registers_only} {
            continue
        }
        if {[llength $cone]} {
            lappend gates {*}[lindex [port_cone {*}$cone] 1]
        }
        foreach cell $gates {
            if {[$cell getGroup] eq "NULL"} {
                $group addInst $cell
                dict incr joined $name
            }
        }
    }

    if {!$registers_only} {
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock] && [$inst getGroup] eq "NULL"} {
                [$block findGroup spine] addInst $inst
                dict incr joined spine
            }
        }
    }

    dict for {name count} $joined {
        puts [format "Placement group %-14s %6d cells joined" $name $count]
    }
}

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# No repeater can stand over a partition, and one that repair sets there is
# moved by the legalizer to a channel or a strip, up to 200 um off its net.
# Each net between a strip and the spine therefore runs unbroken on M7 from
# one cell to the other, on a register-to-register path with the whole
# cycle, and is kept from repair, as is a gate that drives it.
proc group_name {inst} {
    set group [$inst getGroup]
    return [expr {$group eq "NULL" ? "" : [$group getName]}]
}

# Nets between a strip and another group, as a list of the strip, the net,
# its driver and its loads inside and outside the strip. Cells that joined
# no group (port buffers, repeaters) are passed by.
proc strip_crossings {} {
    global block
    set crossings {}
    foreach group [$block getGroups] {
        set strip [$group getName]
        if {![string match *_strip_* $strip]} {
            continue
        }

        set nets {}
        foreach inst [$group getInsts] {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![llength [$net getBTerms]]} {
                    lappend nets $net
                }
            }
        }

        foreach net [lsort -unique $nets] {
            set driver  ""
            set inside  {}
            set outside {}
            foreach iterm [$net getITerms] {
                set group [group_name [$iterm getInst]]
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                } elseif {$group eq $strip} {
                    lappend inside $iterm
                } elseif {$group ne ""} {
                    lappend outside $iterm
                }
            }
            set driver_group [expr {$driver eq "" ? "" : [group_name [$driver getInst]]}]
            if {$driver_group eq "" || ($driver_group eq $strip && ![llength $outside])} {
                continue
            }
            lappend crossings [list $strip $net $driver $inside $outside]
        }
    }
    return $crossings
}

# The scan swap makes each register anew and can't take a kept net from it,
# so a net on a register is kept once the register is a scan flop. A
# register is stitched once its scan input has left the scan enable.
proc scan_flop {inst} {
    return [expr {[$inst findITerm SE] ne "NULL"}]
}

proc stitched {inst} {
    set enable [$inst findITerm SE]
    set input  [$inst findITerm SI]
    return [expr {$enable ne "NULL" && $input ne "NULL" && [$input getNet] ne "NULL" && [$input getNet] ne [$enable getNet]}]
}

proc keep_crossings {} {
    set nets  0
    set gates 0
    foreach crossing [strip_crossings] {
        lassign $crossing strip net driver inside outside
        set ready 1
        foreach iterm [concat [list $driver] $inside $outside] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential] && ![scan_flop $inst]} {
                set ready 0
            }
        }
        if {$ready && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            incr nets
        }
        set gate [$driver getInst]
        if {![[$gate getMaster] isSequential] && ![$gate isDoNotTouch]} {
            $gate setDoNotTouch 1
            incr gates
        }
    }
    if {$nets || $gates} {
        puts "Crossings: $nets nets and $gates gates kept from repair"
    }
}

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------
# The groups steer the global placement and the scan stitch. Once the chains
# are stitched, the crossings are kept and the groups dissolved, because with
# groups the legalizer moves a cell that joined none (a port buffer or a
# repeater) far out of every region, 270 um in a trial, where without them
# it stays within a few microns.
proc dissolve_placement_groups {} {
    global block
    foreach group [$block getGroups] {
        foreach inst [$group getInsts] {
            $group removeInst $inst
        }
        odb::dbGroup_destroy $group
    }
    foreach region [$block getRegions] {
        odb::dbRegion_destroy $region
    }
    puts "Placement groups dissolved"
}

set spine_group [$block findGroup spine]
if {$spine_group ne "NULL"} {
    join_placement_groups 1
    keep_crossings

    set register ""
    foreach inst [$spine_group getInsts] {
        if {[[$inst getMaster] isSequential]} {
            set register $inst
            break
        }
    }
    if {$register ne "" && [stitched $register]} {
        dissolve_placement_groups
    }
}
