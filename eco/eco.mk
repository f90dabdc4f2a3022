# ============================================================================
# eco.mk  Release 1.1 configuration decoder change, built as an ECO
# ============================================================================
# Release 1.0's RTL, model, benches and scripts stay as they are, so that the
# flow rebuilds its databases unchanged. The change is a set of patches in
# eco/, applied to a copy of the sources in the build folder.

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
ECO_DIR         := $(BUILD_DIR)/eco
ECO_SOURCE_DIR  := $(ECO_DIR)/source
ECO_PATCHES     := $(sort $(wildcard eco/*.patch))
ECO_COPIED      := rtl tb model
ECO_SOURCE_DONE := $(ECO_SOURCE_DIR)/patched

$(ECO_DIR)/stamps/source.md5: $(ECO_PATCHES) $(sort $(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*')) FORCE
	$(call stamp)

$(ECO_SOURCE_DONE): $(ECO_DIR)/stamps/source.md5
	rm -rf $(ECO_SOURCE_DIR)
	mkdir -p $(ECO_SOURCE_DIR)
	cp -r $(ECO_COPIED) $(ECO_SOURCE_DIR)/
	find $(ECO_SOURCE_DIR) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --forward --no-backup-if-mismatch -d $(ECO_SOURCE_DIR) < $$patch; \
	done
	touch $@

.PHONY: eco_sources

eco_sources: $(ECO_SOURCE_DONE)

# The patched RTL files of a variant that reads them come from the copy.
$(filter $(ECO_SOURCE_DIR)/%,$(RTL_FILES)): $(ECO_SOURCE_DONE) ;

# ----------------------------------------------------------------------------
# Functional change stage
# ----------------------------------------------------------------------------
# A variant with CHANGED_REGISTERS starts from the level's release database,
# which the level's own make builds. The changed registers' cones are taken
# from the variant's netlist, synthesized from the patched RTL, and patched
# into a copy of the routed database (flow/scripts/functional_change.tcl).
ifneq ($(CHANGED_REGISTERS),)
RELEASE_DATABASE := $(RELEASE_DIR)/final.odb
CHANGE_CONES     := $(RESULT_DIR)/change_cones.tcl
CHANGE_LEFS      := $(CELL_LEFS) $(MACRO_LEFS)

$(RELEASE_DATABASE): FORCE
	$(MAKE) --no-print-directory LEVEL=$(LEVEL) VARIANT= final

$(STAMP_DIR)/functional_change.md5: $(SCRIPTS_DIR)/functional_change.tcl $(SCRIPTS_DIR)/change_cone.py \
                                    $(SCRIPTS_DIR)/common.tcl $(SCRIPTS_DIR)/extraction.tcl $(SCRIPTS_DIR)/extract_def.tcl \
                                    $(SESSION_SCRIPTS) $(SDC_FILE) $(RELEASE_DATABASE) $(RELEASE_DIR)/final.spef $(RESULT_DIR)/1_synth.v FORCE
	$(call stamp,CHANGED_REGISTERS EXTRACTION HOLD_CELLS)

$(RESULT_DIR)/10_functional_change.odb: $(STAMP_DIR)/functional_change.md5
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	python3 $(SCRIPTS_DIR)/change_cone.py --netlist $(RESULT_DIR)/1_synth.v --lef $(CHANGE_LEFS) \
	  --registers $(CHANGED_REGISTERS) --output $(CHANGE_CONES) 2>&1 | tee $(LOG_DIR)/10_change_cones.log
	CHANGE_CONES=$(CHANGE_CONES) RELEASE_SPEF=$(RELEASE_DIR)/final.spef INPUT=$(RELEASE_DATABASE) OUTPUT=$@ \
	  $(PLACE_ROUTE) $(SCRIPTS_DIR)/functional_change.tcl 2>&1 | tee $(LOG_DIR)/10_functional_change.log

.PHONY: functional_change

functional_change: $(RESULT_DIR)/10_functional_change.odb
endif
