# ============================================================================
# ci.mk  Test command of the repository: make ci
# ============================================================================
# Runs from a clean checkout. Every step fails the run on its own failure, and
# a sign-off run passes here only with the verdict PASS, OPEN or PARTIAL.

SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 8
CI_DIR       := $(BUILD_DIR)/signoff
LEVELS       := lpm_partition carlow_lpm

ci-tools:
	@$(check_tools)

.PHONY: ci ci-tools ci-lock ci-model ci-function ci-flow ci-route ci-route-bad ci-equivalence ci-early ci-floorplan ci-floorplan-bad ci-bumps ci-bumps-bad ci-checks-bad

ci: ci-tools ci-lock ci-model ci-function ci-flow ci-route ci-route-bad ci-equivalence ci-early ci-floorplan ci-floorplan-bad ci-bumps ci-bumps-bad ci-checks-bad
	@echo "CI PASSED"

# ----------------------------------------------------------------------------
# Locked limits and reference model
# ----------------------------------------------------------------------------
ci-lock:
	$(SIGNOFF) lock

ci-model:
	python3 -m model check

# ----------------------------------------------------------------------------
# Function at each level: design rules, bench, mutants, coverage
# ----------------------------------------------------------------------------
ci-function:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench,mutants,coverage \
	    --out $(CI_DIR)/ci_$${level}_function -j $(SIGNOFF_JOBS); \
	done

# ----------------------------------------------------------------------------
# Flow at full size, both levels
# ----------------------------------------------------------------------------
# The top's make builds the partition through routing, its ECO, the final
# stage and its views first. The top then runs through its own routing, ECO
# and final stage.
ci-flow:
	$(MAKE) LEVEL=carlow_lpm final
	$(MAKE) LEVEL=carlow_lpm def
	$(MAKE) LEVEL=lpm_partition def

# Router violations and negative slack of each routed level fail here
# unless signoff/pending lists them. The bad case must fail.
ROUTE_BAD_CASE := tests/cases/check_flow_result

ci-route: ci-flow
	for level in $(LEVELS); do \
	  python3 scripts/check_flow_result.py $$level $(BUILD_DIR)/$$level/logs signoff/pending || exit 1; \
	done

ci-route-bad:
	if python3 scripts/check_flow_result.py lpm_partition $(ROUTE_BAD_CASE) $(ROUTE_BAD_CASE)/pending; then \
	  echo "the route check passed a bad route"; exit 1; \
	fi

# The last netlist of each level's flow against the RTL.
ci-equivalence: ci-flow
	$(MAKE) LEVEL=lpm_partition equivalence
	$(MAKE) LEVEL=carlow_lpm equivalence

# ----------------------------------------------------------------------------
# Constraints and taps on each level's placed DEF
# ----------------------------------------------------------------------------
ci-early: ci-flow
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --early $(BUILD_DIR)/$$level/6_detail_place.def \
	    --out $(CI_DIR)/ci_$${level}_early -j $(SIGNOFF_JOBS); \
	done

# ----------------------------------------------------------------------------
# Floorplan targets
# ----------------------------------------------------------------------------
ci-floorplan: ci-flow
	for level in $(LEVELS); do \
	  $(MAKE) LEVEL=$$level check_floorplan; \
	done

# The check must fail on a top whose partitions are turned and whose abstract
# blocks the M6 tracks reserved for the top.
BAD_CASE := tests/cases/check_floorplan

ci-floorplan-bad:
	@mkdir -p $(CI_DIR)
	if LEVEL=carlow_lpm FLOORPLAN_DEF=$(BAD_CASE)/bad_top.def \
	   FLOORPLAN_ABSTRACT=$(BAD_CASE)/bad_partition.lef \
	   MACRO_LEFS="$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(BAD_CASE)/bad_partition.lef" \
	   $(OPENROAD) scripts/check_floorplan.tcl > $(CI_DIR)/ci_floorplan_bad.log 2>&1; then \
	  echo "the floorplan check passed a bad floorplan"; exit 1; \
	fi
	grep -q '^FAIL  orientation' $(CI_DIR)/ci_floorplan_bad.log
	grep -q '^FAIL  m6_reservation' $(CI_DIR)/ci_floorplan_bad.log
	@echo "the floorplan check failed the bad floorplan, as it must"

# ----------------------------------------------------------------------------
# Drop analysis sources
# ----------------------------------------------------------------------------
# The top's sign-off configuration holds a copy of the bumps that its grid
# stage writes. The copy must equal the build's, and a moved bump must fail.
BUMPS_BAD_CASE := tests/cases/check_bumps/moved.bumps.toml

ci-bumps: ci-flow
	$(MAKE) LEVEL=carlow_lpm check_bumps

ci-bumps-bad: ci-flow
	if $(MAKE) LEVEL=carlow_lpm check_bumps BUMPS_COPY=$(BUMPS_BAD_CASE); then \
	  echo "the bumps check passed a moved bump"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Project checks on faulty inputs
# ----------------------------------------------------------------------------
# Each project check must fail on its faulty input. The scan and reset cases
# are copies of the partition's final netlist, which the flow step makes, and
# the flat timing case is a written top around that netlist.
ci-checks-bad: ci-flow
	$(MAKE) LEVEL=lpm_partition checks_bad
	$(MAKE) LEVEL=carlow_lpm check_budgets_bad
