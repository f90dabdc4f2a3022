# ============================================================================
# model_reference.tcl  Partition's mean clock arrival at one corner
# ============================================================================
# Opens the routed partition as its timing view was written, at one corner,
# and prints the mean clock arrival at its registers from the clock port.
# The port budgets count from this arrival, the timing view from the port.
# Given the top's transitions at each copy's clock pin, it prints each
# copy's mean arrival with them too.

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

# ----------------------------------------------------------------------------
# Mean arrival with the top's clock transitions
# ----------------------------------------------------------------------------
# In the top each copy's clock pin sees the transition of the top's tree,
# not the ideal edge above, and the view's arcs take it in. The mean is
# therefore taken again with each copy's transitions at the clock port. The
# top's ECO reads the line of the ideal edge.
if {[info exists ::env(CLOCK_PINS)] && $::env(CLOCK_PINS) ne ""} {
    if {![file readable $::env(CLOCK_PINS)]} {
        puts "FAIL  no clock pin file $::env(CLOCK_PINS)"
        exit 1
    }
    set pins_file [open $::env(CLOCK_PINS)]
    set pins_text [read $pins_file]
    close $pins_file

    set pattern {^CLOCK PIN (\S+) (\S+) rise (\S+) (\S+) fall (\S+) (\S+)$}
    set copies  0
    foreach line [split $pins_text \n] {
        if {![regexp $pattern $line -> corner copy rise_max rise_min fall_max fall_min] || $corner ne $::env(CORNER)} {
            continue
        }
        set_input_transition -rise -max $rise_max [get_ports clk]
        set_input_transition -rise -min $rise_min [get_ports clk]
        set_input_transition -fall -max $fall_max [get_ports clk]
        set_input_transition -fall -min $fall_min [get_ports clk]

        set copy_mean [mean_clock_arrival clk]
        if {![string is double -strict $copy_mean] || $copy_mean <= 0.0} {
            puts "FAIL  no clock arrival at the partition's registers for $copy"
            exit 1
        }
        puts [format "COPY ARRIVAL %s %s %.3f with %.1f ps rising at clk" $::env(CORNER) $copy $copy_mean $rise_max]
        incr copies
    }
    if {!$copies} {
        puts "FAIL  no clock pin of $::env(CORNER) in $::env(CLOCK_PINS)"
        exit 1
    }
}
