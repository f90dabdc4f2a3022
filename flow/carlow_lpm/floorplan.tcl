# ============================================================================
# floorplan.tcl  Block outline, partition placements, pins and taps
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# The copies are found by master, and each one's pipe by the last number in
# its instance name, so renames by synthesis leave the plan intact.
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lpm_partition"} {
        continue
    }
    if {![regexp {(\d+)\D*$} [$inst getName] -> pipe]} {
        error "partition [$inst getName] has no pipe number in its name"
    }
    if {[dict exists $partitions $pipe]} {
        error "partitions [dict get $partitions $pipe] and [$inst getName] both claim pipe $pipe"
    }
    dict set partitions $pipe [$inst getName]
}

set pipes   [dict size $partitions]
set columns [expr {($pipes + 1) / 2}]
if {$pipes < 5 || $pipes > 8} {
    error "found $pipes partitions, where 5 to 8 are accepted"
}
for {set pipe 0} {$pipe < $pipes} {incr pipe} {
    if {![dict exists $partitions $pipe]} {
        error "no partition serves pipe $pipe"
    }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Columns of partitions with plain channels between them make the width. Two
# rows of partitions, the spine between them and a port strip at the north
# and south edges make the height. The column step is a whole number of
# 1.728 um, the common step of the sites and of the M5 and M7 tracks, so that
# every copy's pins land on the top's tracks. That widens the channel from
# its least of 10 um by less than one step, within the 12 um limit. The spine
# and strips are whole numbers of rows.
set partition_master  [[ord::get_db] findMaster lpm_partition]
set partition_width   [ord::dbu_to_microns [$partition_master getWidth]]
set partition_height  [ord::dbu_to_microns [$partition_master getHeight]]

set channel_least     10.0
set column_step       1.728
set spine             30.24
set strip             6.48

set column_pitch      [expr {$column_step * ceil(($partition_width + $channel_least) / $column_step)}]
set channel           [expr {$column_pitch - $partition_width}]
set die_width         [expr {($columns - 1) * $column_pitch + $partition_width}]
set die_height        [expr {2 * ($strip + $partition_height) + $spine}]

# The rows start one row inside the north and south edges, so that the outer
# rails and their vias stay inside the die.
set row_height        0.27

initialize_floorplan -die_area  [list 0 0 $die_width $die_height] \
                     -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]] \
                     -site      asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

puts [format "Outline %.3f x %.3f um, partition %.3f x %.3f um, %d columns, channel %.3f um" \
          $die_width $die_height $partition_width $partition_height $columns $channel]

# ----------------------------------------------------------------------------
# Partition placement
# ----------------------------------------------------------------------------
# Column c holds pipe 2c in the north row and pipe 2c+1 in the south row. The
# partition's pins are on its south edge, so the north copy stands R0 and the
# south copy MX, and both turn their pins toward the spine.
set south_y [expr {$strip}]
set north_y [expr {$strip + $partition_height + $spine}]

