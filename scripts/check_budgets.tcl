# ============================================================================
# check_budgets.tcl  Partition port budgets in every placement of the top
# ============================================================================
# Reads the partition's budgets from its constraints, measures the top's
# share at every pin of every partition copy on the placed top with ideal
# clocks, and fails where a share exceeds its budget less the clock window.

source $::env(SCRIPTS_DIR)/load.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Budgets
# ----------------------------------------------------------------------------
set budget_file [open $::env(BUDGET_SDC)]
set budget_text [read $budget_file]
close $budget_file

set budgets {}
foreach name {spine_input_max spine_input_min response_max return_max} {
    if {![regexp "\nset $name\\s+(-?\[0-9.\]+)" $budget_text -> value]} {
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

# The top's registers of a column are clocked within this window of the
# partitions' mean arrival (the implementation plan, section 7.3).
set window      30.0
set period      720.0
set uncertainty 20.0

# ----------------------------------------------------------------------------
# Shares
# ----------------------------------------------------------------------------
# An input's share is its latest arrival at the pin. An output's share is
# what the top takes after the pin, its capture setup included.
proc worst {values} {
    return [tcl::mathfunc::max {*}$values]
}

# A pin on no timed path reads infinite or empty, and is left out.
proc timed {args} {
    foreach value $args {
        if {![string is double -strict $value] || abs($value) > 1e6} {
            return 0
        }
    }
    return 1
}

set groups {
    inputs   {req[*] rst_n cfg_valid cfg_table[*] cfg_address[*] cfg_data[*]}
    response {rsp[*]}
    return   {cfg_done}
}
# Request bits 59 to 40 and response bits 73 to 64 carry nothing (the
# specification, sections 4 and 9.1), so they lie on no timed path.
set unused {}
for {set bit 40} {$bit <= 59} {incr bit} {
    lappend unused "req\[$bit\]"
}
for {set bit 64} {$bit <= 73} {incr bit} {
    lappend unused "rsp\[$bit\]"
}

set shares   {}
set earliest {}
set untimed  {}
set copies  0

foreach inst [get_cells -filter "ref_name == lpm_partition"] {
    incr copies
    set name [get_full_name $inst]
    dict for {group patterns} $groups {
        foreach pattern $patterns {
            foreach pin [get_pins -quiet $name/$pattern] {
                set rise [get_property $pin arrival_max_rise]
                set fall [get_property $pin arrival_max_fall]
                set slack [get_property $pin slack_max]
                if {![timed $rise $fall $slack]} {
                    if {[lsearch -exact $unused [get_name $pin]] < 0} {
                        dict lappend untimed $group [get_full_name $pin]
                    }
                    continue
                }
                if {$group eq "inputs"} {
                    set share [worst [list $rise $fall]]
                    dict lappend earliest $group [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
                } else {
                    set share [expr {$period - $uncertainty - $slack - [worst [list $rise $fall]]}]
                }
                dict lappend shares $group $share
            }
        }
    }
}

if {$copies == 0} {
    puts "FAIL  no partition copy in the design"
    exit 1
}

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------
set failed 0
dict for {group pins} $untimed {
    puts [format "FAIL  %-8s %d pins on no timed path, first %s" $group [llength $pins] [lindex $pins 0]]
    set failed 1
}
foreach {group key} {inputs spine_input_max response response_max return return_max} {
    if {![dict exists $shares $group]} {
        puts "FAIL  no $group pin found on the partition copies"
        exit 1
    }
    set values [dict get $shares $group]
    set limit  [expr {[dict get $budgets $key] - $window}]
    set top    [worst $values]
    set verdict [expr {$top <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        set failed 1
    }
    puts [format "%-5s %-8s maximum share %6.1f ps over %d pins of %d copies, budget %s ps leaves %.1f ps" \
              $verdict $group $top [llength $values] $copies [dict get $budgets $key] $limit]
}

set low   [tcl::mathfunc::min {*}[dict get $earliest inputs]]
set limit [expr {[dict get $budgets spine_input_min] + $window}]
set verdict [expr {$low >= $limit ? "PASS" : "FAIL"}]
if {$verdict eq "FAIL"} {
    set failed 1
}
puts [format "%-5s %-8s earliest arrival %6.1f ps, budget %s ps asks at least %.1f ps" \
          $verdict inputs $low [dict get $budgets spine_input_min] $limit]

if {$failed} {
    puts "BUDGET CHECK FAILED"
    exit 1
}
puts "BUDGET CHECK PASSED"
