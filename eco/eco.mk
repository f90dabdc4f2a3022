# ============================================================================
# eco.mk  Release 1.1 configuration decoder change, built as an ECO
# ============================================================================
# Release 1.0's RTL, model, benches and scripts stay as they are, so that the
# flow rebuilds its databases unchanged. The change is a set of patches in
# eco/, applied to a copy of the sources in the build folder.

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# The case files are copied too, since the patched bench and model read
# them from the copy, each at its own path.
ECO_DIR         := $(BUILD_DIR)/eco
ECO_SOURCE_DIR  := $(ECO_DIR)/source
ECO_PATCHES     := $(sort $(wildcard eco/*.patch))
ECO_COPIED      := rtl tb model tests/cases
ECO_SOURCE_DONE := $(ECO_SOURCE_DIR)/patched

$(ECO_DIR)/stamps/source.md5: $(ECO_PATCHES) $(sort $(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*')) FORCE
	$(call stamp)

$(ECO_SOURCE_DONE): $(ECO_DIR)/stamps/source.md5
	rm -rf $(ECO_SOURCE_DIR)
	mkdir -p $(ECO_SOURCE_DIR)
	cp -r --parents $(ECO_COPIED) $(ECO_SOURCE_DIR)/
	find $(ECO_SOURCE_DIR) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --forward --no-backup-if-mismatch -d $(ECO_SOURCE_DIR) < $$patch; \
	done
	touch $@

.PHONY: eco_sources

eco_sources: $(ECO_SOURCE_DONE)
