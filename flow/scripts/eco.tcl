# ============================================================================
# eco.tcl  Timing repair on the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/common.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------
# The repair reads the same extracted wires as the final stage, so it aims
# at the misses that the routed layout has, not those of the estimate.
# The timer takes the extracted wires only once they are read back.
set extracted [file join $::env(REPORT_DIR) 9_1_eco.spef]

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $extracted
read_spef  $extracted
report_corner_slacks

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Cells that the repair adds or resizes are placed and routed again in an
# incremental session. Every other wire stays as routed.
global_route -start_incremental

# The routed partition holds about 25% SLVT cells against the cap of 28%,
# so the ECO resizes within LVT and RVT.
set_dont_use {*_ASAP7_75t_SL}

repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)

with_test_controls_free {
    hold_repair -hold_margin $::env(HOLD_MARGIN)
}

repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)

# The repairs behind the clock tree swap about a third of the cells to SLVT.
# Cells off the critical paths go back to LVT and RVT, to bring the share
# under the cap of 28%.
repair_timing -recover_power 100 -setup_margin $::env(ECO_SETUP_MARGIN)

detailed_placement
check_placement
global_route -end_incremental

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
set violations [file join $::env(REPORT_DIR) 9_1_eco.drc.rpt]

proc route_changes {violations} {
    detailed_route -output_drc $violations \
                   -verbose    1

    set count 0
    if {[file exists $violations]} {
        set text [open $violations]
        foreach line [split [read $text] \n] {
            if {[string match "violation type:*" [string trim $line]]} {
                incr count
            }
        }
        close $text
    }
    puts "Router violations $count"
}

proc slew_misses {} {
    set count 0
    with_test_controls_free {
        with_output_to_variable text {report_check_types -max_slew -violators}
    }
    foreach line [split $text \n] {
        if {[string match "*VIOLATED*" $line]} {
            incr count
        }
    }
    return $count
}

route_changes $violations

# ----------------------------------------------------------------------------
# Slew on the routed wires
# ----------------------------------------------------------------------------
# A few nets that the repair left came out over the 320 ps slew limit once
# routed, at five to seven pins in some runs and none in others. They are
# repaired on the extracted wires, with a margin for the nets that are
# routed again, and the changed nets are routed once more. As before the
# repair, the timer sees each new extraction only once it is written and
# read back.
set repaired [file join $::env(REPORT_DIR) 9_1_eco_repaired.spef]

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules \
                   -allow_connection_faults
write_spef $repaired
read_spef  $repaired

set misses [slew_misses]
puts "Slew misses on the routed wires $misses"
if {$misses > 0} {
    global_route -start_incremental
    with_test_controls_free {
        repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
    }
    detailed_placement
    check_placement
    global_route -end_incremental
    route_changes $violations

    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules \
                       -allow_connection_faults
    write_spef $repaired
    read_spef  $repaired
}

# ----------------------------------------------------------------------------
# Timing after the repair
# ----------------------------------------------------------------------------
report_corner_slacks
puts "Slew misses on the routed wires [slew_misses]"
report_cell_usage

write_db $::env(OUTPUT)
