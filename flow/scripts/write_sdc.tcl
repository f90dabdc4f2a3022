# ============================================================================
# write_sdc.tcl  Constraints of one mode written on the final wires
# ============================================================================

# Both corners are loaded, as in every layout session, so that each port
# budget counts from the register nearest the mean arrival at either corner.
define_corners slow fast
foreach library $::env(SLOW_LIBS) {
    read_liberty -corner slow $library
}
foreach library $::env(FAST_LIBS) {
    read_liberty -corner fast $library
}
read_db $::env(INPUT)

# The mode's constraints are read on the extracted wires, as sign-off reads
# them. The written copy holds the chosen register by name, so it needs
# neither the helper that the sources call nor the extracted wires.
read_spef [file rootname $::env(INPUT)].spef
set ::clock_tree_built 1
read_sdc  $::env(MODE_SDC)
write_sdc $::env(OUTPUT)
