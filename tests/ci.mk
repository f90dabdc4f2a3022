# ============================================================================
# ci.mk  Test command of the repository: make ci
# ============================================================================
# Runs from a clean checkout. Every part fails the run on its own failure,
# and a sign-off run passes here only with the verdict PASS, OPEN or PARTIAL.

SIGNOFF        ?= signoff
SIGNOFF_JOBS   ?= 8
CI_SIGNOFF_DIR := $(BUILD_DIR)/signoff
LEVELS         := lpm_partition carlow_lpm

# ----------------------------------------------------------------------------
# Parts, lanes and cores
# ----------------------------------------------------------------------------
# The parts run in two lanes side by side on the machine's 15 cores. The
# top's function checks, followed by those of the release 1.1 ECO, hold six
# cores for the whole run, and the other lane holds nine. Its first stage
# runs three rows of parts side by side: the flow of both levels, the
# partition's function checks followed by the faulty inputs of the project
# checks, and the short checks. Its second stage, on the flow's products,
# starts when all of these have ended. The parts after a .WAIT start when
# those before it have ended, and the cores given below never add up to more
# than a lane's. Real prerequisites stand for the files that one part reads
# from another.
FUNCTION_TOP_CORES       := 6
FUNCTION_ECO_CORES       := 6
CHANGE_CORES             := 3
FUNCTION_PARTITION_CORES := 4
FLOW_CORES               := 4
EARLY_CORES              := 3
EQUIVALENCE_CORES        := 2
CHECK_CORES              := 2
BUDGET_CORES             := 1

CI_PARTS := ci-tools ci-lock ci-model \
            ci-function-partition ci-function-top ci-function-eco \
            ci-flow-partition ci-flow-top \
            ci-route ci-route-bad \
            ci-equivalence-partition ci-equivalence-top \
            ci-early-partition ci-early-top \
            ci-floorplan-partition ci-floorplan-top ci-floorplan-bad \
            ci-bumps ci-bumps-bad ci-checks-bad ci-budgets-bad \
            ci-change

.PHONY: ci ci-parts ci-lane ci-function-lane ci-early-row ci-function-row ci-short-checks ci-product-checks ci-logs ci-times \
        ci-function ci-flow ci-equivalence ci-early ci-floorplan \
        $(CI_PARTS) $(addsuffix -steps,$(CI_PARTS))

# Lane 1, 6 cores: the top's function checks, then the ECO's
ci-parts: ci-function-lane ci-lane

ci-function-lane: ci-function-top .WAIT ci-function-eco

# Lane 2, 9 cores. First stage: flow 4, function row 4, short checks 1.
# Second stage: early checks 3 and 3, the top's followed by the release
# 1.1 functional change on 3, product checks 2, budgets 1.
ci-lane: ci-flow-top ci-function-row ci-short-checks .WAIT \
         ci-early-partition ci-early-row ci-product-checks ci-budgets-bad

ci-early-row: ci-early-top .WAIT ci-change

# The faulty inputs take four cores in two flat sessions of two threads.
ci-function-row: ci-function-partition .WAIT ci-checks-bad

ci-short-checks: ci-lock .WAIT ci-model .WAIT ci-route-bad .WAIT ci-floorplan-bad

ci-product-checks: ci-floorplan-partition ci-floorplan-top .WAIT \
                   ci-equivalence-partition .WAIT ci-equivalence-top .WAIT \
                   ci-route ci-bumps .WAIT ci-bumps-bad

ci-flow-top: ci-flow-partition

ci-equivalence-partition ci-early-partition ci-floorplan-partition ci-checks-bad: ci-flow-partition

ci-route ci-equivalence-top ci-early-top ci-floorplan-top ci-bumps ci-bumps-bad ci-budgets-bad ci-change: ci-flow-top

