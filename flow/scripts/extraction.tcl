# ============================================================================
# extraction.tcl  Extraction of the routed wires for the timer
# ============================================================================

# The routed wires are extracted into a SPEF, which the timer then reads
# back, since it takes no extraction before that. With EXTRACTION = openrcx
# the wires are extracted by OpenROAD from a DEF of the database, with the
# platform's via resistances, as sign-off extracts them. The place and route
# tool's own extractor read up to 45% less capacitance than that on the
# top's long M6 wires in the spine. Further arguments go to the own
# extractor alone.
proc extract_wires {spef args} {
    if {$::env(EXTRACTION) eq "openrcx"} {
        set def [file rootname $spef]_wires.def
        write_def $def
        file delete $spef
        set ::env(EXTRACT_DEF)  $def
        set ::env(EXTRACT_SPEF) $spef
        exec {*}$::env(RC_EXTRACTOR) $::env(SCRIPTS_DIR)/extract_def.tcl >@ stdout 2>@ stderr
        file delete $def
        if {![file exists $spef]} {
            error "the extraction of $def wrote no $spef"
        }
    } else {
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules {*}$args
        write_spef $spef
    }
    read_spef $spef

    # The port budgets count from the register whose clock arrival lies
    # nearest the mean, and the constraints choose it when they are read.
    # Read before the wires, they took a partition register that arrives
    # 16 ps before the mean at FF once extracted, which moved every port
    # budget by as much. Where BUDGETS_ON_WIRES is set, the constraints are
    # read again on the extracted wires, as sign-off reads them.
    if {$::env(BUDGETS_ON_WIRES)} {
        read_sdc $::env(SDC_FILE)
    }
}
