# ============================================================================
# floorplan.tcl  Partition outline, macro bands, pins and keep-outs
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Four pairs of macros, each pair facing its pins into a shared channel, and a
# central column make the width, in whole sites. The two macro bands and the
# logic band make the core's height, in whole rows.
set macro_master  [[ord::get_db] findMaster fakeram_256x128]
set macro_width   [ord::dbu_to_microns [$macro_master getWidth]]
set macro_height  [ord::dbu_to_microns [$macro_master getHeight]]

set site_width    0.054
set row_height    0.270
set channel       16.2
set column_least  22.0
set band_least    30.0

set pair_width    [expr {2 * $macro_width + $channel}]
set die_width     [expr {$site_width * ceil((4 * $pair_width + $column_least) / $site_width)}]
set column        [expr {$die_width - 4 * $pair_width}]
set core_height   [expr {$row_height * ceil((2 * $macro_height + $band_least) / $row_height)}]

# The core starts two rows above the south edge, so that the pins there clear
# the power straps, which end at the core. One row is left free at the north
# edge, where the straps reach past the last rail by a via's enclosure.
set pin_strip     [expr {2 * $row_height}]
set core_top      [expr {$pin_strip + $core_height}]
set die_height    [expr {$core_top + $row_height}]

initialize_floorplan -die_area  [list 0 0          $die_width $die_height] \
                     -core_area [list 0 $pin_strip $die_width $core_top] \
                     -site      asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Macros are found by master and by the bank or result index in their
# hierarchical name, so renames by synthesis leave the plan intact.
set banks   {}
set results {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
        continue
    }
    set name [$inst getName]
    if {[regexp {bank\D*(\d+)} $name -> index]} {
        dict set banks $index $name
    } elseif {[regexp {result\D*(\d+)} $name -> index]} {
        dict set results $index $name
    } else {
        error "macro $name is neither a node bank nor a result macro"
    }
}
if {[dict size $banks] != 12 || [dict size $results] != 4} {
    error "found [dict size $banks] node banks and [dict size $results] result macros, not 12 and 4"
}

# Slots 0 to 7 run west to east. The west macro of each pair is mirrored so
# that both pin edges face the pair's channel.
proc slot_x {slot} {
    global pair_width channel macro_width column
    set pair [expr {$slot / 2}]
    set x    [expr {$pair * $pair_width + ($pair >= 2 ? $column : 0)}]
    if {$slot % 2} {
        set x [expr {$x + $macro_width + $channel}]
    }
    return $x
}

proc place_in_slot {name slot y} {
    place_macro -macro_name $name \
                -location [list [slot_x $slot] $y] \
                -orientation [expr {$slot % 2 ? "R0" : "MY"}] \
                -exact
}

# Both bands stand on M4 tracks (a step of 0.048 um), so that the macros'
# M4 pins stay on them.
set track_step  0.048
set outer_y     [expr {$track_step * floor(($core_top - $macro_height) / $track_step)}]
set pin_side_y  [expr {$track_step * ceil($pin_strip / $track_step)}]

# Outer band: node banks 0 to 7 along the edge away from the pins.
for {set bank 0} {$bank < 8} {incr bank} {
    place_in_slot [dict get $banks $bank] $bank $outer_y
}

# Pin-side band: the result macros take the four slots beside the central
# column, nearest the response pins, and banks 8 to 11 the outer slots.
foreach {index slot} {0 2  1 3  2 4  3 5} {
    place_in_slot [dict get $results $index] $slot $pin_side_y
}
foreach {bank slot} {8 0  9 1  10 6  11 7} {
    place_in_slot [dict get $banks $bank] $slot $pin_side_y
}

foreach name [concat [dict values $banks] [dict values $results]] {
    [$block findInst $name] setPlacementStatus FIRM
}

puts [format "Outline %.3f x %.3f um, column %.3f um, logic band %.3f um" \
          $die_width $die_height $column [expr {$outer_y - $pin_side_y - $macro_height}]]

# ----------------------------------------------------------------------------
# Central column
# ----------------------------------------------------------------------------
# The port registers and the result stage fill the lower 40 um of the column
# to about half. Above them the rows are cut out and a blockage covers the
# gap, so the column's upper part carries only the wiring between the result
# channels, the ports and the logic band. Stage logic placed there drew the
# crossbar down into the column, and the detailed route failed where the
# column meets the band. The cut ends level with the top of the pin-side
# macros. Rows are cut rather than only blocked, since a blocked row keeps
# no taps and would fail the tap check.
set column_rows    40.0
set column_west    [expr {2 * $pair_width}]
set column_east    [expr {$column_west + $column}]
set column_top     [expr {$pin_side_y + $macro_height}]

set cut_west [ord::microns_to_dbu $column_west]
set cut_east [ord::microns_to_dbu $column_east]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[ord::dbu_to_microns [$box yMax]] <= $column_rows || [ord::dbu_to_microns [$box yMin]] >= $column_top} {
        continue
    }
    set site    [$row getSite]
    set step    [$site getWidth]
    set name    [$row getName]
    set orient  [$row getOrient]
    set spacing [$row getSpacing]
    lassign [$row getOrigin] x y
    set west_sites [expr {($cut_west - $x) / $step}]
    set east_x     [expr {$x + $step * int(ceil(double($cut_east - $x) / $step))}]
    set east_sites [expr {([$box xMax] - $east_x) / $step}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
        odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west_sites $spacing
    }
    if {$east_sites > 0} {
        odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $spacing
    }
}

