# ============================================================================
# check_model_budgets.tcl  Partition timing view against its port budgets
# ============================================================================
# Reads the routed top at one corner with the partition's timing view of
# that corner, takes the view's arcs at every pin of every partition copy,
# with the slews and loads of that placement, and fails where an arc leaves
# less than the port budget of the partition's constraints. Without the
# partition's arrivals it prints the transitions at the copies' clock pins,
# from which those arrivals are taken, and stops.

foreach library $::env(CORNER_LIBS) {
    read_liberty $library
}
read_db $::env(INPUT)

# ----------------------------------------------------------------------------
# Budgets
# ----------------------------------------------------------------------------
set budget_file [open $::env(BUDGET_SDC)]
set budget_text [read $budget_file]
close $budget_file

set figures {
    period            {create_clock\s.*-period\s+([0-9.]+)}
    setup_uncertainty {set_clock_uncertainty\s+-setup\s+([0-9.]+)}
    hold_uncertainty  {set_clock_uncertainty\s+-hold\s+([0-9.]+)}
    spine_input_max   {\nset spine_input_max\s+(-?[0-9.]+)}
    spine_input_min   {\nset spine_input_min\s+(-?[0-9.]+)}
    response_max      {\nset response_max\s+(-?[0-9.]+)}
    return_max        {\nset return_max\s+(-?[0-9.]+)}
    spine_output_min  {\nset spine_output_min\s+(-?[0-9.]+)}
}
set budgets {}
dict for {name pattern} $figures {
    if {![regexp $pattern $budget_text -> value]} {
        puts "FAIL  no value of $name in $::env(BUDGET_SDC)"
        exit 1
    }
    dict set budgets $name $value
}
foreach {name value} [split $::env(BUDGET_OVERRIDE) " ="] {
    if {$name ne ""} {
        dict set budgets $name $value
    }
}
dict with budgets {}

set corner $::env(CORNER)

# ----------------------------------------------------------------------------
# Timing session
# ----------------------------------------------------------------------------
# The arcs are read without derates or uncertainty, from the clock's arrival
# at each copy's clock pin. The partition's view carries its own derates.
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [get_clocks clk]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
read_spef $::env(PARASITICS)

# ----------------------------------------------------------------------------
# Clock pins
# ----------------------------------------------------------------------------
# Transitions in ps at each copy's clock pin, late and early
set copy_cells [get_cells -quiet -filter "ref_name == lpm_partition"]
if {![llength $copy_cells]} {
    puts "FAIL  no partition copy in the design"
    exit 1
}
foreach inst $copy_cells {
    set pin   [get_pins [get_full_name $inst]/clk]
    set slews [lmap property {slew_max_rise slew_min_rise slew_max_fall slew_min_fall} {get_property $pin $property}]
    foreach slew $slews {
        if {![string is double -strict $slew] || $slew <= 0.0 || $slew > 1e6} {
            puts "FAIL  [get_full_name $inst] has no clock transition at its clock pin"
            exit 1
        }
    }
    puts [format "CLOCK PIN %s %s rise %.3f %.3f fall %.3f %.3f" $corner [get_full_name $inst] {*}$slews]
}

if {$::env(MODEL_REFERENCE) eq ""} {
    exit 0
}

# ----------------------------------------------------------------------------
# Partition's arrivals
# ----------------------------------------------------------------------------
# The budgets of each copy count from the partition's mean arrival with the
# transitions at that copy's clock pin. The arrival with an ideal edge is
# given for comparison.
if {![file readable $::env(MODEL_REFERENCE)]} {
    puts "FAIL  no arrival file $::env(MODEL_REFERENCE)"
    exit 1
}
set reference_file [open $::env(MODEL_REFERENCE)]
set reference_text [read $reference_file]
close $reference_file

