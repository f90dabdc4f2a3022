# ============================================================================
# handoff_timing.tcl  Endpoint slacks of one level's hand-off views
# ============================================================================
# One sta session for one mode and one corner. The level's hand-off netlist
# is linked with the corner's Liberty, which for the top holds the
# partition's hand-off view, and read with the hand-off SPEF and SDC of that
# mode and corner alone. Every endpoint's worst setup and hold path is
# written to a table, and the last line of the log is HANDOFF TIMING DONE.

set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set table  $::env(HANDOFF_SLACKS)

sta::set_thread_count $::env(HANDOFF_THREADS)

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set inputs [concat $::env(HANDOFF_LIBS) $::env(HANDOFF_NETLIST) $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC)]
set missing 0
foreach file $inputs {
    if {![file readable $file]} {
        puts "FAIL  inputs  $file is missing"
        incr missing
    }
}
if {$missing} {
    exit 1
}

# ----------------------------------------------------------------------------
# Design, constraints and parasitics
# ----------------------------------------------------------------------------
foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design  $::env(HANDOFF_TOP)

# The hand-off SDC names its register of reference, so it asks the timer for
# no arrival while it is read, and the wires may follow it.
read_sdc  $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)

# Sign-off times recovery, removal and inferred clock gating checks too.
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled      1

# Every driver with a load must carry extracted wires, or a SPEF of another
# netlist would read as fast wires. Adder outputs and unread inputs drive
# nothing and have no wire in the SPEF. A port's net carries its name, and
# a listed name that is neither pin nor net counts as unannotated.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    puts "FAIL  parasitics/$mode/$corner  the annotation report could not be read"
    exit 1
}
set unannotated 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net in {"" NULL}} {
            continue
        }
    } else {
        set net [get_nets -quiet $name]
        if {$net eq ""} {
            incr unannotated
            continue
        }
    }
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads]} {
        incr unannotated
    }
}
set verdict [expr {$unannotated + $partial == 0 ? "PASS" : "FAIL"}]
puts [format "%s  parasitics/%s/%s  %d unannotated and %d partially annotated drivers with loads" \
          $verdict $mode $corner $unannotated $partial]

# ----------------------------------------------------------------------------
# Endpoint slacks
# ----------------------------------------------------------------------------
# One row an endpoint and side: side, endpoint, startpoint, whether each of
# them is a port, and the slack in ps.
set output [open $table w]
foreach port [get_ports *] {
    puts $output [join [list port [get_full_name $port] [get_property $port direction]] \t]
}

set ends 0
foreach side {max min} {
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
        set end_pin   [get_property $path_end endpoint]
        set start_pin [get_property $path_end startpoint]
        set slack     [expr {[$path_end slack] * 1e12}]
        puts $output [join [list slack $side [get_full_name $end_pin] [get_full_name $start_pin] \
                                [$start_pin is_top_level_port] [$end_pin is_top_level_port] \
                                [format %.4f $slack]] \t]
        incr ends
    }
}
puts $output end
close $output
puts "Endpoint slacks of $mode at $corner: $ends rows in $table"

puts "HANDOFF TIMING DONE $mode $corner"
