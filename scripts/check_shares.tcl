# ============================================================================
# check_shares.tcl  Hold, SLVT and utilization shares of one DEF
# ============================================================================
# Runs in an OpenROAD session on one level's DEF. SHARES_FIGURES names the
# figures to judge (hold, slvt, utilization). Each prints one line with its
# target and PASS or FAIL, and any FAIL, missing input or script error ends
# the session with exit code 1.

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# Hold and SLVT shares are the requirements' (section 9). The utilization
# target and its tolerance are those of the floorplan check.
set hold_most              7.0
set slvt_most              28.0
set target_utilization     62.0
set utilization_tolerance  2.0

# ----------------------------------------------------------------------------
# Reporting
# ----------------------------------------------------------------------------
set misses 0

proc report_figure {name passed text} {
    global misses
    if {!$passed} {
        incr misses
    }
    puts [format "%-4s  %-12s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
}

proc stop {text} {
    puts "FAIL  inputs       $text"
    puts "SHARES CHECK FAILED"
    exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
foreach name {SHARES_DEF SHARES_FIGURES TECH_LEF CELL_LEFS} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        stop "$name is not set"
    }
}
set figures $::env(SHARES_FIGURES)
foreach figure $figures {
    if {$figure ni {hold slvt utilization}} {
        stop "unknown figure $figure"
    }
}

set macro_lefs [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : ""}]
set lefs       [concat $::env(TECH_LEF) $::env(CELL_LEFS) $macro_lefs]
foreach file [concat $lefs [list $::env(SHARES_DEF)]] {
    if {![file readable $file]} {
        stop "$file cannot be read"
    }
}

foreach lef $lefs {
    read_lef $lef
}
read_def $::env(SHARES_DEF)

set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    stop "$::env(SHARES_DEF) holds no placed design"
}

# ----------------------------------------------------------------------------
# Areas and counts
# ----------------------------------------------------------------------------
# Standard cells are the core cells without taps, fill and decap. Hold
# repair's cells are named hold_N by the flow after each hold repair, holdN
# where the router's setup repair inserts them on its own, and hold_keptN
# where the ECO pads a kept net.
# A DEF gives the core only as the extent of its rows, and the partition has
# no rows under the top's outer band, so the core spans the rows and the
# macros together, as the floorplan draws it.
set core [$block getCoreArea]
lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] core_x0 core_y0 core_x1 core_y1
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set core_x0 [expr {min($core_x0, [$box xMin])}]
        set core_y0 [expr {min($core_y0, [$box yMin])}]
        set core_x1 [expr {max($core_x1, [$box xMax])}]
        set core_y1 [expr {max($core_y1, [$box yMax])}]
    }
}
set core_area  [expr {double($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set used_area  0.0
set cell_area  0.0
set hold_area  0.0
set cells      0
set holds      0
set slvt_cells 0

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type   [$master getType]
    set area   [expr {double([$master getWidth]) * [$master getHeight]}]
    if {$type eq "CORE_SPACER"} {
        continue
    }
    set used_area [expr {$used_area + $area}]
    if {![string match CORE* $type] || $type eq "CORE_WELLTAP"} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt_cells
    }
    if {[regexp {^hold_?(kept)?\d+$} [$inst getName]]} {
        incr holds
        set hold_area [expr {$hold_area + $area}]
    }
}

if {$cells == 0 || $core_area <= 0} {
    stop "$::env(SHARES_DEF) holds no standard cells"
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
set dbu2 [expr {double([[ord::get_db_tech] getDbUnitsPerMicron]) ** 2}]
puts [format "      design       %s, [file tail $::env(SHARES_DEF)], %d standard cells, %.1f um2" \
          [$block getName] $cells [expr {$cell_area / $dbu2}]]

if {"hold" in $figures} {
    set share [expr {100.0 * $hold_area / $cell_area}]
    report_figure hold [expr {$share < $hold_most}] \
        [format "%.2f%% of the standard-cell area in %d hold cells, %.1f um2 (target under %.0f%%)" \
             $share $holds [expr {$hold_area / $dbu2}] $hold_most]
}

if {"slvt" in $figures} {
    set share [expr {100.0 * $slvt_cells / $cells}]
    report_figure slvt [expr {$share <= $slvt_most}] \
        [format "%.1f%% of the standard cells, %d of %d (target at most %.0f%%)" \
             $share $slvt_cells $cells $slvt_most]
}

if {"utilization" in $figures} {
    set share [expr {100.0 * $used_area / $core_area}]
    report_figure utilization [expr {abs($share - $target_utilization) <= $utilization_tolerance}] \
        [format "%.1f%% of the core, cells, taps and macros, %.0f of %.0f um2 (target %.0f%% +- %.0f)" \
             $share [expr {$used_area / $dbu2}] [expr {$core_area / $dbu2}] $target_utilization $utilization_tolerance]
}

if {$misses} {
    puts "SHARES CHECK FAILED, $misses figure(s)"
    exit 1
}
puts "SHARES CHECK PASSED"
exit 0
