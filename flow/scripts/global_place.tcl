# ============================================================================
# global_place.tcl  Timing-driven global placement
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

global_placement -timing_driven \
                 -routability_driven \
                 -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_design_area

write_db $::env(OUTPUT)
