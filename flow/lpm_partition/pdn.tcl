# ============================================================================
# pdn.tcl  Power grid of the lookup partition
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# M1 rails on the rows, M5 straps that also cross the macros' M4 supply
# stripes, and M6 straps that are the partition's supply pins for the top.
# The M5 straps stand 2.7 um apart and the M6 straps 10.96 um, so that the
# last M6 strap lies within 1.5 um of the outer edge. M6 is the only
# horizontal layer over the macros, and its tracks are short. With M5 at
# 5.4 um and M6 at 10.8 um, leaf clock buffers 4 um above the last strap
# saw 1.7% of static drop against the partition's 1.0%.
define_pdn_grid -name core -voltage_domains CORE -pins M6

set strap_width   0.120
set strap_spacing 0.072
set strap_pitch   2.700
set strap_offset  0.300

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.960 -offset 0.513

# ----------------------------------------------------------------------------
# Rail ends
# ----------------------------------------------------------------------------
# The channels' cells stand in the two bank rows at the ends of their rails,
# and the regular M5 pairs fall where the pitch puts them. At the east end of
# the outer band's east channel the nearest VDD strap lay 2.6 um from the
# rail's end, and a clock leaf buffer there drew its current through that
# length of M1 (1.15% of static drop on VDD). Every rail end whose nearest
# strap of either net is over 1 um away gets a pair of its own, just inside
# it and at least 0.2 um clear of the regular pairs.
set pair_width  [expr {2 * $strap_width + $strap_spacing}]
set feed_reach  1.000
set clearance   0.200

proc regular_pair {x} {
    global strap_offset strap_width strap_pitch
    set step [expr {round(($x - $strap_offset) / $strap_pitch)}]
    return [expr {$strap_offset - $strap_width / 2 + $step * $strap_pitch}]
}

set block    [ord::get_db_block]
set row_ends {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_ends [list [ord::dbu_to_microns [$box xMin]]  1]
    lappend row_ends [list [ord::dbu_to_microns [$box xMax]] -1]
}

set feeds {}
foreach end [lsort -unique $row_ends] {
    lassign $end x inward

    # Farthest of the two nets' nearest straps over the rail
    set reach 0
    foreach shift [list 0 [expr {$strap_width + $strap_spacing}]] {
        set nearest 1e9
        foreach step {-2 -1 0 1 2} {
            set strap [expr {[regular_pair $x] + $shift + $step * $strap_pitch}]
            set far   [expr {$inward > 0 ? $strap + $strap_width - $x : $x - $strap}]
            if {$far >= $strap_width} {
                set nearest [expr {min($nearest, $far)}]
            }
        }
        set reach [expr {max($reach, $nearest)}]
    }
    if {$reach <= $feed_reach} {
        continue
    }

    # First place inside the end, stepped by M5 tracks, clear of the regular pairs
    for {set inset 0.100} {$inset < $feed_reach} {set inset [expr {$inset + 0.048}]} {
        set west  [expr {$inward > 0 ? $x + $inset : $x - $inset - $pair_width}]
        set clear 1
        foreach step {-1 0 1} {
            set other [expr {[regular_pair $west] + $step * $strap_pitch}]
            if {$west < $other + $pair_width + $clearance && $other < $west + $pair_width + $clearance} {
                set clear 0
            }
        }
        if {$clear} {
            lappend feeds $west
            break
        }
    }
}

foreach west [lsort -real -unique $feeds] {
    puts [format "Rail end pair at x = %.3f um" $west]
    add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
                   -pitch $strap_pitch -offset [expr {$west + $strap_width / 2}] -number_of_straps 2
}

# The default via arrays break the kit's cut spacing only from M6 up, at the
# top, so these connections take no cut pitch.
add_pdn_connect -grid core -layers {M1 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------
# M5 straps over each macro drop onto its M4 supply stripes, inside their
# ends, and meet the core's M6 straps. The grid's halo is narrower than the
# rows' halo, so the core's M5 straps still reach the first rail beside a
# macro.
define_pdn_grid -name macros -macro -cells fakeram_256x128 -voltage_domains CORE \
                -orient {R0 MY} -halo 0.5
add_pdn_stripe  -grid macros -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 2.000
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# The routing blockages of the top's M6 bands would keep the M6 straps out
# of a third of the partition, whose rows there were then fed over 40 um of
# M5 alone (11.5% drop on VSS). The blockages are lifted while the grid is
# built and put back after it, so that the straps cross the bands.
set band_boxes {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6"} {
        lappend band_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbObstruction_destroy $obstruction
    }
}

pdngen

set m6 [[ord::get_db_tech] findLayer M6]
foreach band $band_boxes {
    odb::dbObstruction_create $block $m6 {*}$band
}

# The top joins the partition on its M6 straps alone, so the pins that the
# grid makes where other layers meet the die's edge are removed.
foreach net {VDD VSS} {
    foreach pin [[[ord::get_db_block] findBTerm $net] getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ne "M6"} {
                odb::dbBox_destroy $box
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUTPUT)
