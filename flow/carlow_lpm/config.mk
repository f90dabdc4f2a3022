# ============================================================================
# config.mk  Settings of the block top by flow stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# The partitions enter as their placed abstract and timing views, so their
# RTL is not read here.
DESIGN_TOP    = carlow_lpm
KIT_MACROS    = fakeram_256x128
PARTITIONS    = lpm_partition
RESET_INPUTS  = rst_n
TEST_CONTROLS = scan_en test_mode

RTL_FILES     = rtl/carlow_lpm.sv \
                rtl/lpm_spine_pipe.sv \
                rtl/lpm_config_decoder.sv \
                rtl/lpm_config_broadcast.sv \
                rtl/lpm_credit_return.sv \
                rtl/lpm_reset_distribution.sv \
                rtl/lpm_sync.sv

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
PLACE_DENSITY = 0.60

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Skew and insertion are the block's limits. The registers that meet a
# partition are held within the window of its registers (the plan, section
# 7.3). The request registers are clocked ahead of the rest by the lead, in
# ps at the balance, to spare hold cells on the request inputs.
CLOCK_SKEW_LIMIT      = 120
CLOCK_INSERTION_LIMIT = 646
CLOCK_WINDOW          = 30
CLOCK_REQUEST_LEAD    = 25

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The kit's hold cells, which the cell list bars with the other weak cells,
# are offered to hold repair alone.
HOLD_CELLS            = HB*xp67_ASAP7_75t_*
