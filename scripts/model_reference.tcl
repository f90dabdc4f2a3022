# ============================================================================
# model_reference.tcl  Partition's mean clock arrival at one corner
# ============================================================================
# Opens the routed partition as its timing view was written, at one corner,
# and prints the mean clock arrival at its registers from the clock port.
# The port budgets count from this arrival, the timing view from the port.

foreach library $::env(CORNER_LIBS) {
    read_liberty $library
}
read_db $::env(INPUT)

set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
read_spef $::env(PARASITICS)

# ----------------------------------------------------------------------------
# Mean arrival
# ----------------------------------------------------------------------------
# Each register counts midway between its early and late arrival, as the
# budgets' reference in the partition's constraints does.
set mean [mean_clock_arrival clk]
if {![string is double -strict $mean] || $mean <= 0.0} {
    puts "FAIL  no clock arrival at the partition's registers"
    exit 1
}
puts [format "MEAN ARRIVAL %s %.3f" $::env(CORNER) $mean]
