# ============================================================================
# load.tcl  Libraries, design and constraints of a layout session
# ============================================================================

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
define_corners slow fast
foreach library $::env(SLOW_LIBS) {
    read_liberty -corner slow $library
}
foreach library $::env(FAST_LIBS) {
    read_liberty -corner fast $library
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# The first stage links the netlist; every later one opens the database of
# the stage before.
if {[file extension $::env(INPUT)] eq ".odb"} {
    read_db $::env(INPUT)
} else {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    read_verilog $::env(INPUT)
    link_design $::env(DESIGN_TOP)
}

# ----------------------------------------------------------------------------
# Constraints and wire models
# ----------------------------------------------------------------------------
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices clock wires at 51 ohm/um. The clock routes on M4 to
# M6, so its wires are estimated as M5, which has 19.
set_wire_rc -clock -layer M5
foreach level_session [glob -nocomplain flow/$::env(LEVEL)/session.tcl] { source $level_session }

set_dont_use $::env(DONT_USE)
