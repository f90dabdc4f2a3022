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

    write_abstract_lef $::env(LEF_OUTPUT)
}