# Both levels of a part
ci-function:    ci-function-partition ci-function-top ci-function-eco
ci-flow:        ci-flow-top
ci-equivalence: ci-equivalence-partition ci-equivalence-top
ci-early:       ci-early-partition ci-early-top
ci-floorplan:   ci-floorplan-partition ci-floorplan-top

# ----------------------------------------------------------------------------
# Run and timing log
# ----------------------------------------------------------------------------
# Each part runs its steps in a make of its own, one step at a time, with
# the output in its log. It adds its start, end, seconds and result to the
# timing log, and prints its result. make may start every part at once, so
# that only the lanes bound the cores. At the end the run prints the logs
# one after another, then the table of times.
CI_RUN_DIR   := $(BUILD_DIR)/ci
CI_LOGS      := $(CI_RUN_DIR)/logs
CI_TIMES     := $(CI_RUN_DIR)/times.tsv
TIMES_HEADER := 'part\tstart\tend\tseconds\tresult\n'
CI_JOBS      := $(words $(CI_PARTS))
STEPS_FLAGS  := --no-print-directory -j1 -S

utc_time = $$(date -u -d @$(1) +%FT%TZ)

# A dry run (make -n ci) prints the parts' steps in an order that the lanes
# allow, one part at a time, and records nothing. A step that expects a
# check's make to fail gives that make alone, as a dry run of its own.
ifeq ($(DRY_RUN),n)
ci:
	$(MAKE) --no-print-directory ci-tools
	$(MAKE) --no-print-directory -k -j1 ci-parts

$(CI_PARTS):
	$(MAKE) $(STEPS_FLAGS) $@-steps
else
ci:
	@rm -rf $(CI_RUN_DIR) && mkdir -p $(CI_LOGS)
	@printf $(TIMES_HEADER) > $(CI_TIMES)
	@start=$$(date +%s); result=PASS; \
	$(MAKE) --no-print-directory ci-tools || result=FAIL; \
	if [ $$result = PASS ]; then \
	  $(MAKE) --no-print-directory -k -j $(CI_JOBS) ci-parts || result=FAIL; \
	fi; \
	end=$$(date +%s); \
	printf 'ci\t%s\t%s\t%s\t%s\n' $(call utc_time,$$start) $(call utc_time,$$end) $$((end - start)) $$result >> $(CI_TIMES); \
	$(MAKE) --no-print-directory ci-logs ci-times; \
	if [ $$result = PASS ]; then echo "CI PASSED"; else echo "CI FAILED"; fi; \
	test $$result = PASS

$(CI_PARTS):
	@mkdir -p $(CI_LOGS) && test -e $(CI_TIMES) || printf $(TIMES_HEADER) > $(CI_TIMES)
	@echo "start   $@"
	@start=$$(date +%s); result=PASS; \
	$(MAKE) $(STEPS_FLAGS) $@-steps > $(CI_LOGS)/$@.log 2>&1 || result=FAIL; \
	end=$$(date +%s); \
	printf '%s\t%s\t%s\t%s\t%s\n' $@ $(call utc_time,$$start) $(call utc_time,$$end) $$((end - start)) $$result >> $(CI_TIMES); \
	echo "$$result    $@ after $$((end - start)) s, log $(CI_LOGS)/$@.log"; \
	test $$result = PASS
endif

# Each part's whole log, in the order of the parts' starts.
ci-logs:
	@tail -n +2 $(CI_TIMES) | sort -s -t $$'\t' -k 2,2 | cut -f 1 | \
	  while read -r part; do \
	    [ ! -r $(CI_LOGS)/$$part.log ] || { echo; echo "==== $$part"; cat $(CI_LOGS)/$$part.log; }; \
	  done

# Table of the parts by start time with the whole run last, the parts that
# did not run, and the last lines of each failed part's log.
TABLE_ROW := '%-26s  %-20s  %-20s  %7s  %s\n'

