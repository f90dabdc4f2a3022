# ============================================================================
# write_sdc.tcl  Constraints of one mode and corner on the final wires
# ============================================================================
# Runs in OpenROAD on the final DEF, as sign-off times it, so that the port
# budgets' register of reference is chosen by the same timer. In the layout
# tool the choice fell on another register of the partition, 0.2 ps away.

# One corner a session, as sign-off times each corner. With both corners
# loaded, each port budget took the register nearest the mean arrival at
# both at once, which at the top lay 3.6 ps from sign-off's choice at SS and
# 3.9 ps from it at FF.
foreach library $::env(CORNER_LIBS) {
    read_liberty $library
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(INPUT)

# The mode's constraints are read on the parasitics that the views hand
# over, which are sign-off's. The written copy holds the chosen register by
# name, so it needs neither the helper that the sources call nor the
# extracted wires.
read_spef $::env(PARASITICS)
set ::clock_tree_built 1
read_sdc  $::env(MODE_SDC)
write_sdc $::env(OUTPUT)
