# ============================================================================
# pdn.tcl  Power mesh of the block top
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

set block [ord::get_db_block]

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
# An M8 and M9 mesh at a 20 um strap step carries the supply from the bumps,
# which sit on the M9 straps. M7 straps run down from it across every
# partition, where they meet the partition's M6 straps, and through the
# spine, strips and channels, where they meet the rows' M1 and M2 rails.
set mesh_step     20.0
set mesh_offset   10.0
set strap_step    5.4
set strap_offset  1.0

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch [expr {2 * $strap_step}] -offset $strap_offset
add_pdn_stripe -grid core -layer M8 -width 1.600 -pitch [expr {2 * $mesh_step}]  -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width 1.600 -pitch [expr {2 * $mesh_step}]  -offset $mesh_offset

# The port strips and the spine hold the top's registers and the clock
# trunk's buffers, up to 10 um from the mesh's nearest M8 strap of a net. An
# M8 pair runs along the middle of each, found from the partitions' rows.
set bottoms {}
set tops    {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lpm_partition"} {
        lappend bottoms [[$inst getBBox] yMin]
        lappend tops    [[$inst getBBox] yMax]
    }
}
set die_top       [[$block getDieArea] yMax]
set south_middle  [expr {[tcl::mathfunc::min {*}$bottoms] / 2.0}]
set spine_middle  [expr {([tcl::mathfunc::min {*}$tops] + [tcl::mathfunc::max {*}$bottoms]) / 2.0}]
set north_middle  [expr {([tcl::mathfunc::max {*}$tops] + $die_top) / 2.0}]
if {abs(($north_middle - $spine_middle) - ($spine_middle - $south_middle)) > 1} {
    error "the strips and the spine are not evenly spaced"
}

# The pair's supply strap lies 1.3 um below the middle. Wires of the
# die's width need 1 um between them on M8.
set band_pitch    [ord::dbu_to_microns [expr {round($spine_middle - $south_middle)}]]
set core_bottom   [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set band_offset   [expr {[ord::dbu_to_microns [expr {round($south_middle)}]] - $core_bottom - 1.3}]
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.000 -pitch $band_pitch \
               -offset $band_offset -number_of_straps 3

# The default cuts of the stacks from the rails to M7 (V6 at 66 nm) and of
# the M8 to M9 vias break the kit's via spacing, hence the cut pitches.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Partition grid
# ----------------------------------------------------------------------------
# The core's M7 straps drop onto each partition's M6 supply pins. The default
# M6 to M7 via arrays stand 34 nm apart, under the kit's 45 nm, hence the
# cut pitch.
define_pdn_grid -name partitions -macro -cells lpm_partition -voltage_domains CORE \
                -orient {R0 MX}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen

# The block's supply pins are its M9 straps, where the bumps land. The pins
# that the grid makes where M8 meets the die's edge are removed.
foreach net {VDD VSS} {
    foreach pin [[$block findBTerm $net] getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ne "M9"} {
                odb::dbBox_destroy $box
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------
# A bump stands on each crossing of an M9 and a mesh M8 strap of its net,
# over their vias, so that its current enters both layers at once. A bump
# between the crossings fed the mesh through up to 24 um of M9 strap. Each
# is fed at three points 6 um apart under its pad, and the list is written
# for the sign-off configuration's sources.
set die_height    [ord::dbu_to_microns [[$block getDieArea] dy]]
set bump_file     [file rootname $::env(OUTPUT)].bumps.toml

set out [open $bump_file w]
puts $out "# Generated by flow/carlow_lpm/pdn.tcl, copied here by make bumps:"
puts $out "# the supply bumps on the M9 straps, the sources of the drop analysis."
puts $out "\[power\]"
foreach net {VDD VSS} first [list $mesh_offset [expr {$mesh_offset + $mesh_step}]] {
    set points {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            for {set y [expr {$core_bottom + $first}]} {$y < $die_height} {set y [expr {$y + 2 * $mesh_step}]} {
                foreach offset {-6.0 0.0 6.0} {
                    lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $offset}]]
                }
            }
        }
    }
    puts $out "sources.$net = \[[join $points {, }]\]"
    puts [format "Bumps on %s: %d" $net [expr {[llength $points] / 3}]]
}
close $out

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUTPUT)