ci-times:
	@echo
	@printf $(TABLE_ROW) Part Start End Seconds Result
	@tail -n +2 $(CI_TIMES) | sort -s -t $$'\t' -k 2,2 | \
	  while IFS=$$'\t' read -r part start end seconds result; do \
	    [ $$part = ci ] || printf $(TABLE_ROW) $$part $$start $$end $$seconds $$result; \
	  done
	@for part in $(CI_PARTS); do \
	  grep -q "^$$part"$$'\t' $(CI_TIMES) || printf $(TABLE_ROW) $$part - - - "not run"; \
	done
	@while IFS=$$'\t' read -r part start end seconds result; do \
	  [ $$part != ci ] || printf $(TABLE_ROW) "whole run" $$start $$end $$seconds $$result; \
	done < $(CI_TIMES)
	@while IFS=$$'\t' read -r part start end seconds result; do \
	  if [ $$result = FAIL ] && [ -r $(CI_LOGS)/$$part.log ]; then \
	    echo; echo "Last lines of $(CI_LOGS)/$$part.log:"; tail -n 30 $(CI_LOGS)/$$part.log; \
	  fi; \
	done < $(CI_TIMES)

# ----------------------------------------------------------------------------
# Tools, locked limits and reference model
# ----------------------------------------------------------------------------
ci-tools-steps:
	@$(check_tools)

ci-lock-steps:
	$(SIGNOFF) lock

ci-model-steps:
	python3 -m model check

# ----------------------------------------------------------------------------
# Function at each level: design rules, bench, mutants, coverage, enables
# ----------------------------------------------------------------------------
FUNCTION_CHECKS := lock,design,bench,mutants,coverage

ci-function-partition-steps:
	$(SIGNOFF) run signoff/lpm_partition.toml --only $(FUNCTION_CHECKS) \
	  --out $(CI_SIGNOFF_DIR)/ci_lpm_partition_function -j $(FUNCTION_PARTITION_CORES)
	$(MAKE) LEVEL=lpm_partition enable_checks_bad

ci-function-top-steps:
	$(SIGNOFF) run signoff/carlow_lpm.toml --only $(FUNCTION_CHECKS) \
	  --out $(CI_SIGNOFF_DIR)/ci_carlow_lpm_function -j $(FUNCTION_TOP_CORES)
	$(MAKE) LEVEL=carlow_lpm enable_checks

# The release 1.1 decoder ECO on its patched copy: design rules, bench and
# coverage, its new checks on release 1.0's RTL, which must fail, and the
# patched model's self-test with its faulty cases. Its mutants are left to
# the ECO's whole sign-off, since they take about as long as the top's and
# would lengthen the run by that much. The top's mutants run on release
# 1.0's RTL, which differs from the ECO's only in the decoder's low half.
FUNCTION_ECO_CHECKS := lock,design,bench,coverage

ci-function-eco-steps:
	$(MAKE) eco_sources
	$(SIGNOFF) run signoff/carlow_lpm_eco.toml --only $(FUNCTION_ECO_CHECKS) \
	  --out $(CI_SIGNOFF_DIR)/ci_carlow_lpm_eco_function -j $(FUNCTION_ECO_CORES)
	$(MAKE) eco_function_bad
	$(MAKE) eco_model eco_model_bad

# ----------------------------------------------------------------------------
# Flow at full size, both levels
# ----------------------------------------------------------------------------
# The partition runs through routing, its ECO, the final stage and its
# views, and the top then through its own. Each level also writes the DEF
# of its placed stage.
ci-flow-partition-steps:
	$(MAKE) LEVEL=lpm_partition NUM_THREADS=$(FLOW_CORES) abstract def

ci-flow-top-steps:
	$(MAKE) LEVEL=carlow_lpm NUM_THREADS=$(FLOW_CORES) final def

# The checks below read the flow's products as they stand. Every make of a
# level rewrites that level's stamps, so two makes side by side could read
# each other's half-written stamp and start a stage again. The products are
# therefore given as old files (-o), which keeps make off their rules.
built = $(foreach file,$(1),-o $(BUILD_DIR)/$(file))

