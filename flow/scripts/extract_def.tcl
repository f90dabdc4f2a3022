# ============================================================================
# extract_def.tcl  Routed wires of a DEF extracted by OpenROAD
# ============================================================================

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# ----------------------------------------------------------------------------
# Via resistance
# ----------------------------------------------------------------------------
# The kit's technology LEF gives its cut layers no resistance. The platform's
# wire file gives one for each via layer, in kilohms, which the extraction
# takes in ohms from the cut layer itself.
set technology [ord::get_db_tech]
set wire_file  [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $wire_file] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
        [$technology findLayer $via] setResistance [expr {1000.0 * $kilohms}]
    }
}
close $wire_file

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