dict for {pipe name} $partitions {
    set x [expr {($pipe / 2) * $column_pitch}]
    if {$pipe % 2} {
        place_macro -macro_name $name -location [list $x $south_y] -orientation MX -exact
    } else {
        place_macro -macro_name $name -location [list $x $north_y] -orientation R0 -exact
    }
    [$block findInst $name] setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# A halo of 1.08 um (20 sites, 4 rows) keeps the top's cells off the
# partitions' edges, where the pins of the spine-facing edge are reached.
set halo_x 1.08
set halo_y 1.08

dict for {pipe name} $partitions {
    set box [[$block findInst $name] getBBox]
    create_blockage -region [list [expr {max(0, [ord::dbu_to_microns [$box xMin]] - $halo_x)}] \
                                  [expr {[ord::dbu_to_microns [$box yMin]] - $halo_y}] \
                                  [expr {min($die_width, [ord::dbu_to_microns [$box xMax]] + $halo_x)}] \
                                  [expr {[ord::dbu_to_microns [$box yMax]] + $halo_y}]] \
                    -inst $name
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Requests enter on the north edge above their column and responses leave on
# the south edge below it, in pipe order and bit order from west to east.
# The scan pins of a column's two partitions sit at its east end, over the
# partitions' own test pins. All pins are on M7, the top's highest signal
# layer, so that a request or response runs straight across the partition of
# its column.
proc bus_ports {name first count} {
    set ports {}
    for {set bit $first} {$bit < $first + $count} {incr bit} {
        lappend ports "$name\[$bit\]"
    }
    return $ports
}

# Each pin is 0.128 um long inside the edge, on the M7 track nearest its
# even share of the span.
proc place_on_edge {port x y} {
    global die_height
    set track  [expr {0.016 + 0.064 * round(($x - 0.016) / 0.064)}]
    set inside [expr {$y > 0 ? $die_height - 0.064 : 0.064}]
    place_pin -pin_name $port -layer M7 -location [list $track $inside] -pin_size {0.032 0.128}
}

proc place_bus {ports west east y} {
    set step [expr {($east - $west) / [llength $ports]}]
    set x    [expr {$west + $step / 2}]
    foreach port $ports {
        place_on_edge $port $x $y
        set x [expr {$x + $step}]
    }
}

# The middle of each column is left free for the clock group, which lands
# there when the column count is odd.
set edge_margin     2.0
set middle_gap      9.0
set scan_gap        3.0
set scan_span       22.0

# Each partition has as many scan chains as its master has scan inputs.
set partition_chains 0
foreach mterm [$partition_master getMTerms] {
    if {[string match {scan_in*} [$mterm getName]]} {
        incr partition_chains
    }
}
set pipe_spans      {}
set scan_spans      {}

for {set column 0} {$column < $columns} {incr column} {
    set west       [expr {$column * $column_pitch + $edge_margin}]
    set middle     [expr {$column * $column_pitch + $partition_width / 2}]
    set scan_east  [expr {($column + 1) * $column_pitch - $channel - $edge_margin}]
    set scan_west  [expr {$scan_east - $scan_span}]
    set spans      [list $west [expr {$middle - $middle_gap / 2}] \
                         [expr {$middle + $middle_gap / 2}] [expr {$scan_west - $scan_gap}]]
    set scan_ports {}
    set test_ports {}
    foreach pipe [list [expr {2 * $column}] [expr {2 * $column + 1}]] {west east} $spans {
        if {$pipe >= $pipes} {
            continue
        }
        dict set pipe_spans $pipe [list $west $east]
        place_bus [bus_ports req [expr {96 * $pipe}] 96] $west $east $die_height
        place_bus [bus_ports rsp [expr {96 * $pipe}] 96] $west $east 0
        lappend scan_ports {*}[bus_ports scan_in  [expr {$partition_chains * $pipe}] $partition_chains]
        lappend test_ports {*}[bus_ports scan_out [expr {$partition_chains * $pipe}] $partition_chains]
    }
    place_bus $scan_ports $scan_west $scan_east $die_height
    place_bus $test_ports $scan_west $scan_east 0
    dict set scan_spans $column [list $scan_west $scan_east]
}

# Clock group at the middle of the north edge: the clock, with the reset and
# test controls to its west and the top's own scan inputs to its east. The
# top's scan outputs face them on the south edge.
set middle        [expr {$die_width / 2}]
set clock_gap     1.5
set top_chains    [expr {[llength [get_ports {scan_in[*]}]] - $partition_chains * $pipes}]

place_on_edge clk $middle $die_height
place_bus {test_mode scan_en rst_n} [expr {$middle - $clock_gap - 2.4}] [expr {$middle - $clock_gap}] $die_height
place_bus [bus_ports scan_in  [expr {$partition_chains * $pipes}] $top_chains] \
          [expr {$middle + $clock_gap}] [expr {$middle + $clock_gap + 0.32 * $top_chains}] $die_height
place_bus [bus_ports scan_out [expr {$partition_chains * $pipes}] $top_chains] \
          [expr {$middle - 0.16 * $top_chains}] [expr {$middle + 0.16 * $top_chains}] 0

# ----------------------------------------------------------------------------
# Placement regions
# ----------------------------------------------------------------------------
# Each cell of the netlist belongs to one region (session.tcl). The first
# request register of each pipe stands in the north strip under the pipe's
# request pins, and its response register in the south strip over its
# response pins, each with the gates between it and the pins. Every other
# cell stands in the spine. Without the regions, a gate on a path from a pin
# to the spine may stand anywhere along the path, and over a partition it is
# pushed into a channel. A strip region spans its pipe's pins alone, because
# in one region along the whole strip the placer spreads the registers over
# its length.
#
# Until the groups are dissolved after the scan stitch, a cell that joined
# none, such as a repeater that global placement or the stitch adds, is kept
# out of every region. Rows along the die's edge in each strip and along
# both edges of the spine belong to no region, so that such a cell stands
# there and not over a partition, from where it would be moved 200 um.
proc create_region {name west bottom east top} {
    global block
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [ord::microns_to_dbu $west] [ord::microns_to_dbu $bottom] \
                      [ord::microns_to_dbu $east] [ord::microns_to_dbu $top]
    $region setRegionType INCLUSIVE
    odb::dbGroup_create $region $name
}

set strip_free_rows  7
set spine_free_rows  8

set spine_bottom  [expr {$south_y + $partition_height + $halo_y}]
set spine_top     [expr {$north_y - $halo_y}]
set north_bottom  [expr {$north_y + $partition_height + $halo_y}]
set north_top     [expr {$die_height - ($strip_free_rows + 1) * $row_height}]
set south_bottom  [expr {($strip_free_rows + 1) * $row_height}]
set south_top     [expr {$south_y - $halo_y}]

create_region spine 0 [expr {$spine_bottom + $spine_free_rows * $row_height}] \
              $die_width [expr {$spine_top - $spine_free_rows * $row_height}]
dict for {pipe span} $pipe_spans {
    lassign $span west east
    create_region north_strip_$pipe $west $north_bottom $east $north_top
    create_region south_strip_$pipe $west $south_bottom $east $south_top
}
dict for {column span} $scan_spans {
    lassign $span west east
    create_region north_strip_scan_$column $west $north_bottom $east $north_top
    create_region south_strip_scan_$column $west $south_bottom $east $south_top
}

# The return register that captures a partition's cfg_done stands beside the
# pin, in a short stretch of the free rows along the spine's edge that faces
# the partition. Placed by its neighbours alone, it stood up to 100 um away,
# halfway to the next column's hop, and the wire took the partition's budget.
set return_span   6.0

dict for {pipe name} $partitions {
    lassign [[[$block findInst $name] findITerm cfg_done] getAvgXY] found x y
    set x [ord::dbu_to_microns $x]
    if {$pipe % 2} {
        set bottom $spine_bottom
    } else {
        set bottom [expr {$spine_top - $spine_free_rows * $row_height}]
    }
    create_region return_$pipe [expr {$x - $return_span / 2}] $bottom \
                  [expr {$x + $return_span / 2}] [expr {$bottom + $spine_free_rows * $row_height}]
}

join_placement_groups 0

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# Each net between a strip and the spine crosses a partition unbroken and is
# kept from repair (session.tcl), so its driver is chosen here. A register
# in a strip drives its crossing through a buffer beside it, because the
# scan stitch hangs scan inputs on register outputs, which a kept net would
# refuse. A gate that drives one register of a strip, the reset gate of a
# response register, drives its crossing through a buffer of the crossing
# cell beside it. Driven by the strongest AND2, the crossings left edges of
# up to 396 ps at the response registers in sign-off, against 320 ps. A net
# that reaches several cells of a strip, the column's reset, crosses between
# a buffer in the spine and a buffer in the strip beside its loads.
set crossing_buffer  BUFx12f_ASAP7_75t_L

proc crossing_buffer {name loads group} {
    global block crossing_buffer
    set pins   [lmap load $loads { format %s/%s [[$load getInst] getName] [[$load getMTerm] getName] }]
    set buffer [insert_buffer -buffer_cell $crossing_buffer -load_pins $pins -buffer_name $name -net_name $name]
    set inst   [$block findInst [get_full_name $buffer]]
    [$block findGroup $group] addInst $inst
    $inst setPlacementStatus NONE
    return $inst
}

proc strongest_variant {master} {
    if {![regexp {^(\w+?)x(\d+)(f?)_(ASAP7_75t_\w+)$} [$master getName] -> function drive fast suffix]} {
        return $master
    }
    set best $master
    set most $drive
    foreach library [[ord::get_db] getLibs] {
        foreach candidate [$library getMasters] {
            if {[regexp "^${function}x(\\d+)${fast}_${suffix}\$" [$candidate getName] -> strength] && $strength > $most} {
                set best $candidate
                set most $strength
            }
        }
    }
    return $best
}

set launch_buffers 0
set drive_buffers  0
set buffer_pairs   0
foreach crossing [strip_crossings] {
    lassign $crossing strip net driver inside outside
    set gate [$driver getInst]

    if {[group_name $gate] eq $strip} {
        [crossing_buffer ${strip}_[$net getName] $outside $strip] setDoNotTouch 1
        incr launch_buffers
    } elseif {[llength $inside] == 1 && ![llength $outside]} {
        [crossing_buffer ${strip}_[$net getName] $inside spine] setDoNotTouch 1
        incr drive_buffers
    } else {
        set far  [crossing_buffer ${strip}_[$net getName]_far $inside $strip]
        set near [crossing_buffer ${strip}_[$net getName]_near [list [$far findITerm A]] spine]
        $far  setDoNotTouch 1
        $near setDoNotTouch 1
        incr buffer_pairs
    }
}
puts "Crossings: $launch_buffers launch buffers, $drive_buffers drive buffers, $buffer_pairs buffer pairs"

# A response runs along the spine from the partition's pin to the buffer at
# the foot of its crossing. Left to repair, that wire was driven by a BUFx4
# that repair put at the pin, and the top's share of the response budget
# reached 273 ps against 270 ps (the plan, section 7.3). The reset gate of
# each response register now stands beside the pin, as the strongest cell
# of its kind, and drives the wire. Bits 73 to 64 are reserved and tied low
# in the partition (the interface specification, section 4), so their gates
# stay in the spine.
set reserved_bits  {64 73}
set response_span  30.0

set response_gates 0
dict for {pipe name} $partitions {
    set inst [$block findInst $name]
    set pins {}
    for {set bit 0} {$bit < 96} {incr bit} {
        if {$bit < [lindex $reserved_bits 0] || $bit > [lindex $reserved_bits 1]} {
            lappend pins [$inst findITerm "rsp\[$bit\]"]
        }
    }

    lassign [[lindex $pins 0] getAvgXY] found first_x y
    lassign [[lindex $pins end] getAvgXY] found last_x y
    set middle [expr {[ord::dbu_to_microns [expr {($first_x + $last_x) / 2}]]}]
    if {$pipe % 2} {
        set bottom $spine_bottom
    } else {
        set bottom [expr {$spine_top - $spine_free_rows * $row_height}]
    }
    create_region response_$pipe [expr {$middle - $response_span / 2}] $bottom \
                  [expr {$middle + $response_span / 2}] [expr {$bottom + $spine_free_rows * $row_height}]
    set group [$block findGroup response_$pipe]

    foreach pin $pins {
        foreach load [[$pin getNet] getITerms] {
            set gate [$load getInst]
            if {![$load isInputSignal] || [[$gate getMaster] isBlock] || [[$gate getMaster] isSequential]} {
                continue
            }
            if {[$gate getGroup] ne "NULL"} {
                [$gate getGroup] removeInst $gate
            }
            $group addInst $gate
            $gate swapMaster [strongest_variant [$gate getMaster]]
            $gate setDoNotTouch 1
            incr response_gates
        }
    }
}
puts "Partition responses: $response_gates reset gates beside the pins"

# A partition's scan port runs between the block's edge and the partition's
# pin edge across one partition, with no register of the top on the way, and
# with its func budget of half the period it has no time for a repeater that
# the legalizer threw into a channel. Its crossing lies between a buffer in
# the strip under the column's scan pins and one in the spine, both of the
# crossing cell, and is kept from repair like the others. Each buffer goes in
# next to the driver of the port's net, so the spine buffer goes in first.
proc scan_buffer {name port group} {
    global block crossing_buffer
    set net    [[$block findBTerm $port] getNet]
    set buffer [insert_buffer -buffer_cell $crossing_buffer -net [$net getName] -buffer_name $name -net_name $name]
    set inst   [$block findInst [get_full_name $buffer]]
    [$block findGroup $group] addInst $inst
    $inst setPlacementStatus NONE
    return $inst
}

set scan_crossings 0
dict for {pipe name} $partitions {
    set column [expr {$pipe / 2}]
    set first [expr {$partition_chains * $pipe}]
    foreach port [concat [bus_ports scan_in $first $partition_chains] [bus_ports scan_out $first $partition_chains]] {
        set label  [string map {[ _ ] {}} $port]
        set strip  [expr {[string match scan_in* $port] ? "north" : "south"}]
        set near   [scan_buffer ${label}_near $port spine]
        set far    [scan_buffer ${label}_far  $port ${strip}_strip_scan_$column]
        set shared {}
        foreach {from to} [list $near $far $far $near] {
            if {[[$from findITerm Y] getNet] eq [[$to findITerm A] getNet]} {
                set shared [[$from findITerm Y] getNet]
            }
        }
        if {$shared eq ""} {
            error "scan port $port has no crossing between its two buffers"
        }
        $near   setDoNotTouch 1
        $far    setDoNotTouch 1
        $shared setDoNotTouch 1
        incr scan_crossings
    }
}
puts "Scan crossings: $scan_crossings kept between a strip buffer and a spine buffer"

keep_crossings

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
# The end caps are tap cells too, so the rows of about 8 um in the channels
# are tapped at both ends.
tapcell -distance        25 \
        -tapcell_master  TAPCELL_ASAP7_75t_L \
        -endcap_master   TAPCELL_ASAP7_75t_L \
        -halo_width_x    $halo_x \
        -halo_width_y    $halo_y

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# Signals and clocks route to M7. M8 and M9 carry the power mesh alone.
set_routing_layers -signal M2-M7 -clock M4-M7

write_db $::env(OUTPUT)
