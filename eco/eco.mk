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
	+$(call stamp)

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

# ----------------------------------------------------------------------------
# Bench of the patched copy
# ----------------------------------------------------------------------------
# The ECO's design description names the patched copy's RTL, bench, model
# and case files, and lists the runs of its bench. eco_sim runs each of
# them on the patched RTL by the rule of sim, so a run passes only if its
# last line is BENCH PASS.
ECO_DESIGN_JSON := designs/carlow_lpm_eco.json
ECO_CLOCK_GATE  := $(ECO_SOURCE_DIR)/$(CLOCK_GATE_MODEL)

.PHONY: eco_sim eco_function_bad eco_model eco_model_bad

eco_sim: $(ECO_SOURCE_DONE)
	$(MAKE) --no-print-directory LEVEL=carlow_lpm sim DESIGN_JSON=$(ECO_DESIGN_JSON) \
	  SIM_DIR=$(ECO_DIR)/sim CLOCK_GATE_MODEL=$(ECO_CLOCK_GATE)

# ----------------------------------------------------------------------------
# New checks on the release 1.0 RTL
# ----------------------------------------------------------------------------
# Each run that the ECO adds or changes runs on its own with release 1.0's
# RTL and the patched bench, and must fail with the failure line of every
# check that it holds. Release 1.0 answers a CFG_WRITE beat alone after
# BUSY with REJECTED, so each check fails at its first such beat. Check
# names are written with underscores for spaces.
ECO_BAD_DIR       := $(ECO_DIR)/function_bad
ECO_RETRY_CHECKS  := kept_low_half new_low_half rejected_consumes map_write_retry reset_clears

# Run name ($(1)), plusargs ($(2)), checks ($(3)): the run is listed in the
# ECO's design description, fails, and prints each check's line.
define eco_bad_run
	grep -qF '"$(2)"' $(ECO_DESIGN_JSON)
	$(call expect_failure,$(call simulate,$(ECO_BAD_DIR)/files.f,carlow_lpm_tb,$(2)),$(ECO_BAD_DIR)/$(1).log,ERROR .*: check )
	$(foreach check,$(3),grep -q ': check $(subst _, ,$(check)): ' $(ECO_BAD_DIR)/$(1).log \
	  || { echo "the run $(1) failed without the line of check $(subst _, ,$(check))"; exit 1; };)

endef

eco_function_bad: $(ECO_SOURCE_DONE)
	@mkdir -p $(ECO_BAD_DIR)
	python3 -c 'import json, sys; release = json.load(open(sys.argv[1])); eco = json.load(open(sys.argv[2])); \
	  print("\n".join(release["files"] + eco["bench"]["files"] + sys.argv[3:]))' \
	  designs/carlow_lpm.json $(ECO_DESIGN_JSON) $(ECO_CLOCK_GATE) > $(ECO_BAD_DIR)/files.f
	$(call eco_bad_run,retry_seed_1,+test=retry +seed=1,$(ECO_RETRY_CHECKS))
	$(call eco_bad_run,retry_seed_2,+test=retry +seed=2,$(ECO_RETRY_CHECKS))
	$(call eco_bad_run,workload,+test=workload,workload_retry)
	@echo "ECO FUNCTION CHECKS FAILED on release 1.0's RTL, as they must"

# ----------------------------------------------------------------------------
# Reference model of the patched copy
# ----------------------------------------------------------------------------
# The patched model's self-test on the copy's case files, then its two
# faulty cases: the corrupted main table, and the decoder that consumes the
# low half on BUSY as release 1.0 does.
eco_model: $(ECO_SOURCE_DONE)
	cd $(ECO_SOURCE_DIR) && python3 -m model check

eco_model_bad: $(ECO_SOURCE_DONE)
	@mkdir -p $(ECO_BAD_DIR)
	$(call expect_failure,(cd $(ECO_SOURCE_DIR) && python3 -m model check --inject-fault),$(ECO_BAD_DIR)/model_table.log,walk main .*FAIL)
	$(call expect_failure,(cd $(ECO_SOURCE_DIR) && python3 -m model check --inject-fault decoder),$(ECO_BAD_DIR)/model_decoder.log,decoder busy keeps low half .*FAIL)
