# ============================================================================
# flat_timing.tcl  Flat timing of the top across its partitions
# ============================================================================
# One sta session for one mode and one corner. The top's netlist is linked
# with each partition's netlist, and every partition instance gets its own
# copy of the partition's parasitics. Results are written as PASS and FAIL
# lines, and the last line is FLAT TIMING DONE.

set mode    $::env(FLAT_MODE)
set corner  $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
file mkdir $reports

sta::set_thread_count $::env(FLAT_THREADS)

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# Partition parasitics are given as MODULE=FILE.
set partition_spefs {}
foreach entry $::env(FLAT_PARTITION_SPEFS) {
    lassign [split $entry =] module spef
    dict set partition_spefs $module $spef
}

set inputs [concat $::env(FLAT_LIBS) $::env(FLAT_NETLISTS) $::env(FLAT_TOP_SPEF) \
                   [dict values $partition_spefs] $::env(FLAT_SDC)]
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
# Design
# ----------------------------------------------------------------------------
foreach library $::env(FLAT_LIBS) {
    read_liberty $library
}
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
read_spef $::env(FLAT_TOP_SPEF)

set partitions {}
foreach cell [get_cells *] {
    set module [get_property $cell ref_name]
    if {[dict exists $partition_spefs $module]} {
        set instance [get_full_name $cell]
        read_spef -path $instance [dict get $partition_spefs $module]
        lappend partitions $instance
    }
}
if {![llength $partitions]} {
    puts "FAIL  inputs  no instance of [dict keys $partition_spefs] in $::env(FLAT_TOP)"
    exit 1
}
puts "Partition instances [llength $partitions]: [join $partitions {, }]"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The constraints follow the parasitics, so that the port budgets' register
# of reference is chosen on extracted wires, as sign-off chooses it. Every
# port load is set ahead of that choice, which is the first timing update.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

# Every driver with a load must carry extracted wires, or a missing or
# misplaced SPEF would read as fast wires. Adder outputs that drive nothing
# have no wire in the SPEF and are not counted.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set annotation_file [open $reports/annotation.rpt w]
puts $annotation_file $annotation
close $annotation_file
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    puts "FAIL  parasitics  the annotation report could not be read"
    exit 1
}
set unannotated 0
set unloaded    0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    set loads 0
    foreach net [get_nets -quiet -of_objects $pin] {
        incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {$loads} {
        incr unannotated
    } else {
        incr unloaded
    }
}
set verdict [expr {$unannotated + $partial == 0 && $unannotated + $unloaded == $listed ? "PASS" : "FAIL"}]
puts [format "%s  parasitics/%s/%s  %d unannotated and %d partially annotated drivers with loads, %d drivers without a load" \
          $verdict $mode $corner $unannotated $partial $unloaded]

# ----------------------------------------------------------------------------
# Path groups
# ----------------------------------------------------------------------------
# Endpoints inside each partition instance form a group of their own, so
# that the worst slack is read a group at a time. The rest stay in the
# top's groups.
foreach instance $partitions {
    set pattern [string map {[ \\[ ] \\]} $instance]/*
    group_path -name $instance -to [get_cells $pattern]
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
# Worst slack of each path group, in ps.
proc group_slacks {side} {
    with_output_to_variable text [list report_checks -path_delay $side -format slack_only -digits 3]
    set slacks {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+(-?[0-9.]+)\s*$} $line -> group slack]} {
            dict set slacks $group $slack
        }
    }
    return $slacks
}

# Worst slack of the paths that cross a partition pin, clock pins aside.
# These are the paths that the top alone times on the partition's views.
set crossing_pins {}
foreach cell [get_cells $partitions] {
    foreach pin [get_pins -of_objects $cell] {
        if {![sta::is_clock $pin]} {
            lappend crossing_pins $pin
        }
    }
}

proc crossing_slack {side} {
    global crossing_pins
    with_output_to_variable text [list report_checks -path_delay $side -through $crossing_pins \
                                       -format end -group_path_count 1 -digits 3]
    set slacks {}
    foreach line [split $text \n] {
        if {[regexp {\s(-?[0-9.]+)\s*(\(\w+\))?\s*$} $line -> slack]} {
            lappend slacks $slack
        }
    }
    if {![llength $slacks]} {
        return "none"
    }
    return [format "%.1f ps" [tcl::mathfunc::min {*}$slacks]]
}

# Setup is judged at SS and hold at both corners.
set checks [expr {$corner eq "SS" ? {setup hold} : {hold}}]
set side_of {setup max hold min}

foreach check $checks {
    set side [dict get $side_of $check]
    report_checks -path_delay $side -group_path_count 20 \
                  -fields {slew capacitance input_pin fanout} -digits 1 > $reports/$check.rpt
    report_checks -path_delay $side -format end -slack_max 0 \
                  -group_path_count 100000 -endpoint_path_count 1 -digits 1 > $reports/${check}_violators.rpt

    set slacks [group_slacks $side]
    if {![dict size $slacks]} {
        puts "FAIL  $check/$mode/$corner  no slack could be read from the report"
        continue
    }
    set groups [open $reports/${check}_groups.rpt w]
    dict for {group slack} $slacks {
        puts $groups [format "%-28s %9.1f" $group $slack]
    }
    close $groups

    set worst       [tcl::mathfunc::min {*}[dict values $slacks]]
    set violations  [sta::endpoint_violation_count $side]
    set top_worst   {}
    set block_worst {}
    dict for {group slack} $slacks {
        if {$group in $partitions} {
            lappend block_worst $slack
        } else {
            lappend top_worst $slack
        }
    }
    set verdict [expr {$worst >= 0 && $violations == 0 ? "PASS" : "FAIL"}]
    puts [format "%s  %s/%s/%s  worst %.1f ps on %d violating endpoints; inside the partitions %.1f ps, top %.1f ps, across partition pins %s" \
              $verdict $check $mode $corner $worst $violations \
              [tcl::mathfunc::min {*}$block_worst] [tcl::mathfunc::min {*}$top_worst] [crossing_slack $side]]
}

# ----------------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------------
if {$::env(FLAT_CLOCKS)} {
    source $::env(FLAT_CLOCK_SCRIPT)
}

puts "FLAT TIMING DONE $mode $corner"
