# ============================================================================
# abstract.tcl  Timing view of one corner and the partition's LEF
# ============================================================================

# One corner a session: with several loaded, every view would take the slow
# corner's clock-to-output and hide hold misses at the top.
foreach library $::env(CORNER_LIBS) {
    read_liberty $library
}
read_db $::env(INPUT)

set block [ord::get_db_block]
set top   [$block getName]

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------
# Once the clock port drives the tree's buffers alone, the constraints are
# read with the tree built. The clock is then propagated, so that the view
# carries the partition's clock latency, and the port budgets count from the
# mean arrival. The final stage is timed on the parasitics that it extracted,
# any other on estimates from the placement.
set clock_loads [lmap iterm [[[$block findBTerm clk] getNet] getITerms] {[[$iterm getInst] getMaster] getName}]
set ::clock_tree_built [expr {[llength $clock_loads] > 0 && [llength [lsearch -all -regexp -not $clock_loads {^BUF}]] == 0}]
read_sdc $::env(MODEL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

set parasitics [file rootname $::env(INPUT)].spef
if {[file exists $parasitics]} {
    read_spef $parasitics
} else {
    estimate_parasitics -placement
}
puts "Timing view at $::env(CORNER): clock tree built $::clock_tree_built"
report_clock_latency -digits 1

write_timing_model -library_name ${top}_$::env(CORNER) \
                   -cell_name    $top \
                   $::env(OUTPUT)

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
# The routing blockages that the floorplan laid for the level above are the
# tracks that stay free for it. The abstract closes every other place on the
# partition's routing layers and opens those bands.
if {[info exists ::env(LEF_OUTPUT)]} {
    set tech      [ord::get_db_tech]
    set die       [$block getDieArea]
    set top_level [$block getMaxRoutingLayer]

    set free_bands {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box xMin] > [$die xMin] || [$box xMax] < [$die xMax]} {
            error "blockage on [[$box getTechLayer] getName] does not span the die"
        }
        dict lappend free_bands [[$box getTechLayer] getName] [list [$box yMin] [$box yMax]]
        odb::dbObstruction_destroy $obstruction
    }

    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} {
            continue
        }
        set name [$layer getName]
        set y    [$die yMin]
        set ends [expr {[dict exists $free_bands $name] ? [lsort -integer -index 0 [dict get $free_bands $name]] : {}}]
        foreach band [concat $ends [list [list [$die yMax] [$die yMax]]]] {
            lassign $band band_bottom band_top
            if {$band_bottom > $y} {
                odb::dbObstruction_create $block $layer [$die xMin] $y [$die xMax] $band_bottom
            }
            set y $band_top
        }
    }

    # ------------------------------------------------------------------------
    # Supply pins
    # ------------------------------------------------------------------------
    # The drop analysis at the top draws a hardened block's current at the
    # middle of each of its supply pin shapes. Each M6 supply strap is
    # therefore written as one shape for each M5 strap of its net that feeds
    # it, cut halfway between the feeds, so that the current is drawn where
    # the partition's cells draw it. The shapes abut, and their union is the
    # strap.
    set feed_layer [$tech findLayer M5]
    set pin_layer  [$tech findLayer M6]

    foreach net_name {VDD VSS} {
        set feeds {}
        foreach wire [[$block findNet $net_name] getSWires] {
            foreach box [$wire getWires] {
                if {![$box isVia] && [$box getTechLayer] eq $feed_layer} {
                    lappend feeds [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
                }
            }
        }

        set port   [$block findBTerm $net_name]
        set shapes {}
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            odb::dbBPin_destroy $pin
        }

        set pin      [odb::dbBPin_create $port]
        set segments 0
        foreach shape $shapes {
            lassign $shape layer x_min y_min x_max y_max
            set y_middle [expr {($y_min + $y_max) / 2}]
            set cuts {}
            if {$layer eq $pin_layer} {
                set centres {}
                foreach feed $feeds {
                    lassign $feed x feed_bottom feed_top
                    if {$x > $x_min && $x < $x_max && $feed_bottom <= $y_middle && $feed_top >= $y_middle} {
                        lappend centres $x
                    }
                }
                set centres [lsort -integer -unique $centres]
                foreach left [lrange $centres 0 end-1] right [lrange $centres 1 end] {
                    lappend cuts [expr {($left + $right) / 2}]
                }
            }
            set x $x_min
            foreach cut [concat $cuts $x_max] {
                odb::dbBox_create $pin $layer $x $y_min $cut $y_max
                set x $cut
                incr segments
            }
        }
        $pin setPlacementStatus FIRM
        puts "Supply pin shapes on $net_name: $segments"
    }

    write_abstract_lef $::env(LEF_OUTPUT)
}
