# ============================================================================
# clock_report.tcl  Insertion and skew by partition instance and SRAM group
# ============================================================================
# Sourced by the flat timing session, which has linked the design, read its
# parasitics and set $partitions, $mode, $corner and $reports.
#
# Insertion is taken from the clock port, so the driving cell that the
# constraints put on the port is left out. A sink's minimum is its early
# arrival and its maximum its late arrival under the 5% derates. Skew is the
# spread of the sinks' arrivals taken midway between early and late, as the
# flow's clock report takes it, so that the derates do not count twice.

set insertion_limit      $::env(CLOCK_INSERTION_LIMIT)
set partition_skew_limit $::env(PARTITION_SKEW_LIMIT)
set block_skew_limit     $::env(BLOCK_SKEW_LIMIT)

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
# Every edge-triggered register's clock pin and every SRAM clock pin. Clock
# gates are no sinks.
with_output_to_variable text [list report_arrival -digits 3 [get_ports $::env(FLAT_CLOCK_PORT)]]
if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> port_early port_late]} {
    puts "FAIL  clocks/$mode/$corner  no clock arrives at the port $::env(FLAT_CLOCK_PORT)"
    return
}

# The SRAM's view models it as a register, so it is taken out of the flops.
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne $::env(FLAT_SRAM)} {
        dict lappend sinks flops $pin
    }
}
foreach cell [get_cells -hierarchical -filter "ref_name == $::env(FLAT_SRAM)"] {
    set group [expr {[regexp {result} [get_full_name $cell]] ? "result macros" : "node banks"}]
    dict lappend sinks $group [get_pins -of_objects $cell -filter "name == $::env(FLAT_SRAM_CLOCK_PIN)"]
}
if {![dict exists $sinks flops]} {
    puts "FAIL  clocks/$mode/$corner  no register clock pin found"
    return
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# Each sink is filed under its partition instance, or under the top.
set arrivals {}
set unclocked 0
dict for {kind pins} $sinks {
    foreach pin $pins {
        set name  [get_full_name $pin]
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            incr unclocked
            continue
        }
        set owner top
        set slash [string first / $name]
        if {$slash > 0 && [string range $name 0 [expr {$slash - 1}]] in $partitions} {
            set owner [string range $name 0 [expr {$slash - 1}]]
        }
        set early [expr {$early - $port_early}]
        set late  [expr {$late  - $port_late}]
        set entry [list $early [expr {($early + $late) / 2}] $late $name]
        dict lappend arrivals [list $owner $kind] $entry
        dict lappend arrivals [list $owner all]   $entry
        dict lappend arrivals [list block $kind]  $entry
        dict lappend arrivals [list block all]    $entry
    }
}

# Figures of one group: sinks, earliest early, mean midway, latest late,
# midway spread, and the sinks at both ends.
proc group_figures {entries} {
    set by_middle [lsort -real -index 1 $entries]
    set earliest  [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 0}]]
    set latest    [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 2}]]
    set middles   [lmap entry $entries {lindex $entry 1}]
    set mean      [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
    set skew      [expr {[lindex $by_middle end 1] - [lindex $by_middle 0 1]}]
    return [list [llength $entries] $earliest $mean $latest $skew \
                 [lindex $by_middle 0 3] [lindex $by_middle end 3]]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set owners [concat $partitions top block]
set table  [open $reports/clock_report.rpt w]
puts $table "Insertion from the clock port $::env(FLAT_CLOCK_PORT) in ps, $mode mode, $corner corner."
puts $table "Min is the earliest early arrival, max the latest late arrival, skew the spread midway."
puts $table [format "%-24s %-14s %6s %8s %8s %8s %8s" Owner Group Sinks Min Mean Max Skew]
set figures {}
foreach owner $owners {
    foreach kind {all flops "node banks" "result macros"} {
        if {![dict exists $arrivals [list $owner $kind]]} {
            continue
        }
        set group [group_figures [dict get $arrivals [list $owner $kind]]]
        dict set figures [list $owner $kind] $group
        lassign $group count earliest mean latest skew
        puts $table [format "%-24s %-14s %6d %8.1f %8.1f %8.1f %8.1f" $owner $kind $count $earliest $mean $latest $skew]
    }
}
close $table

set text [open $reports/clock_report.rpt]
puts [read $text]
close $text

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# Every group is held to the insertion limit. A group inside a partition
# instance is held to the partition's skew limit, and the top's registers
# and the whole block to the block's.
set verdict [expr {$unclocked == 0 ? "PASS" : "FAIL"}]
puts [format "%s  clocks/%s/%s  %d sinks clocked, %d without a clock arrival" \
          $verdict $mode $corner [lindex [dict get $figures {block all}] 0] $unclocked]

dict for {key group} $figures {
    lassign $key owner kind
    lassign $group count earliest mean latest skew first last
    set skew_limit [expr {$owner in $partitions ? $partition_skew_limit : $block_skew_limit}]
    set verdict    [expr {$latest <= $insertion_limit && $skew <= $skew_limit ? "PASS" : "FAIL"}]
    puts [format "%s  clock/%s/%s/%s/%s  insertion %.1f to %.1f ps (limit %s), skew %.1f ps (limit %s) over %d sinks, %s to %s" \
              $verdict $mode $corner $owner [string map {" " _} $kind] $earliest $latest $insertion_limit \
              $skew $skew_limit $count $first $last]
}

# The SRAM clock pins' lead on the flops' mean, a limit of the partition's
# own tree, is given as a figure.
foreach owner $partitions {
    set flop_mean [lindex [dict get $figures [list $owner flops]] 2]
    set sram_first {}
    foreach kind {"node banks" "result macros"} {
        if {[dict exists $arrivals [list $owner $kind]]} {
            lappend sram_first [tcl::mathfunc::min {*}[lmap entry [dict get $arrivals [list $owner $kind]] {lindex $entry 1}]]
        }
    }
    if {[llength $sram_first]} {
        puts [format "Earliest SRAM of %s %.1f ps ahead of the flops' mean at %s" \
                  $owner [expr {$flop_mean - [tcl::mathfunc::min {*}$sram_first]}] $corner]
    }
}
