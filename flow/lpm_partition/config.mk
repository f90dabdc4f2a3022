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

# ----------------------------------------------------------------------------
# ECO and final stage
# ----------------------------------------------------------------------------
# The constraints are read again once the wires are extracted, so that the
# port budgets count from the registers' mean arrival on those wires, as in
# sign-off. The ECO takes SLVT cells to LVT on the routed wires wherever the
# setup slack through them stays above 20 ps, four times its own margin,
# which leaves room for the few ps that sign-off and flat timing read worse.
BUDGETS_ON_WIRES    = 1
SLVT_RECOVERY_SLACK = 20