PARTITION_ABSTRACT := lpm_partition/abstract/lpm_partition.lef

# Router violations and negative slack of each routed level fail here
# unless signoff/pending lists them. The bad case must fail.
ROUTE_BAD_CASE := tests/cases/check_flow_result

ci-route-steps:
	for level in $(LEVELS); do \
	  python3 scripts/check_flow_result.py $$level $(BUILD_DIR)/$$level/logs signoff/pending || exit 1; \
	done

ci-route-bad-steps:
	if python3 scripts/check_flow_result.py lpm_partition $(ROUTE_BAD_CASE) $(ROUTE_BAD_CASE)/pending; then \
	  echo "the route check passed a bad route"; exit 1; \
	fi

# The last netlist of each level's flow against the RTL.
ci-equivalence-partition-steps:
	$(MAKE) LEVEL=lpm_partition NUM_THREADS=$(EQUIVALENCE_CORES) equivalence $(call built,lpm_partition/final.v)

ci-equivalence-top-steps:
	$(MAKE) LEVEL=carlow_lpm NUM_THREADS=$(EQUIVALENCE_CORES) equivalence $(call built,carlow_lpm/final.v)

# ----------------------------------------------------------------------------
# Release 1.1 functional change
# ----------------------------------------------------------------------------
# The change runs on the top's final database as this run built it, through
# routing and the final stage. Its router violations and slacks are held to
# the pending list, and its netlist must equal the patched RTL and differ
# from release 1.0's. The release sums check must pass a matching sum and
# fail an altered one, on a stand-in file of its case. A run with this
# thread count gives another database than release 1.0's, so the sums of
# release 1.0 are checked by make signoff alone.
CHANGE_BUILT      := carlow_lpm/final.odb carlow_lpm/final.spef lpm_partition/final.gds \
                     $(addprefix lpm_partition/abstract/lpm_partition,.lef _slow.lib _typical.lib _fast.lib)
RELEASE_START_CASE := tests/cases/check_release_start

ci-change-steps:
	$(MAKE) LEVEL=carlow_lpm VARIANT=release_1_1 NUM_THREADS=$(CHANGE_CORES) final $(call built,$(CHANGE_BUILT))
	python3 scripts/check_flow_result.py carlow_lpm $(BUILD_DIR)/carlow_lpm_release_1_1/logs signoff/pending 10_functional_change
	$(MAKE) LEVEL=carlow_lpm VARIANT=release_1_1 NUM_THREADS=$(CHANGE_CORES) equivalence \
	  $(call built,carlow_lpm_release_1_1/final.v)
	$(MAKE) LEVEL=carlow_lpm VARIANT=release_1_1 NUM_THREADS=$(CHANGE_CORES) equivalence_release_1_0_bad
	$(MAKE) check_release_start RELEASE_SUMS=$(RELEASE_START_CASE)/matching.md5 RELEASE_BUILD_DIR=$(RELEASE_START_CASE)/tree
	@mkdir -p $(CI_SIGNOFF_DIR)
	$(call expect_failure,$(MAKE) --no-print-directory check_release_start RELEASE_SUMS=$(RELEASE_START_CASE)/altered.md5 \
	  RELEASE_BUILD_DIR=$(RELEASE_START_CASE)/tree,$(CI_SIGNOFF_DIR)/ci_release_start_bad.log,FAIL  release  carlow_lpm/final.v differs)

# ----------------------------------------------------------------------------
# Constraints and taps on each level's placed DEF
# ----------------------------------------------------------------------------
ci-early-partition-steps:
	$(SIGNOFF) run signoff/lpm_partition.toml --early $(BUILD_DIR)/lpm_partition/6_detail_place.def \
	  --out $(CI_SIGNOFF_DIR)/ci_lpm_partition_early -j $(EARLY_CORES)

