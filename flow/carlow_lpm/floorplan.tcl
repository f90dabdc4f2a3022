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
# Spine logic
# ----------------------------------------------------------------------------
# Every cell of the netlist belongs to the spine: the spine registers, the
# decoder, the broadcast and credit registers, the reset pipeline and the
# gates between them and the pins. A region holds them there. Without it, a
# gate on a path from a pin to the spine may stand anywhere along the path,
# and over a partition it is pushed into a channel. Port buffers, repeaters
# and clock buffers come later, stay free, and can go to the strips and
# channels.
set spine_bottom [expr {$south_y + $partition_height + $halo_y}]
set spine_top    [expr {$north_y - $halo_y}]

set spine_region [odb::dbRegion_create $block spine]
odb::dbBox_create $spine_region 0 [ord::microns_to_dbu $spine_bottom] \
                  [ord::microns_to_dbu $die_width] [ord::microns_to_dbu $spine_top]
$spine_region setRegionType INCLUSIVE
set spine_group [odb::dbGroup_create $spine_region spine]

set spine_cells 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        $spine_group addInst $inst
        incr spine_cells
    }
}
puts "Spine region: $spine_cells cells"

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
set scan_span       16.0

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
        place_bus [bus_ports req [expr {96 * $pipe}] 96] $west $east $die_height
        place_bus [bus_ports rsp [expr {96 * $pipe}] 96] $west $east 0
        lappend scan_ports {*}[bus_ports scan_in  [expr {16 * $pipe}] 16]
        lappend test_ports {*}[bus_ports scan_out [expr {16 * $pipe}] 16]
    }
    place_bus $scan_ports $scan_west $scan_east $die_height
    place_bus $test_ports $scan_west $scan_east 0
}

# Clock group at the middle of the north edge: the clock, with the reset and
# test controls to its west and the top's own scan inputs to its east. The
# top's scan outputs face them on the south edge.
set middle        [expr {$die_width / 2}]
set clock_gap     1.5
set top_chains    [expr {[llength [get_ports {scan_in[*]}]] - 16 * $pipes}]

place_on_edge clk $middle $die_height
place_bus {test_mode scan_en rst_n} [expr {$middle - $clock_gap - 2.4}] [expr {$middle - $clock_gap}] $die_height
place_bus [bus_ports scan_in  [expr {16 * $pipes}] $top_chains] \
          [expr {$middle + $clock_gap}] [expr {$middle + $clock_gap + 0.32 * $top_chains}] $die_height
place_bus [bus_ports scan_out [expr {16 * $pipes}] $top_chains] \
          [expr {$middle - 0.16 * $top_chains}] [expr {$middle + 0.16 * $top_chains}] 0

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# Signals and clocks route to M7. M8 and M9 carry the power mesh alone.
set_routing_layers -signal M2-M7 -clock M4-M7

write_db $::env(OUTPUT)
