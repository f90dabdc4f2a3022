# ============================================================================
# clock_tree.tcl  Clock trunk, spine H-tree and balanced column taps
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/common.tcl

set block [ord::get_db_block]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The copies are found by master and their pipes by the last number in their
# names, as in the floorplan. Column c holds pipes 2c and 2c+1, and its tap
# stands in the spine between their clock pins.
proc microns {value} {
    return [ord::dbu_to_microns $value]
}

set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lpm_partition" && [regexp {(\d+)\D*$} [$inst getName] -> pipe]} {
        dict set partitions $pipe $inst
    }
}
set columns [expr {([dict size $partitions] + 1) / 2}]

set column_x {}
dict for {pipe inst} $partitions {
    lassign [[$inst findITerm clk] getAvgXY] found x y
    dict set column_x [expr {$pipe / 2}] [microns $x]
}

set die         [$block getDieArea]
set north_row   [[dict get $partitions 0] getBBox]
set south_row   [[dict get $partitions 1] getBBox]
set spine_y     [expr {([microns [$north_row yMin]] + [microns [$south_row yMax]]) / 2}]
set north_y     [expr {([microns [$north_row yMax]] + [microns [$die yMax]]) / 2}]
set south_y     [expr {([microns [$die yMin]] + [microns [$south_row yMin]]) / 2}]

