# ============================================================================
# release_1_1.mk  Settings of the top's release 1.1 variant
# ============================================================================
# Release 1.1 is release 1.0's routed top with one functional change, the
# configuration decoder's data flag (eco/eco.mk). Synthesis reads the patched
# copy of the RTL, and the functional change stage takes release 1.0's final
# database in place of the flow's stages up to the repair.

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
RTL_FILES         := $(patsubst rtl/%,$(BUILD_DIR)/eco/source/rtl/%,$(RTL_FILES))

# ----------------------------------------------------------------------------
# Functional change
# ----------------------------------------------------------------------------
# The registers whose next state the change alters, by their RTL names.
RELEASE_DIR       := $(BUILD_DIR)/$(LEVEL)
CHANGED_REGISTERS := u_config_decoder.data_flag_q

# ----------------------------------------------------------------------------
# Final stage
# ----------------------------------------------------------------------------
FINAL_INPUT       := $(RESULT_DIR)/10_functional_change.odb

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# The change keeps every scan flop and its chain order.
SCAN_CHAINS       := $(RELEASE_DIR)/scan_chains.tsv

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
# The parasitics of the views are those of the ECO's sign-off run.
HANDOFF_SIGNOFF_DIR := $(BUILD_DIR)/signoff/carlow_lpm_eco
