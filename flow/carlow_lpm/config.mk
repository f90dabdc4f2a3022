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
# ps at the balance, to spare hold cells on the request inputs. The routed
# tree puts single request registers up to 13 ps further ahead than their
# group's mean, which a lead of 25 ps took past the 36 ps port skew.
CLOCK_SKEW_LIMIT      = 120
CLOCK_INSERTION_LIMIT = 646
CLOCK_WINDOW          = 30
CLOCK_REQUEST_LEAD    = 15

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The kit's hold cells, which the cell list bars with the other weak cells,
# are offered to hold repair alone.
HOLD_CELLS            = HB*xp67_ASAP7_75t_*

# ----------------------------------------------------------------------------
# ECO and final stage
# ----------------------------------------------------------------------------
# The routed wires are extracted as sign-off extracts them, since the own
# extractor read the spine's long M6 wires light and the flow passed paths
# that sign-off failed. The ECO takes out the hold cells that the routed
# layout no longer needs, most of them on the request inputs.
EXTRACTION            = openrcx
TRIM_HOLD_CELLS       = 1

# The constraints are read again on the extracted wires, so that the ECO
# repairs against the same reference register as the final stage and
# sign-off. Read on the routed database before extraction, the ECO took
# another register than the final stage, and the response outputs, whose
# setup decides the top's slack, lost 10 ps between the two.
BUDGETS_ON_WIRES      = 1
