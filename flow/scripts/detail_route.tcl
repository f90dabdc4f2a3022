# ============================================================================
# detail_route.tcl  Detailed route on the global route's guides
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# ----------------------------------------------------------------------------
# M2 end-cap of the grid's V1 arrays
# ----------------------------------------------------------------------------
# The kit's via rule ends the M2 of the grid's V1 arrays 2 nm past the outer
# cuts, and the V2 pads above them 5 nm, which the kit's deck counts as no
# end-cap. A signal via or a scan flop's own V1 on the next M2 track then
# stands 27 to 29 nm from the outer cut, under the 30 nm of V1.S.3. With
# 6 nm the outer cuts have an end-cap, and those pairs come under V1.S.2 and
# V1.S.4, at 23 nm and 27 nm. The arrays are changed here and not in the grid
# script, because the placer reads the grid's M2 and a longer end there
# moved every cell.
set m2_end [ord::microns_to_dbu 0.006]
set arrays 0

foreach via [[ord::get_db_block] getVias] {
    if {![$via hasParams]} {
        continue
    }
    set params [$via getViaParams]
    if {[[$params getCutLayer] getName] ne "V1" || [$params getXTopEnclosure] >= $m2_end} {
        continue
    }
    $params setXTopEnclosure $m2_end
    $via setViaParams $params
    incr arrays
}
puts "Grid V1 arrays given an M2 end-cap: $arrays"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# The guides of the global route stage come with the database. Violations
# that the router leaves are listed in the report and counted below.
set violations [file join $::env(REPORT_DIR) 9_detail_route.drc.rpt]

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

write_db $::env(OUTPUT)
