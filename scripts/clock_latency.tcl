# ============================================================================
# clock_latency.tcl  Clock report with each sink's insertion and group
# ============================================================================
# Sourced by the flat timing session in place of the clock report, which it
# runs first. Every sink of that report is then written to clock_sinks.tsv
# with its owner, its group and its early and late insertion in ps.
#
# A partition's SRAM clock pins are grouped by band, node banks 0 to 7 in
# the outer band and 8 to 11 in the pin-side band (the plan, section 5). A
# register of the top joins the group of the feed buffer that its leaf tree
# hangs from, the feed of the north strip, of the south strip or of the
# spine of one column, so the groups are those that the top's tree balances.

source [file join [file dirname [info script]] clock_report.tcl]

set sinks_file [file join $reports clock_sinks.tsv]
file delete $sinks_file
if {![info exists arrivals] || ![dict size $arrivals]} {
    puts "FAIL  latency/$mode/$corner  the clock report gave no arrivals"
    return
}

# ----------------------------------------------------------------------------
# Feeds of the top's tree
# ----------------------------------------------------------------------------
# The clock net is followed from the sink toward the port, through one
# buffer a step, until a feed buffer drives it.
set feed_pattern {^clock_(north|south|spine)_(\d+)$}
set feed_of      {}

proc feed_group {pin} {
    global feed_pattern feed_of
    set net [get_nets -quiet -of_objects [get_pins $pin]]
    for {set step 0} {$step < 64 && $net ne ""} {incr step} {
        set name [get_full_name $net]
        if {[dict exists $feed_of $name]} {
            return [dict get $feed_of $name]
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            return ""
        }
        set cell [get_cells -of_objects $driver]
        if {[regexp $feed_pattern [get_full_name $cell] -> region column]} {
            set group [expr {$region eq "spine" ? "spine column $column" : "$region strip"}]
            dict set feed_of $name $group
            return $group
        }
        set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [get_nets -quiet -of_objects $inputs]
    }
    return ""
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
set table     [open $sinks_file w]
set ungrouped 0
puts $table [join {owner group early late pin} \t]
dict for {key entries} $arrivals {
    lassign $key owner kind
    if {$owner eq "block" || $kind eq "all"} {
        continue
    }
    foreach entry $entries {
        lassign $entry early middle late name
        set group $kind
        if {$kind eq "node banks"} {
            if {![regexp {g_bank\[(\d+)\]} $name -> bank]} {
                set group ""
            } elseif {$bank < 8} {
                set group "outer node banks"
            } else {
                set group "pin-side node banks"
            }
        } elseif {$owner eq "top"} {
            set group [feed_group $name]
        }
        if {$group eq ""} {
            incr ungrouped
            puts "FAIL  latency/$mode/$corner  $name has no group"
            continue
        }
        puts $table [join [list $owner $group [format %.3f $early] [format %.3f $late] $name] \t]
    }
}
close $table

set verdict [expr {$ungrouped == 0 ? "PASS" : "FAIL"}]
puts "$verdict  latency/$mode/$corner  sinks written to $sinks_file, $ungrouped without a group"