set port_box    [[$block findBTerm clk] getBBox]
set port_x      [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y      [microns [$port_box yMin]]

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
# Every register joins the nearest column by x and the nearest of the north
# strip, the spine and the south strip by y. Both partition clock pins of a
# column form a group of their own.
set clock_net [[$block findBTerm clk] getNet]
set sinks     {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    set x [microns $x]
    set y [microns $y]
    set column 0
    for {set c 1} {$c < $columns} {incr c} {
        if {abs($x - [dict get $column_x $c]) < abs($x - [dict get $column_x $column])} {
            set column $c
        }
    }
    if {[[$inst getMaster] isBlock]} {
        set region partitions
    } elseif {abs($y - $north_y) < abs($y - $spine_y)} {
        set region north
    } elseif {abs($y - $south_y) < abs($y - $spine_y)} {
        set region south
    } else {
        set region spine
    }
    dict lappend sinks [list $column $region] $iterm
}

dict for {group iterms} $sinks {
    puts [format "Clock sinks of column %d, %-10s %5d" {*}$group [llength $iterms]]
}

# ----------------------------------------------------------------------------
# Clock cells
# ----------------------------------------------------------------------------
# The trunk, the H-tree and the taps are SLVT, as is the partition's own
# tree, so that the spine's delay tracks the partition's over the corners.
set trunk_cell      BUFx16f_ASAP7_75t_SL
set tap_cell        BUFx16f_ASAP7_75t_SL
set feed_cell       BUFx12f_ASAP7_75t_SL
set partition_cell  BUFx24_ASAP7_75t_SL
set delay_cell      BUFx2_ASAP7_75t_SL

set clock_cells  {}
set clock_nets   [list $clock_net]

# Places a buffer on the input net and returns its output net, which takes
# the given loads. Its cell and net are kept from repair. The net's name
# differs from the cell's, since a parasitics reader takes a node of a net
# that shares its name with a cell for a pin of that cell and drops the net.
proc clock_buffer {name cell input x y {loads {}}} {
    global block clock_cells clock_nets
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set net  [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    lappend clock_cells $inst
    lappend clock_nets  $net
    return $net
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# From the port at the north middle down the central channel to the middle
# of the spine, with a repeater halfway.
set trunk   [clock_buffer clock_trunk_port    $trunk_cell $clock_net $port_x [expr {$port_y - 3.0}]]
set trunk   [clock_buffer clock_trunk_channel $trunk_cell $trunk     $port_x [expr {($port_y + $spine_y) / 2}]]
set root    [clock_buffer clock_root          $trunk_cell $trunk     $port_x $spine_y]

# ----------------------------------------------------------------------------
# Spine H-tree
# ----------------------------------------------------------------------------
# The root drives one branch to the middle of each half of the spine, with a
# repeater halfway, and each branch drives the taps of its two columns. Every
# tap is so reached over the same length of wire through the same cells.
set taps {}
foreach half {west east} first [list 0 [expr {$columns / 2}]] last [list [expr {$columns / 2 - 1}] [expr {$columns - 1}]] {
    set half_x   [expr {([dict get $column_x $first] + [dict get $column_x $last]) / 2}]
    set branch   [clock_buffer clock_branch_${half}_repeater $trunk_cell $root [expr {($port_x + $half_x) / 2}] $spine_y]
    set branch   [clock_buffer clock_branch_${half}          $trunk_cell $branch $half_x $spine_y]
    for {set column $first} {$column <= $last} {incr column} {
        dict set taps $column [clock_buffer clock_tap_$column $tap_cell $branch [dict get $column_x $column] $spine_y]
    }
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# Each tap drives a feed for each of its column's two partition clock pins,
# one for the spine's leaf tree and two drivers that cross the partitions on
# M7 to a feed at the middle of each strip. The leaf trees are built below
# the feeds. Each partition pin has a feed of its own because a placed
# partition's clock pin drives every register inside it, 474 fF, which
# would slow the whole tap.
set leaf_nets  {}
set heads      {}
set feed_step  2.0

dict for {column tap} $taps {
    set x [dict get $column_x $column]

    foreach region {partitions spine north south} offset {-1 1 2 3} {
        if {![dict exists $sinks [list $column $region]]} {
            continue
        }
        set loads  [dict get $sinks [list $column $region]]
        set feed_x [expr {$x + $offset * $feed_step}]
        set head   {}
        if {$region eq "partitions"} {
            foreach iterm $loads {
                lassign [$iterm getAvgXY] found pin_x pin_y
                set feed_y [expr {([microns $pin_y] + $spine_y) / 2}]
                regexp {(\d+)\D*$} [[$iterm getInst] getName] -> pipe
                clock_buffer clock_partition_$pipe $partition_cell $tap $feed_x $feed_y [list $iterm]
                lappend head [[lindex $clock_cells end] findITerm A]
            }
        } elseif {$region eq "spine"} {
            lappend leaf_nets [clock_buffer clock_${region}_$column $feed_cell $tap $feed_x $spine_y $loads]
            lappend head [[lindex $clock_cells end] findITerm A]
        } else {
            set strip_y [expr {$region eq "north" ? $north_y : $south_y}]
            set crossing [clock_buffer clock_${region}_crossing_$column $tap_cell $tap $feed_x $spine_y]
            lappend head [[lindex $clock_cells end] findITerm A]
            lappend leaf_nets [clock_buffer clock_${region}_$column $feed_cell $crossing $x $strip_y $loads]
        }
        dict set heads [list $column $region] $head
    }
}

global_connect
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Leaf trees
# ----------------------------------------------------------------------------
# The tree builder works below the feeds alone, and the trunk, the H-tree
# and the taps stay as placed. A leaf spans 15 um at most, as in the
# partition.
set clock_buffers {}
foreach size {2 3 4 4f 5 6f 8 10 12 12f 16f 24} {
    lappend clock_buffers BUFx${size}_ASAP7_75t_SL
}

clock_tree_synthesis -clk_nets                     [lmap net $leaf_nets {$net getName}] \
                     -buf_list                     $clock_buffers \
                     -max_skew                     $::env(CLOCK_MAX_SKEW) \
                     -sink_clustering_max_diameter 15
report_cts

# The balance is struck on routed wires. On placement estimates it read the
# leaf trees 25 to 35 ps later than the global route and the extraction did,
# since their long wires go to M6 and M7, and the routed block lost its
# balance by that much.
global_route
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------
# Every group is brought to the latest one by delay cells between its tap and
# its head: the partition clock pins, the spine feed or a strip's crossing
# driver. A partition's registers count at its pin plus the middle of its
# internal delay, as its timing view gives it, so that the spine registers
# meet the partition's on the same edge and hold across the boundary needs
# no buffers. A cell is added while it brings the worse of the two corners
# nearer to the latest group.
set corners {slow fast}

proc sample {items count} {
    set step [expr {max(1, [llength $items] / $count)}]
    set picked {}
    for {set i 0} {$i < [llength $items]} {incr i $step} {
        lappend picked [lindex $items $i]
    }
    return $picked
}

proc iterm_pin {iterm} {
    return [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name == [[$iterm getMTerm] getName]"]
}

proc group_mean {group corner} {
    global sinks
    lassign $group column region
    set iterms [dict get $sinks $group]
    set inside 0.0
    if {$region eq "partitions"} {
        set inside [tcl::mathop::+ 0.0 {*}[internal_latency lpm_partition $corner]]
        set inside [expr {$inside / 2}]
    }
    set times [lmap iterm [sample $iterms 32] {clock_arrival [iterm_pin $iterm] $corner}]
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times] + $inside}]
}

proc insert_delay {group} {
    global heads delay_cell clock_cells
    set pins [dict get $heads $group]
    lassign [[[lindex $pins 0] getInst] getLocation] x y
    set name [format "clock_delay_%d_%s_%d" {*}$group [llength $clock_cells]]
    clock_buffer $name $delay_cell [[lindex $pins 0] getNet] [microns $x] [microns $y] $pins
    dict set heads $group [list [[lindex $clock_cells end] findITerm A]]
}

# Takes the group's last delay cell out again.
proc remove_delay {group} {
    global heads clock_cells clock_nets
    set inst   [lindex $clock_cells end]
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set pins   {}
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend pins $iterm
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    foreach iterm $pins {
        $iterm connect $input
    }
    set clock_cells [lrange $clock_cells 0 end-1]
    set clock_nets  [lrange $clock_nets 0 end-1]
    dict set heads $group $pins
}

# The request registers in the north strip are clocked ahead of the rest.
# Their input paths are timed from the early arrival at the register nearest
# the mean, without pessimism removal, to their own late arrival, and the
# lead takes back part of the 5% derates on both, which hold cells would
# otherwise make up on every request bit. The lead stays inside the port
# skew that sign-off allows, 5% of the period from the mean.
proc group_lead {group} {
    return [expr {[lindex $group 1] eq "north" ? $::env(CLOCK_REQUEST_LEAD) : 0.0}]
}

proc group_errors {group} {
    global corners targets
    return [lmap corner $corners {expr {[dict get $targets $corner] - [group_lead $group] - [group_mean $group $corner]}}]
}

proc worst_error {errors} {
    return [tcl::mathfunc::max {*}[lmap error $errors {expr {abs($error)}}]]
}

set targets {}
foreach corner $corners {
    dict set targets $corner [tcl::mathfunc::max {*}[lmap group [dict keys $sinks] {expr {[group_mean $group $corner] + [group_lead $group]}}]]
}

set most_delay_cells  40
set added             {}
dict for {group iterms} $sinks {
    dict set added $group 0
    set errors [group_errors $group]
    while {[dict get $added $group] < $most_delay_cells && [tcl::mathfunc::max {*}$errors] > 0} {
        global_route -start_incremental
        insert_delay $group
        global_route -end_incremental
        estimate_parasitics -global_routing
        set next [group_errors $group]
        if {[worst_error $next] >= [worst_error $errors]} {
            global_route -start_incremental
            remove_delay $group
            global_route -end_incremental
            estimate_parasitics -global_routing
            break
        }
        set errors $next
        dict incr added $group
    }
    puts [format "Clock group column %d %-10s %3d delay cells, off the latest by %s ps" {*}$group [dict get $added $group] \
              [join [lmap error $errors {format "%.1f" $error}] " / "]]
}

# The strips' paths run through long M7 crossings, whose delay scales less
# over the corners than the cells of the partitions' trees, so a strip that
# is balanced by SLVT cells stays early at the slow corner and late at the
# fast one. A delay cell of a higher threshold adds more at the slow corner
# than at the fast one. The request registers' delay cells are taken to LVT
# or RVT, one step at a time, while the step brings the worse corner nearer,
# since their lead takes the port skew near its limit. The response
# registers' outputs have no setup to spare at the slow corner, and every
# other group's registers are timed against the partitions on both corners,
# so their cells stay SLVT.
set delay_flavours {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}

dict for {group count} $added {
    if {[lindex $group 1] ne "north"} {
        continue
    }
    set errors [group_errors $group]
    set cells  [lsearch -all -inline -glob [lmap inst $clock_cells {$inst getName}] [format "clock_delay_%d_%s_*" {*}$group]]
    set swaps  0
    foreach name $cells {
        set inst     [$block findInst $name]
        set original [[$inst getMaster] getName]
        set best     {}
        foreach flavour $delay_flavours {
            $inst swapMaster [[ord::get_db] findMaster $flavour]
            set next [group_errors $group]
            if {[worst_error $next] < [worst_error [expr {$best eq {} ? $errors : [lindex $best 1]}]]} {
                set best [list $flavour $next]
            }
        }
        if {$best eq {}} {
            $inst swapMaster [[ord::get_db] findMaster $original]
            break
        }
        $inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]
        set errors [lindex $best 1]
        incr swaps
    }
    puts [format "Clock group column %d %-10s %3d delay cells slower, off the latest by %s ps" {*}$group $swaps \
              [join [lmap error $errors {format "%.1f" $error}] " / "]]
}

foreach inst $clock_cells {
    $inst setDoNotTouch 1
}
foreach net $clock_nets {
    $net setDoNotTouch 1
}

global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Propagated budgets
# ----------------------------------------------------------------------------
# The port budgets count from the register nearest the mean clock arrival,
# which the constraints find once the tree is balanced.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
global_route
estimate_parasitics -global_routing

report_clock_latency -digits 1

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Repair runs on the routed wires too, so that the hold cells go where the
# global route stage finds them needed.
global_route -start_incremental

repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# Hold is repaired at both corners, the scan paths of the shift mode too.
with_test_controls_free {
    hold_repair -hold_margin $::env(HOLD_MARGIN)
}

repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set report [file join $::env(REPORT_DIR) 7_clock_tree]

report_checks -path_delay max -corner slow -group_path_count 20 \
              -fields {slew capacitance input_pin fanout} -digits 1     > $report.setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 \
              -fields {slew capacitance input_pin fanout} -digits 1     > $report.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.rpt

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_cell_usage

set misses [check_clock_tree [report_clock_tree $report.clock.rpt]]

# Insertion at the latest register, inside the partitions too, and each
# column's registers against the mean of its partitions' registers. The
# request registers lead on purpose and meet no partition, so the window
# holds the spine and the south strip alone.
set columns_report [open $report.columns.rpt w]
puts $columns_report [format "%-6s %-6s %-10s %8s %8s %8s" Column Corner Group Earliest Mean Latest]
puts $columns_report "Clock arrival in ps against the mean of the column's partition registers."
foreach corner $corners {
    set latest 0.0
    foreach group [lsort -index 0 -integer [dict keys $sinks]] {
        lassign $group column region
        lassign [internal_latency lpm_partition $corner] inside_early inside_late
        set pins      [lmap iterm [dict get $sinks [list $column partitions]] {iterm_pin $iterm}]
        set reference [expr {[tcl::mathop::+ {*}[lmap pin $pins {clock_arrival $pin $corner}]] / [llength $pins] + ($inside_early + $inside_late) / 2}]
        set offsets   [lsort -real [lmap iterm [dict get $sinks $group] {expr {[clock_arrival [iterm_pin $iterm] $corner] - $reference}}]]
        if {$region eq "partitions"} {
            set offsets [list [expr {[lindex $offsets 0] + $inside_early}] [expr {[lindex $offsets end] + $inside_late}]]
        }
        set mean   [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
        set latest [expr {max($latest, $reference + [lindex $offsets end])}]
        puts $columns_report [format "%-6d %-6s %-10s %8.1f %8.1f %8.1f" $column $corner $region [lindex $offsets 0] $mean [lindex $offsets end]]
        if {$region in {spine south} && max(-[lindex $offsets 0], [lindex $offsets end]) > $::env(CLOCK_WINDOW)} {
            lappend misses [format "column %d %s %.1f to %.1f ps off its partitions at %s" $column $region [lindex $offsets 0] [lindex $offsets end] $corner]
        }
    }
    puts $columns_report [format "Insertion at %s to the latest register %.1f ps (limit %s)" $corner $latest $::env(CLOCK_INSERTION_LIMIT)]
    if {$latest > $::env(CLOCK_INSERTION_LIMIT)} {
        lappend misses [format "insertion %.1f ps at %s" $latest $corner]
    }
}
close $columns_report

set text [open $report.columns.rpt]
puts [read $text]
close $text

if {[llength $misses]} {
    error "clock tree misses its limits: [join $misses {, }]"
}

write_db $::env(OUTPUT)