ci-early-top-steps:
	$(SIGNOFF) run signoff/carlow_lpm.toml --early $(BUILD_DIR)/carlow_lpm/6_detail_place.def \
	  --out $(CI_SIGNOFF_DIR)/ci_carlow_lpm_early -j $(EARLY_CORES)

# ----------------------------------------------------------------------------
# Floorplan targets
# ----------------------------------------------------------------------------
ci-floorplan-partition-steps:
	$(MAKE) LEVEL=lpm_partition check_floorplan \
	  $(call built,lpm_partition/6_detail_place.def $(PARTITION_ABSTRACT))

ci-floorplan-top-steps:
	$(MAKE) LEVEL=carlow_lpm check_floorplan \
	  $(call built,carlow_lpm/6_detail_place.def $(PARTITION_ABSTRACT))

# The check must fail on a top whose partitions are turned and whose abstract
# blocks the M6 tracks reserved for the top.
BAD_CASE := tests/cases/check_floorplan

ci-floorplan-bad-steps:
	@mkdir -p $(CI_SIGNOFF_DIR)
	if LEVEL=carlow_lpm FLOORPLAN_DEF=$(BAD_CASE)/bad_top.def \
	   FLOORPLAN_ABSTRACT=$(BAD_CASE)/bad_partition.lef \
	   MACRO_LEFS="$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(BAD_CASE)/bad_partition.lef" \
	   $(OPENROAD) scripts/check_floorplan.tcl > $(CI_SIGNOFF_DIR)/ci_floorplan_bad.log 2>&1; then \
	  echo "the floorplan check passed a bad floorplan"; exit 1; \
	fi
	grep -q '^FAIL  orientation' $(CI_SIGNOFF_DIR)/ci_floorplan_bad.log
	grep -q '^FAIL  m6_reservation' $(CI_SIGNOFF_DIR)/ci_floorplan_bad.log
	@echo "the floorplan check failed the bad floorplan, as it must"

# ----------------------------------------------------------------------------
# Drop analysis sources
# ----------------------------------------------------------------------------
# The top's sign-off configuration holds a copy of the bumps that its grid
# stage writes. The copy must equal the build's, and a moved bump must fail
# with the check's own line.
BUMPS_BAD_CASE := tests/cases/check_bumps/moved.bumps.toml
BUMPS_BAD_LOG  := $(BUILD_DIR)/carlow_lpm/checks/bumps_bad.log

ci-bumps-steps:
	$(MAKE) LEVEL=carlow_lpm check_bumps

ci-bumps-bad-steps:
	@mkdir -p $(dir $(BUMPS_BAD_LOG))
	$(call expect_failure,$(MAKE) LEVEL=carlow_lpm check_bumps BUMPS_COPY=$(BUMPS_BAD_CASE),$(BUMPS_BAD_LOG),FAIL  bumps)
	grep -q "^FAIL  bumps  $(BUMPS_BAD_CASE) is not the grid's" $(BUMPS_BAD_LOG)

# ----------------------------------------------------------------------------
# Project checks on faulty inputs
# ----------------------------------------------------------------------------
# Each project check must fail on its faulty input. The scan and reset cases
# are copies of the partition's final netlist, which the flow step makes, and
# the flat timing case is a written top around that netlist.
ci-checks-bad-steps:
	$(MAKE) LEVEL=lpm_partition CHECK_THREADS=$(CHECK_CORES) checks_bad

# The partition's port budgets at the placed top, and its timing view on the
# routed top, each with an input budget that can't be held.
ci-budgets-bad-steps:
	$(MAKE) LEVEL=carlow_lpm NUM_THREADS=$(BUDGET_CORES) check_budgets_bad
	$(MAKE) LEVEL=carlow_lpm NUM_THREADS=$(BUDGET_CORES) check_model_budgets_bad
