# ============================================================================
# detail_route.tcl  Detailed route on the global route's guides
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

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
