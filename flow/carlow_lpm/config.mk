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
