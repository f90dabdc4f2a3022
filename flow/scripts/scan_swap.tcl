# ============================================================================
# scan_swap.tcl  Swap of every plain flop for its scan twin
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan twins
# ----------------------------------------------------------------------------
# Both cells store the complement of the data and drive it on QN, so the swap
# keeps every register's function and polarity. The flavour suffix carries
# over.
set scan_twin {
    DFFHQNx1  SDFHx1
    DFFHQNx2  SDFHx2
    DFFHQNx3  SDFHx3
}

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# Until the chains are stitched, both SE and SI of every scan flop sit on the
# scan_en port. Each flop then takes D whenever scan_en is low, and both pins
# are constant under the case analysis of either mode. Stitching moves SI to
# the chain.
set scan_enable [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
set swapped {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF[^_]+)_ASAP7_75t_(\w+)$} $master -> plain flavour]} {
        continue
    }
    if {![dict exists $scan_twin $plain]} {
        error "flop $master of [$inst getName] has no scan twin"
    }

    set name      [$inst getName]
    set data      [[$inst findITerm D] getNet]
    set clock     [[$inst findITerm CLK] getNet]
    set output    [[$inst findITerm QN] getNet]
    set twin      [[ord::get_db] findMaster [dict get $scan_twin $plain]_ASAP7_75t_$flavour]

    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]

    [$scan_flop findITerm D]   connect $data
    [$scan_flop findITerm CLK] connect $clock
    [$scan_flop findITerm QN]  connect $output
    [$scan_flop findITerm SE]  connect $scan_enable
    [$scan_flop findITerm SI]  connect $scan_enable

    dict incr swapped "$master -> [$twin getName]"
}

global_connect

dict for {pair count} $swapped {
    puts [format "Scan swap %-44s %6d" $pair $count]
}
puts [format "Scan swap %-44s %6d" total [tcl::mathop::+ 0 {*}[dict values $swapped]]]

write_db $::env(OUTPUT)
