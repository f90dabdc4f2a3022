# ============================================================================
# config.mk  Settings of the lookup partition by flow stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
DESIGN_TOP    = lpm_partition
KIT_MACROS    = fakeram_256x128
PARTITIONS    =
RESET_INPUTS  = rst_n
TEST_CONTROLS = scan_en test_mode

RTL_FILES     = rtl/lpm_pkg.sv \
                rtl/lpm_partition.sv \
                rtl/lpm_stage.sv \
                rtl/lpm_node_bank.sv \
                rtl/lpm_config_queue.sv \
                rtl/lpm_result_stage.sv \
                rtl/lpm_sram_256x128.sv \
                rtl/lpm_clock_gate.sv

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# A lower target spreads the logic band's cells round the central column,
# where the wiring of the stages, the banks and the ports meets.
PLACE_DENSITY = 0.50