if {![regexp -line "^MEAN ARRIVAL $corner (\\S+)$" $reference_text -> ideal_mean] || ![string is double -strict $ideal_mean]} {
    puts "FAIL  no mean clock arrival of the partition at $corner in $::env(MODEL_REFERENCE)"
    exit 1
}
set arrivals {}
foreach {line copy arrival} [regexp -all -inline -line "^COPY ARRIVAL $corner (\\S+) (\\S+) " $reference_text] {
    dict set arrivals $copy $arrival
}
foreach inst $copy_cells {
    set copy [get_full_name $inst]
    if {![dict exists $arrivals $copy] || ![string is double -strict [dict get $arrivals $copy]]} {
        puts "FAIL  no mean clock arrival of the partition for $copy at $corner in $::env(MODEL_REFERENCE)"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Arcs
# ----------------------------------------------------------------------------
# An input's setup and hold arcs are read from the checks that end at it,
# for a rising and a falling input. An output's arc is its arrival after the
# clock's arrival at the copy's clock pin, late with late and early with early.
proc timed {args} {
    foreach value $args {
        if {![string is double -strict $value] || abs($value) > 1e6} {
            return 0
        }
    }
    return 1
}

proc check_arc {pin delay edge} {
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    with_output_to_variable text {report_checks -path_delay $delay -${edge}_to $pin -digits 3}
    set pattern [format {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+library %s time$} $check]
    if {[regexp -line $pattern $text -> value]} {
        return [expr {$check eq "setup" ? -$value : $value}]
    }
    if {[string match "*No paths found*" $text] || [string trim $text] eq ""} {
        return ""
    }
    puts "FAIL  unread $check report at [get_full_name $pin]"
    puts $text
    exit 1
}

set groups {
    inputs   {req[*] rst_n cfg_valid cfg_table[*] cfg_address[*] cfg_data[*]}
    response {rsp[*]}
    return   {cfg_done}
}

# Request bits 59 to 40 and response bits 73 to 64 carry nothing (the
# specification, sections 4 and 9.1), so the view has no arc on them.
set unused {}
for {set bit 40} {$bit <= 59} {incr bit} {
    lappend unused "req\[$bit\]"
}
for {set bit 64} {$bit <= 73} {incr bit} {
    lappend unused "rsp\[$bit\]"
}

# Margins by check, each as {margin pin copy}.
set margins {}
set untimed {}
set copies  {}

foreach inst $copy_cells {
    set copy  [get_full_name $inst]
    set mean  [dict get $arrivals $copy]
    set late_clock  [get_property [get_pins $copy/clk] arrival_max_rise]
    set early_clock [get_property [get_pins $copy/clk] arrival_min_rise]
    if {![timed $late_clock $early_clock]} {
        puts "FAIL  $copy has no clock arrival at its clock pin"
        exit 1
    }
    lappend copies $copy

    dict for {group patterns} $groups {
        foreach pattern $patterns {
            foreach pin [get_pins -quiet $copy/$pattern] {
                set name [get_name $pin]
                if {$name in $unused} {
                    continue
                }
                if {$group eq "inputs"} {
                    set setup_arc {}
                    set hold_arc  {}
                    foreach edge {rise fall} {
                        set setup [check_arc $pin max $edge]
                        set hold  [check_arc $pin min $edge]
                        if {[timed $setup $hold]} {
                            lappend setup_arc $setup
                            lappend hold_arc  $hold
                        }
                    }
                    if {![llength $setup_arc]} {
                        dict lappend untimed $group "$copy/$name"
                        continue
                    }
                    set setup_arc [tcl::mathfunc::max {*}$setup_arc]
                    set hold_arc  [tcl::mathfunc::max {*}$hold_arc]
                    dict lappend margins "inputs setup" \
                        [list [expr {$period - $setup_uncertainty - $spine_input_max - $mean - $setup_arc}] $name $copy]
                    dict lappend margins "inputs hold" \
                        [list [expr {$mean + $spine_input_min - $hold_uncertainty - $hold_arc}] $name $copy]
                } else {
                    set late  [list [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
                    set early [list [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]]
                    if {![timed {*}$late {*}$early]} {
                        dict lappend untimed $group "$copy/$name"
                        continue
                    }
                    set output_max [expr {$group eq "response" ? $response_max : $return_max}]
                    set late_arc   [expr {[tcl::mathfunc::max {*}$late] - $late_clock}]
                    set early_arc  [expr {[tcl::mathfunc::min {*}$early] - $early_clock}]
                    dict lappend margins "$group setup" \
                        [list [expr {$mean + $period - $setup_uncertainty - $output_max - $late_arc}] $name $copy]
                    dict lappend margins "$group hold" \
                        [list [expr {$early_arc - ($mean - $spine_output_min + $hold_uncertainty)}] $name $copy]
                }
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------
set failed 0
dict for {group pins} $untimed {
    puts [format "FAIL  %s %-8s %d pins without an arc, first %s" $corner $group [llength $pins] [lindex $pins 0]]
    set failed 1
}

set copy_means [lsort -real [dict values $arrivals]]
puts [format "Mean clock arrival of the partition at %s: %.1f to %.1f ps with the top's clock transitions, %.1f ps with an ideal edge" \
          $corner [lindex $copy_means 0] [lindex $copy_means end] $ideal_mean]
foreach check {"inputs setup" "inputs hold" "response setup" "response hold" "return setup" "return hold"} {
    if {![dict exists $margins $check]} {
        puts "FAIL  $corner no pin found for $check"
        exit 1
    }
    foreach copy $copies {
        set found [lsearch -all -inline -exact -index 2 [dict get $margins $check] $copy]
        if {![llength $found]} {
            puts "FAIL  $corner $copy has no pin for $check"
            set failed 1
            continue
        }
        lassign [lindex [lsort -real -index 0 $found] 0] worst pin
        set verdict [expr {$worst >= 0.0 ? "PASS" : "FAIL"}]
        if {$verdict eq "FAIL"} {
            set failed 1
        }
        puts [format "%-5s %s %-24s %-14s least margin %6.1f ps at %-16s over %d pins" \
                  $verdict $corner $copy $check $worst $pin [llength $found]]
    }
}

if {$failed} {
    puts "MODEL BUDGET CHECK FAILED at $corner"
    exit 1
}
puts "MODEL BUDGET CHECK PASSED at $corner"
