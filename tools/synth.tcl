# ============================================================================
# synth.tcl  Synthesis of one level with gatesyn
# ============================================================================

# ----------------------------------------------------------------------------
# Settings from make
# ----------------------------------------------------------------------------
set top          $::env(DESIGN_TOP)
set netlist      $::env(SYNTH_NETLIST)
set report_dir   $::env(REPORT_DIR)
set stage_dir    $::env(SYNTH_STAGES)

set_thread_count $::env(NUM_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The first library sets the units, so LVT comes first (ps, fF) and the macro
# views last, the SRAM's being in ns and pF. A level above a hardened
# partition reads the partition's own timing view among the macro views.
foreach library $::env(SYNTH_LIBS) {
    read_liberty $library
}
foreach library $::env(MACRO_LIBS) {
    read_liberty $library
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

# LVT is the main flavour and SLVT serves the late cones; RVT is left to the
# layout's repair, which may take it on paths with slack. Scan flops come in
# by the swap after the floorplan.
set_dont_use [concat $::env(DONT_USE) {*_ASAP7_75t_R SDF*}]

set_tie_cells -low  {TIELOx1_ASAP7_75t_L L} \
              -high {TIEHIx1_ASAP7_75t_L H}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
# Registers pair by name with the RTL, and constant or equal ones stay, so
# that the register check at sign-off and the scan chains see every register
# of the source. Each holds the value of the source, never its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set_reset_inputs $::env(RESET_INPUTS)

read_rtl -top $top $::env(RTL_FILES)
link_design $top

# Clock gates instantiated in the RTL stay as written.
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

read_sdc -read_dir $::env(SIGNOFF_DIR) $::env(SDC_FILE)

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------
synthesize -stages $stage_dir

report_results                      > $report_dir/1_synth_results.rpt
report_cell_usage                   > $report_dir/1_synth_cells.rpt
report_estimate -path_count 4       > $report_dir/1_synth_estimate.rpt
report_checks -path_count 20        > $report_dir/1_synth_checks.rpt
write_register_record               $report_dir/1_synth_registers.tsv
write_netlist -flat                 $netlist