create_blockage -region [list $column_west $column_rows $column_east $column_top]

# ----------------------------------------------------------------------------
# Rows under the top's outer M6 band
# ----------------------------------------------------------------------------
# Under the top's band of M6 along the outer edge no horizontal layer of the
# partition crosses a macro, so a clock net that joined two channels there
# detoured about 80 um round the macros, and two node banks were clocked
# 90 ps late after routing. The rows there are removed, which keeps the tree
# and its sinks below the band. The banks' pins in the band are reached
# straight up their channels.
set free_band  [expr {$die_height / 6 + 4.25}]
set band_floor [expr {$die_height - $free_band}]

foreach row [$block getRows] {
    if {[ord::dbu_to_microns [[$row getBBox] yMax]] > $band_floor} {
        odb::dbRow_destroy $row
    }
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
# A halo of 1 um keeps the rows off the macros' edges. The channels are
# 16.2 um wide so that their rows stay over 14 um, since shorter rows beside
# a macro get no taps.
set halo 1.0

tapcell -distance        25 \
        -tapcell_master  TAPCELL_ASAP7_75t_L \
        -endcap_master   TAPCELL_ASAP7_75t_L \
        -halo_width_x    $halo \
        -halo_width_y    $halo

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------
# The pin channels carry the macros' wiring. The rows beside each pin edge
# hold the bank's own cells (address muxes, half selects and write-data
# buffers), and a blockage keeps the middle of the channel free of cells.
set bank_rows 2.0

foreach band_y [list $pin_side_y $outer_y] {
    for {set pair 0} {$pair < 4} {incr pair} {
        set channel_west [expr {[slot_x [expr {2 * $pair}]] + $macro_width}]
        create_blockage -region [list [expr {$channel_west + $halo + $bank_rows}] $band_y \
                                      [expr {$channel_west + $channel - $halo - $bank_rows}] [expr {$band_y + $macro_height}]]
    }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Every pin is on the south edge, which faces the spine in R0 (north row) and
# in MX (south row). Requests and responses sit over the central column and
# the clock at its middle. Configuration pins take the mouths of the two
# channels beside the column, since the broadcast reaches the queue's copies
# under all four channel columns. Test pins take the mouth of the eastern
# channel, under the top's scan ports of the column, since in the functional
# mode a scan input has only the block port's budget and the crossing to
# reach the chain. Pins stand at channel mouths, where their port buffers
# find rows, since pins over a macro draw their wires along the pin strip to
# the nearest row.
set middle      [expr {$die_width / 2}]

proc channel_mouth {pair} {
    global macro_width channel
    set west [expr {[slot_x [expr {2 * $pair}]] + $macro_width}]
    return bottom:$west-[expr {$west + $channel}]
}

set_io_pin_constraint -pin_names [get_ports {req[*]}] -region bottom:$column_west-[expr {$middle - 0.5}] -group -order
set_io_pin_constraint -pin_names [get_ports {rsp[*]}] -region bottom:[expr {$middle + 0.5}]-$column_east -group -order
set_io_pin_constraint -pin_names [get_ports {clk rst_n}] -region bottom:[expr {$middle - 0.5}]-[expr {$middle + 0.5}]
set_io_pin_constraint -pin_names [get_ports {cfg_data[*]}] -region [channel_mouth 1]
set_io_pin_constraint -pin_names [get_ports {cfg_valid cfg_table[*] cfg_address[*] cfg_done}] -region [channel_mouth 2]
set_io_pin_constraint -pin_names [get_ports {scan_in[*] scan_en test_mode scan_out[*]}] -region [channel_mouth 3]

place_pins -hor_layers M4 -ver_layers M5

# ----------------------------------------------------------------------------
# Routing layers and the top's share of M6
# ----------------------------------------------------------------------------
# The partition routes on M1 to M6, where M1 holds only the cells' pins and
# rails, so signals route from M2 and the clock from M4.
set_routing_layers -signal M2-M6 -clock M4-M6

# The top routes over the partition on a third of the M6 tracks, in two bands
# of a sixth along the pin edge and the outer edge. Over the macros M6 is the
# partition's only horizontal layer, and both macro bands carry wiring across
# their macros to the central column and the logic band on the tracks
# nearest the logic band, so the free bands lie at the edges. Each macro
# band keeps M6 over about 50 of its 84 um. Routing blockages keep the
# partition's wires out of the bands. The partition's M6 power straps run
# through the bands as well (see the power grid). Each band is 4.25 um wider
# than a sixth of the height, for the tracks that its straps take and those
# lost at its inner edge to the spacing from the partition's own M6.
create_obstruction -layer M6 -region [list 0 0 $die_width $free_band]
create_obstruction -layer M6 -region [list 0 [expr {$die_height - $free_band}] $die_width $die_height]

write_db $::env(OUTPUT)
