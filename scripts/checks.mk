# ============================================================================
# checks.mk  Project checks, sign-off of both levels, hand-off views
# ============================================================================
# Each check reads a level's build products and fails on any FAIL line,
# missing input, crash or time-out. Each has a faulty input in tests/cases
# that its *_bad target runs, expecting the failure.

CHECK_STAGE    ?= final
CHECK_DIR      := $(RESULT_DIR)/checks
CHECK_THREADS  := 2
CHECK_TIMEOUT  := 300

CHECK_NETLIST  ?= $(RESULT_DIR)/$(CHECK_STAGE).v
CHECK_DEF      ?= $(RESULT_DIR)/$(CHECK_STAGE).def

# A level above simulates each partition as that partition's final netlist.
PARTITION_STAGE    ?= final
PARTITION_NETLISTS := $(foreach p,$(PARTITIONS),$(BUILD_DIR)/$(p)/$(PARTITION_STAGE).v)
PARTITION_CHAINS   := $(foreach p,$(PARTITIONS),$(p)=$(BUILD_DIR)/$(p)/scan_chains.tsv)

# The faulty inputs are made from the partition's build.
BAD_LEVEL      := lpm_partition
BAD_DIR        := $(BUILD_DIR)/$(BAD_LEVEL)/checks

# Build products are never prerequisites here, since make would then redo
# the flow stages behind them. A missing one fails the check.
need_files = for file in $(1); do \
               test -r $$file || { echo "FAIL  inputs  $$file is missing"; exit 1; }; \
             done

.PHONY: check_scan check_reset check_shares check_ir picture flat_sessions model_reference model_arrivals check_model_budgets check_model_budgets_bad \
        partition_drivers \
        check_flat_timing check_clock_report \
        check_scan_bad check_reset_bad check_shares_bad check_ir_bad check_flat_bad checks_bad

# ----------------------------------------------------------------------------
# Netlist benches
# ----------------------------------------------------------------------------
# The kit's cell models, with LVT and SLVT copies made for the run, and the
# project's own models of the SRAM macro and of the RTL's clock gate cell.
PROJECT_MODELS := tb/ICGx2_ASAP7_75t_L.sv tb/fakeram_256x128.sv
KIT_CELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell

# Run folder ($(1)), netlist ($(2)), bench ($(3)): cell models and file list.
define bench_files
	@rm -rf $(1) && mkdir -p $(1)
	python3 scripts/kit_models.py --kit $(KIT_CELL_MODELS) --output $(1)/models \
	  --exclude $(notdir $(basename $(PROJECT_MODELS)))
	{ cat $(1)/models/models.f; realpath $(PROJECT_MODELS) $(PARTITION_NETLISTS) $(2) $(3); } > $(1)/files.f
endef

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
# With scan_en and test_mode at 1, a pattern is shifted through every chain
# of the level's netlist. Chain lengths come from the chain files and the
# inversion of each chain from the netlist. A level above shifts through its
# partitions' netlists, so each of its chains is checked from port to port.
SCAN_NETLIST   ?= $(CHECK_NETLIST)
SCAN_CHAINS    ?= $(SCAN_CHAINS_FILE)
SCAN_RUN       ?= $(CHECK_DIR)/scan

check_scan:
	@$(call need_files,$(SCAN_NETLIST) $(SCAN_CHAINS) $(PARTITION_NETLISTS) $(foreach entry,$(PARTITION_CHAINS),$(lastword $(subst =, ,$(entry)))))
	$(call bench_files,$(SCAN_RUN),$(SCAN_NETLIST),tb/scan_shift_tb.sv)
	python3 scripts/netlist_bench.py scan --netlist $(SCAN_NETLIST) $(PARTITION_NETLISTS) --top $(DESIGN_TOP) \
	  --chains $(SCAN_CHAINS) --block-chains $(PARTITION_CHAINS) --output $(SCAN_RUN)/scan_harness.svh
	$(call simulate_netlist,$(SCAN_RUN),$(SCAN_RUN)/files.f,scan_shift_tb,) 2>&1 | tee $(SCAN_RUN)/run.log
	grep -q '^SCAN SHIFT PASS' $(SCAN_RUN)/run.log

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------
# From X, rst_n is held low for the specification's minimum of two cycles
# and released, and the control outputs must then be known and low for 48
# cycles, beyond the 37-cycle latency, with no request. At the top the
# level leaves reset four edges after the first that samples rst_n high
# (the interface specification, section 8). A partition's own copy of its
# rst_n is the last of those four registers, so it leaves reset one edge
# after sampling it.
RESET_NETLIST       ?= $(CHECK_NETLIST)
RESET_RUN           ?= $(CHECK_DIR)/reset
RESET_LOW_CYCLES    := 2
RESET_CHECK_CYCLES  := 48
RESET_LEAVE_EDGES   := $(if $(PARTITIONS),4,1)
RESET_CONTROLS      := rsp[95::96] $(if $(PARTITIONS),,cfg_done)

check_reset:
	@$(call need_files,$(RESET_NETLIST) $(PARTITION_NETLISTS))
	$(call bench_files,$(RESET_RUN),$(RESET_NETLIST),tb/reset_check_tb.sv)
	python3 scripts/netlist_bench.py reset --netlist $(RESET_NETLIST) $(PARTITION_NETLISTS) --top $(DESIGN_TOP) \
	  --controls $(RESET_CONTROLS) --output $(RESET_RUN)/reset_harness.svh
	$(call simulate_netlist,$(RESET_RUN),$(RESET_RUN)/files.f,reset_check_tb, \
	  +reset_cycles=$(RESET_LOW_CYCLES) +leave_edges=$(RESET_LEAVE_EDGES) +check_cycles=$(RESET_CHECK_CYCLES)) \
	  2>&1 | tee $(RESET_RUN)/run.log
	grep -q '^RESET CHECK PASS' $(RESET_RUN)/run.log

# ----------------------------------------------------------------------------
# Shares
# ----------------------------------------------------------------------------
# Hold and SLVT shares on the level's DEF of CHECK_STAGE, and for a
# partition the utilization on its first placement.
SHARES_LOG     := $(CHECK_DIR)/shares.log
PLACED_DEF     := $(RESULT_DIR)/6_detail_place.def

check_shares:
	@$(call need_files,$(CHECK_DEF) $(if $(PARTITIONS),,$(PLACED_DEF)))
	@mkdir -p $(CHECK_DIR)
	SHARES_DEF=$(CHECK_DEF) SHARES_FIGURES="hold slvt" \
	  timeout $(CHECK_TIMEOUT) $(OPENROAD) -threads $(CHECK_THREADS) scripts/check_shares.tcl 2>&1 | tee $(SHARES_LOG)
	$(if $(PARTITIONS),,SHARES_DEF=$(PLACED_DEF) SHARES_FIGURES=utilization \
	  timeout $(CHECK_TIMEOUT) $(OPENROAD) -threads $(CHECK_THREADS) scripts/check_shares.tcl 2>&1 | tee -a $(SHARES_LOG))

# ----------------------------------------------------------------------------
# IR-drop split
# ----------------------------------------------------------------------------
# The sign-off reports of both levels, as a whole sign-off run leaves them.
# A level's report may be that of another of its configurations, such as
# the top's release variant, named by IR_CONFIGURATIONS as LEVEL=NAME.
IR_LEVELS         := lpm_partition carlow_lpm
IR_REPORTS        ?= $(foreach level,$(IR_LEVELS),$(level)=$(BUILD_DIR)/signoff/$(level)/report.json)
IR_CONFIGURATIONS ?=

check_ir:
	@mkdir -p $(BUILD_DIR)/signoff
	python3 scripts/check_ir.py $(IR_REPORTS) $(addprefix --configuration ,$(IR_CONFIGURATIONS)) \
	  2>&1 | tee $(BUILD_DIR)/signoff/check_ir.log

# ----------------------------------------------------------------------------
# Flat timing and clock report
# ----------------------------------------------------------------------------
# The top's final netlist is linked with its partitions' final netlists, and
# each partition instance reads its partition's parasitics. One sta session
# runs for each mode of the sign-off configuration at SS and at FF, the two
# corners of a mode side by side. Setup is judged at SS and hold at both.
# The clock report comes from the func sessions.
FLAT_MODES        ?= $(shell python3 -c 'import sys, tomllib; \
                       print(" ".join(mode["name"] for mode in tomllib.load(open(sys.argv[1], "rb"))["mode"]))' \
                       signoff/$(LEVEL).toml)
FLAT_CORNERS      := SS FF
FLAT_DIR          ?= $(CHECK_DIR)/flat
FLAT_TOP_NETLIST  ?= $(CHECK_NETLIST)
FLAT_TOP_SPEF     ?= $(RESULT_DIR)/$(CHECK_STAGE).spef
FLAT_NETLISTS     ?= $(foreach p,$(PARTITIONS),$(BUILD_DIR)/$(p)/final.v) $(FLAT_TOP_NETLIST)
FLAT_SPEFS        ?= $(foreach p,$(PARTITIONS),$(p)=$(BUILD_DIR)/$(p)/final.spef)
FLAT_TIMEOUT      := 3600
FLAT_CLOCK_SCRIPT ?= scripts/clock_report.tcl
FLAT_LOGS          = $(foreach m,$(FLAT_MODES),$(foreach c,$(FLAT_CORNERS),$(FLAT_DIR)/$(m)_$(c).log))

# Clock targets of the plan, section 6.
CLOCK_INSERTION_LIMIT ?= 646
PARTITION_SKEW_LIMIT  := 60
BLOCK_SKEW_LIMIT      := 120

# Mode ($(1)) and corner ($(2)): one session, whose log must end its run
# with FLAT TIMING DONE.
define flat_session
FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_REPORTS=$(FLAT_DIR)/$(1)_$(2) FLAT_SDC=constraints/$(LEVEL)/$(1).sdc \
  FLAT_LIBS="$(call kit_libs,$(2),$(FLAVOURS)) $(KIT_MACRO_LIBS)" FLAT_NETLISTS="$(FLAT_NETLISTS)" \
  FLAT_TOP=$(DESIGN_TOP) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_PARTITION_SPEFS="$(FLAT_SPEFS)" \
  FLAT_THREADS=$(CHECK_THREADS) FLAT_CLOCKS=$(if $(filter func,$(1)),1,0) FLAT_CLOCK_SCRIPT=$(FLAT_CLOCK_SCRIPT) \
  FLAT_CLOCK_PORT=clk FLAT_SRAM="$(KIT_MACROS)" FLAT_SRAM_CLOCK_PIN=clk \
  CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) PARTITION_SKEW_LIMIT=$(PARTITION_SKEW_LIMIT) \
  BLOCK_SKEW_LIMIT=$(BLOCK_SKEW_LIMIT) \
  timeout $(FLAT_TIMEOUT) sta -no_splash -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$(1)_$(2).log 2>&1 || true
endef

# A session that stops early leaves no DONE line, which the checks fail.
flat_sessions:
	@rm -rf $(FLAT_DIR) && mkdir -p $(FLAT_DIR)
	$(foreach m,$(FLAT_MODES),$(foreach c,$(FLAT_CORNERS),$(call flat_session,$(m),$(c)) &) wait;)

# Logs ($(1)), checks whose lines count ($(2)), summary ($(3)): every
# session finished, and no line of those checks fails.
define flat_verdict
	@test -n "$(strip $(1))" || { echo "FAIL  session  no session of this check was run"; exit 1; }
	@for log in $(1); do \
	  grep -q '^FLAT TIMING DONE' $$log || { grep -h '^FAIL' $$log; echo "FAIL  session  $$log did not finish"; exit 1; }; \
	done
	{ grep -h -E '^(PASS|FAIL)  ($(2))/' $(1) || true; } | tee $(3)
	@grep -q -E '^(PASS|FAIL)' $(3) || { echo "FAIL  report  no result of $(2) was read"; exit 1; }
	@! grep -q '^FAIL' $(3)
endef

check_flat_timing: flat_sessions
	$(call flat_verdict,$(FLAT_LOGS),parasitics|setup|hold,$(FLAT_DIR)/flat_timing.log)

check_clock_report: flat_sessions
	$(call flat_verdict,$(filter $(FLAT_DIR)/func_%,$(FLAT_LOGS)),clocks|clock,$(FLAT_DIR)/clock_report.log)

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------
# The README's picture of the release's routed top with its signal wires,
# each partition drawn from its own placed DEF. Only M6 and M7 are drawn, the
# layers of the buses over the partitions. At 800 pixels the spine's M2 to
# M5 wires merge into one patch that hides its cells. KLayout does not stop
# on the time-out's terminate signal while its script runs, so it is killed
# 10 s later.
PICTURE        ?= doc/images/carlow_lpm_routed.png
PICTURE_TOP     = $(BUILD_DIR)/carlow_lpm_$(RELEASE_VARIANT)/final.def
PICTURE_BLOCK  := $(BUILD_DIR)/lpm_partition/6_detail_place.def
PICTURE_WIRES  := M6 M7
PICTURE_LEFS    = $(TECH_LEF) $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                  $(BUILD_DIR)/lpm_partition/abstract/lpm_partition.lef

picture:
	@$(call need_files,$(PICTURE_TOP) $(PICTURE_BLOCK) $(PICTURE_LEFS))
	@mkdir -p $(dir $(PICTURE))
	timeout --kill-after=10 $(CHECK_TIMEOUT) klayout -zz -rd top=$(PICTURE_TOP) -rd blocks="lpm_partition=$(PICTURE_BLOCK)" \
	  -rd lefs="$(PICTURE_LEFS)" -rd wires="$(PICTURE_WIRES)" -rd output=$(PICTURE) -rd width=800 \
	  -r scripts/layout_picture.py

# ----------------------------------------------------------------------------
# Faulty inputs
# ----------------------------------------------------------------------------
# Each run must fail with its check's own FAIL line. They take a few
# seconds each on the partition's final netlist.
# Case edit ($(1)), run folder ($(2)): faulty copies of the partition's
# final netlist and chain file.
define faulty_copy
	@rm -rf $(2) && mkdir -p $(2)
	python3 scripts/netlist_edit.py $(1) \
	  --netlist $(BUILD_DIR)/$(BAD_LEVEL)/final.v $(2)/netlist.v \
	  --chains $(BUILD_DIR)/$(BAD_LEVEL)/scan_chains.tsv $(2)/scan_chains.tsv
endef

# Expects the command ($(1)) to fail and its log ($(2)) to hold a line
# that starts with the text ($(3)). In a dry run a check's make is a dry
# run too, which can't fail, so the command alone is given, and it writes
# no log.
ifeq ($(DRY_RUN),n)
expect_failure = $(1)
else
define expect_failure
	if $(1) > $(2) 2>&1; then echo "the check passed the faulty input of $(2)"; exit 1; fi
	grep -q '^$(3)' $(2) || { echo "the check failed without its FAIL line, see $(2)"; exit 1; }
	@echo "failed on the faulty input, as it must: $(2)"
endef
endif

SCAN_CASES     := $(wildcard tests/cases/check_scan/*.edit)
RESET_CASES    := $(wildcard tests/cases/check_reset/*.edit)
case_dir        = $(BAD_DIR)/bad_$(basename $(notdir $(1)))

define scan_case
$(call faulty_copy,$(1),$(call case_dir,$(1)))
$(call expect_failure,$(MAKE) --no-print-directory LEVEL=$(BAD_LEVEL) check_scan \
  SCAN_NETLIST=$(call case_dir,$(1))/netlist.v SCAN_CHAINS=$(call case_dir,$(1))/scan_chains.tsv \
  SCAN_RUN=$(call case_dir,$(1))/run,$(call case_dir,$(1)).log,SCAN SHIFT FAIL)

endef

define reset_case
$(call faulty_copy,$(1),$(call case_dir,$(1)))
$(call expect_failure,$(MAKE) --no-print-directory LEVEL=$(BAD_LEVEL) check_reset \
  RESET_NETLIST=$(call case_dir,$(1))/netlist.v RESET_RUN=$(call case_dir,$(1))/run,$(call case_dir,$(1)).log,RESET CHECK FAIL)

endef

check_scan_bad:
	@$(call need_files,$(SCAN_CASES) $(BUILD_DIR)/$(BAD_LEVEL)/final.v $(BUILD_DIR)/$(BAD_LEVEL)/scan_chains.tsv)
	$(foreach case,$(SCAN_CASES),$(call scan_case,$(case)))

check_reset_bad:
	@$(call need_files,$(RESET_CASES) $(BUILD_DIR)/$(BAD_LEVEL)/final.v $(BUILD_DIR)/$(BAD_LEVEL)/scan_chains.tsv)
	$(foreach case,$(RESET_CASES),$(call reset_case,$(case)))

# A placed partition that misses all three share targets.
check_shares_bad: tests/cases/check_shares/bad_partition.def
	@mkdir -p $(BAD_DIR)
	$(call expect_failure,SHARES_DEF=$< MACRO_LEFS= SHARES_FIGURES="hold slvt utilization" \
	  $(OPENROAD) -threads $(CHECK_THREADS) scripts/check_shares.tcl,$(BAD_DIR)/bad_shares.log,FAIL  hold)
	grep -q '^FAIL  slvt' $(BAD_DIR)/bad_shares.log
	grep -q '^FAIL  utilization' $(BAD_DIR)/bad_shares.log

# A partition over its share of the drop, and a top report without the figure.
IR_CASES       := tests/cases/check_ir

check_ir_bad:
	@mkdir -p $(BAD_DIR)
	$(call expect_failure,python3 scripts/check_ir.py lpm_partition=$(IR_CASES)/over_budget_partition.json \
	  carlow_lpm=$(IR_CASES)/over_budget_top.json,$(BAD_DIR)/bad_ir_budget.log,FAIL  sum)
	grep -q '^FAIL  lpm_partition' $(BAD_DIR)/bad_ir_budget.log
	$(call expect_failure,python3 scripts/check_ir.py lpm_partition=$(IR_CASES)/over_budget_partition.json \
	  carlow_lpm=$(IR_CASES)/missing_figure_top.json,$(BAD_DIR)/bad_ir_missing.log,FAIL  carlow_lpm)

# A top of two partitions whose second clock feed runs through four delay
# cells. Its netlist and parasitics are written by the case's script, and
# both checks run on it from one set of func sessions.
FLAT_CASE      := tests/cases/check_flat_timing/late_feed.py
FLAT_BAD_DIR   := $(BAD_DIR)/bad_flat

check_flat_bad:
	@$(call need_files,$(FLAT_CASE) $(BUILD_DIR)/$(BAD_LEVEL)/final.v $(BUILD_DIR)/$(BAD_LEVEL)/final.spef)
	@rm -rf $(FLAT_BAD_DIR) && mkdir -p $(FLAT_BAD_DIR)
	python3 $(FLAT_CASE) $(FLAT_BAD_DIR)/late_feed.v $(FLAT_BAD_DIR)/late_feed.spef
	$(call expect_failure,$(MAKE) --no-print-directory -k LEVEL=carlow_lpm check_flat_timing check_clock_report \
	  FLAT_MODES=func FLAT_TOP_NETLIST=$(FLAT_BAD_DIR)/late_feed.v FLAT_TOP_SPEF=$(FLAT_BAD_DIR)/late_feed.spef \
	  FLAT_DIR=$(FLAT_BAD_DIR)/run,$(FLAT_BAD_DIR).log,FAIL  hold)
	grep -q '^FAIL  clock/func/SS/block/all' $(FLAT_BAD_DIR).log

checks_bad: check_scan_bad check_reset_bad check_shares_bad check_ir_bad check_flat_bad check_clock_latency_bad

# ----------------------------------------------------------------------------
# Partition port budgets at the placed top
# ----------------------------------------------------------------------------
# The top's share at every partition pin against the partition's budgets.
# The bad run asks for an input budget that no placement can hold.
BUDGET_SDC   := constraints/lpm_partition/func.sdc
BUDGET_LOG    = $(CHECK_DIR)/budgets.log

check_budgets:
	@mkdir -p $(CHECK_DIR)
	INPUT=$(RESULT_DIR)/6_detail_place.odb BUDGET_SDC=$(BUDGET_SDC) BUDGET_OVERRIDE="" \
	  timeout $(CHECK_TIMEOUT) $(PLACE_ROUTE) scripts/check_budgets.tcl 2>&1 | tee $(BUDGET_LOG)
	grep -q '^BUDGET CHECK PASSED' $(BUDGET_LOG)

check_budgets_bad:
	@mkdir -p $(CHECK_DIR)
	if INPUT=$(RESULT_DIR)/6_detail_place.odb BUDGET_SDC=$(BUDGET_SDC) BUDGET_OVERRIDE="spine_input_max=40" \
	   timeout $(CHECK_TIMEOUT) $(PLACE_ROUTE) scripts/check_budgets.tcl > $(CHECK_DIR)/budgets_bad.log 2>&1 \
	   && grep -q '^BUDGET CHECK PASSED' $(CHECK_DIR)/budgets_bad.log; then \
	  echo "the budget check passed a budget that no placement holds"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Partition timing view against its port budgets
# ----------------------------------------------------------------------------
# The partition's view of each corner is read on the routed top, in a
# session of that corner alone, and its arcs at every pin of every copy are
# held to the budgets of the partition's constraints. The budgets count from
# the partition's mean clock arrival, which a session of the routed
# partition at the same corner gives, once with an ideal edge at its clock
# port and once with the transitions that each copy's clock pin sees in the
# top. A first session of the top gives those transitions. The bad runs ask
# for an input budget that the view can't meet, and give the partition's
# arrival with an ideal edge alone.
MODEL_CORNERS      := slow fast
MODEL_PARTITION    := $(firstword $(PARTITIONS))
MODEL_ARRIVALS      = $(BUILD_DIR)/$(MODEL_PARTITION)/checks/model_reference
MODEL_PIN_LOG       = $(CHECK_DIR)/model_clock_pins
MODEL_LOG           = $(CHECK_DIR)/model_budgets.log
MODEL_CLOCK_PINS   ?=
MODEL_BAD_ARRIVALS := tests/cases/check_model_budgets/ideal_edge_only.log

define model_reference_session
	INPUT=$(FINAL).odb PARASITICS=$(FINAL).spef MODEL_SDC=$(ABSTRACT_DIR)/model.sdc \
	  CORNER=$(1) CORNER_LIBS="$(call corner_libs,$(1))" CLOCK_PINS=$(if $(MODEL_CLOCK_PINS),$(MODEL_CLOCK_PINS)_$(1).log) \
	  timeout $(CHECK_TIMEOUT) $(PLACE_ROUTE) scripts/model_reference.tcl 2>&1 | tee $(CHECK_DIR)/model_reference_$(1).log
	grep -q '^MEAN ARRIVAL $(1) ' $(CHECK_DIR)/model_reference_$(1).log

endef

# Corner ($(1)), budget override ($(2)), the partition's arrivals ($(3)):
# one session of the top, which without arrivals gives the clock pins alone.
model_budget_session = INPUT=$(FINAL).odb PARASITICS=$(FINAL).spef BUDGET_SDC=$(BUDGET_SDC) BUDGET_OVERRIDE="$(2)" \
  CORNER=$(1) CORNER_LIBS="$(call corner_libs,$(1))" MODEL_REFERENCE=$(3) \
  timeout $(CHECK_TIMEOUT) $(PLACE_ROUTE) scripts/check_model_budgets.tcl

define model_clock_pin_session
	$(call model_budget_session,$(1),,) 2>&1 | tee $(MODEL_PIN_LOG)_$(1).log
	grep -q '^CLOCK PIN $(1) ' $(MODEL_PIN_LOG)_$(1).log

endef

model_reference:
	@$(call need_files,$(FINAL).odb $(FINAL).spef $(ABSTRACT_DIR)/model.sdc)
	@mkdir -p $(CHECK_DIR)
	$(foreach corner,$(MODEL_CORNERS),$(call model_reference_session,$(corner)))

model_arrivals:
	@$(call need_files,$(FINAL).odb $(FINAL).spef)
	@mkdir -p $(CHECK_DIR)
	$(foreach corner,$(MODEL_CORNERS),$(call model_clock_pin_session,$(corner)))
	$(MAKE) --no-print-directory LEVEL=$(MODEL_PARTITION) VARIANT= model_reference MODEL_CLOCK_PINS=$(MODEL_PIN_LOG)

check_model_budgets: model_arrivals
	@mkdir -p $(CHECK_DIR) && rm -f $(MODEL_LOG)
	$(foreach corner,$(MODEL_CORNERS),$(call model_budget_session,$(corner),,$(MODEL_ARRIVALS)_$(corner).log) >> $(MODEL_LOG) 2>&1 || true;)
	grep -v '^read \|^generated-by' $(MODEL_LOG)
	$(foreach corner,$(MODEL_CORNERS),grep -q '^MODEL BUDGET CHECK PASSED at $(corner)$$' $(MODEL_LOG) &&) true

check_model_budgets_bad: model_arrivals
	@mkdir -p $(CHECK_DIR) && rm -f $(CHECK_DIR)/model_budgets_bad.log
	$(call model_budget_session,slow,spine_input_max=690,$(MODEL_ARRIVALS)_slow.log) > $(CHECK_DIR)/model_budgets_bad.log 2>&1 || true
	if grep -q '^MODEL BUDGET CHECK PASSED' $(CHECK_DIR)/model_budgets_bad.log; then \
	  echo "the model budget check passed an input budget that the view can't meet"; exit 1; \
	fi
	grep -q '^FAIL  slow g_pipe\[0\]\.u_partition *inputs setup' $(CHECK_DIR)/model_budgets_bad.log
	@echo "failed on the faulty input, as it must: $(CHECK_DIR)/model_budgets_bad.log"
	$(call expect_failure,$(call model_budget_session,slow,,$(MODEL_BAD_ARRIVALS)),$(CHECK_DIR)/model_arrivals_bad.log,FAIL  no mean clock arrival of the partition for)

# ----------------------------------------------------------------------------
# Drivers of partition inputs
# ----------------------------------------------------------------------------
# The driver of each partition input that the top's ECO sizes for, and the
# partition pins that it reaches, from the level's netlist of CHECK_STAGE.
# Each column's configuration broadcast drives both of its partitions.
DRIVERS_LOG := $(CHECK_DIR)/partition_drivers.log

partition_drivers:
	@$(call need_files,$(CHECK_NETLIST) $(MACRO_LEFS))
	@mkdir -p $(CHECK_DIR)
	python3 scripts/partition_drivers.py --netlist $(CHECK_NETLIST) --partition $(MODEL_PARTITION) \
	  --lef $(CELL_LEFS) $(MACRO_LEFS) > $(DRIVERS_LOG)
	tail -n 1 $(DRIVERS_LOG)

# ----------------------------------------------------------------------------
# Sign-off of both levels
# ----------------------------------------------------------------------------
# Builds release 1.0's two levels to GDS with the partition's views, holds
# them to release 1.0's sums, and builds the top's release variant from the
# top's final database. The sign-off command then runs whole on the
# partition and on the release's top, and every project check follows. The
# partition runs first, since the top's power and levels checks read its
# whole run. The floorplan and the placed port budgets are checked on
# release 1.0's top, whose placement the release keeps. A failing level or
# check does not stop the rest. It is listed in failed_steps.txt, and the
# target fails if any is listed. SIGNOFF_FLAGS=--record writes the runs'
# figures into runs/. The IR split reads the two reports that the whole
# runs leave.
#
# A dry run (make -n signoff) prints the sign-off command and makes the
# builds and checks as dry runs of their own. Each sign-off run therefore
# stands on a recipe line without make, which a dry run only prints.
RELEASE_VARIANT    := release_1_1
SIGNOFF_CONFIGS    := lpm_partition carlow_lpm_eco
PARTITION_CHECKS   := check_scan check_reset check_shares check_floorplan
PLACED_TOP_CHECKS  := check_floorplan check_budgets
RELEASE_TOP_CHECKS := check_scan check_reset check_shares check_model_budgets check_flat_timing check_clock_report
SIGNOFF_FLAGS      ?=
SIGNOFF_FAILED     := $(BUILD_DIR)/signoff/failed_steps.txt

# Step ($(1)) whose failure is listed and does not stop the rest
keep_going = $(if $(DRY_RUN),,|| echo '$(1)' >> $(SIGNOFF_FAILED))

define signoff_level
$(SIGNOFF) run signoff/$(1).toml --out $(BUILD_DIR)/signoff/$(1) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
  2>&1 | tee $(BUILD_DIR)/signoff/$(1).log $(call keep_going,sign-off of $(1))

endef

.PHONY: signoff signoff_log

signoff:
	$(MAKE) LEVEL=carlow_lpm gds
	$(MAKE) LEVEL=carlow_lpm VARIANT=$(RELEASE_VARIANT) gds
	for level in lpm_partition carlow_lpm; do $(MAKE) LEVEL=$$level def; done
	@mkdir -p $(BUILD_DIR)/signoff && rm -f $(SIGNOFF_FAILED)
	$(MAKE) check_release_start $(call keep_going,release 1.0 sums)
	$(foreach config,$(SIGNOFF_CONFIGS),$(call signoff_level,$(config)))
	$(MAKE) -k LEVEL=lpm_partition $(PARTITION_CHECKS) $(call keep_going,checks of lpm_partition)
	$(MAKE) -k LEVEL=carlow_lpm $(PLACED_TOP_CHECKS) $(call keep_going,checks of the placed top of release 1.0)
	$(MAKE) -k LEVEL=carlow_lpm VARIANT=$(RELEASE_VARIANT) $(RELEASE_TOP_CHECKS) $(call keep_going,checks of the top)
	$(MAKE) check_ir IR_CONFIGURATIONS=carlow_lpm=carlow_lpm_eco \
	  IR_REPORTS="lpm_partition=$(BUILD_DIR)/signoff/lpm_partition/report.json carlow_lpm=$(BUILD_DIR)/signoff/carlow_lpm_eco/report.json" \
	  $(call keep_going,IR split)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "make signoff failed in:"; cat $(SIGNOFF_FAILED); exit 1; fi

# ----------------------------------------------------------------------------
# Sign-off with its log and exit status
# ----------------------------------------------------------------------------
# Runs the whole make signoff with the time (UTC) before each line of its
# output, into make_signoff.log, and keeps its exit status with the commit,
# the settings of the command line and the start and end times in
# make_signoff.status, which is begun before the run, so that a run that
# was stopped leaves it without an end and status. The target fails as
# make signoff does. SIGNOFF_LOG_GOAL runs another goal in its place.
SIGNOFF_LOG_GOAL ?= signoff
SIGNOFF_LOG       = $(BUILD_DIR)/signoff/make_$(SIGNOFF_LOG_GOAL).log
SIGNOFF_STATUS    = $(BUILD_DIR)/signoff/make_$(SIGNOFF_LOG_GOAL).status

ifeq ($(DRY_RUN),n)
signoff_log:
	$(MAKE) --no-print-directory $(SIGNOFF_LOG_GOAL)
else
signoff_log:
	@mkdir -p $(BUILD_DIR)/signoff
	@printf '%-8s %s\n' command "make $(SIGNOFF_LOG_GOAL) $(MAKEOVERRIDES)" \
	  commit "$$(git describe --always --dirty --abbrev=7)" start "$$(date -u +%FT%TZ)" > $(SIGNOFF_STATUS)
	@echo "make $(SIGNOFF_LOG_GOAL) started, log $(SIGNOFF_LOG)"
	@set +e; export TZ=UTC; \
	$(MAKE) --no-print-directory $(SIGNOFF_LOG_GOAL) 2>&1 | \
	  while IFS= read -r line || [ -n "$$line" ]; do printf '%(%T)T %s\n' -1 "$$line"; done > $(SIGNOFF_LOG); \
	status=$${PIPESTATUS[0]}; set -e; \
	echo "make $(SIGNOFF_LOG_GOAL) exit status $$status" >> $(SIGNOFF_LOG); \
	printf '%-8s %s\n' end "$$(date -u +%FT%TZ)" status $$status >> $(SIGNOFF_STATUS); \
	echo "make $(SIGNOFF_LOG_GOAL) ended with status $$status, log $(SIGNOFF_LOG)"; \
	exit $$status
endif

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Every view of both levels for chip integration, in one folder a level. Each
# level's make builds its views by the flow's own rules, so that nothing built
# is built again, and copies them there. None of them is committed.
#
# The views come from the level's final database HANDOFF_FINAL (.odb) and
# its DEF, netlist, GDS and SPEF of the same name, in HANDOFF_SOURCE_DIR,
# which is the level's build folder unless an ECO's database lies
# elsewhere, and from its abstract in HANDOFF_ABSTRACT_DIR.
HANDOFF_DIR          := $(BUILD_DIR)/handoff
HANDOFF_LEVELS       := lpm_partition carlow_lpm
HANDOFF_LEVEL_DIR    := $(HANDOFF_DIR)/$(LEVEL)
HANDOFF_SOURCE_DIR   ?= $(RESULT_DIR)
HANDOFF_FINAL        ?= $(HANDOFF_SOURCE_DIR)/final
HANDOFF_ABSTRACT_DIR ?= $(HANDOFF_SOURCE_DIR)/abstract
HANDOFF_MODES        := func shift
HANDOFF_CORNERS      := slow typical fast

# The parasitics are sign-off's own, one SPEF for each corner, taken from the
# level's sign-off run, which must have read the same final DEF. The flow's
# own extraction differs from sign-off's at the partition, and a missing or
# older run fails the views.
HANDOFF_SIGNOFF_DIR  ?= $(BUILD_DIR)/signoff/$(DESIGN_TOP)

# Sign-off's name of each corner ($(1)): SS, TT or FF.
signoff_corner = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))

# The constraints are written for each mode and corner, each in a session of
# that corner alone on that corner's parasitics, as sign-off reads them, so
# that every port budget names sign-off's register of reference at that
# corner.
HANDOFF_VIEWS        := $(addprefix $(HANDOFF_LEVEL_DIR)/$(DESIGN_TOP), .gds .lef .v \
                          $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
                          $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),_$(mode)_$(corner).sdc)))

define copy_view
	@mkdir -p $(@D)
	cp $< $@
endef

$(HANDOFF_LEVEL_DIR)/$(DESIGN_TOP).gds: $(HANDOFF_FINAL).gds
	$(copy_view)

$(HANDOFF_LEVEL_DIR)/$(DESIGN_TOP).lef: $(HANDOFF_ABSTRACT_DIR)/$(DESIGN_TOP).lef
	$(copy_view)

$(HANDOFF_LEVEL_DIR)/$(DESIGN_TOP)_%.lib: $(HANDOFF_ABSTRACT_DIR)/$(DESIGN_TOP)_%.lib
	$(copy_view)

$(HANDOFF_LEVEL_DIR)/$(DESIGN_TOP).v: $(HANDOFF_FINAL).v
	$(copy_view)

# The copy is rewritten only when sign-off's SPEF differs from it.
$(HANDOFF_LEVEL_DIR)/$(DESIGN_TOP)_%.spef: FORCE
	@mkdir -p $(@D)
	python3 scripts/handoff_parasitics.py --report $(HANDOFF_SIGNOFF_DIR)/report.json --layout $(HANDOFF_FINAL).def \
	  --corner $(call signoff_corner,$*) --spef $(HANDOFF_SIGNOFF_DIR)/parasitics/$(call signoff_corner,$*).spef \
	  --design $(DESIGN_TOP) --output $@

# Mode ($(1)) and corner ($(2)): the constraints written on the final wires,
# in OpenROAD on the final DEF, as sign-off reads the layout.
define handoff_sdc_rule
$(HANDOFF_LEVEL_DIR)/$(DESIGN_TOP)_$(1)_$(2).sdc: constraints/$(LEVEL)/$(1).sdc $(HANDOFF_FINAL).def \
    $(HANDOFF_LEVEL_DIR)/$(DESIGN_TOP)_$(2).spef $(SCRIPTS_DIR)/write_sdc.tcl
	@mkdir -p $$(@D) $(LOG_DIR)
	INPUT=$(HANDOFF_FINAL).def OUTPUT=$$@ MODE_SDC=$$< PARASITICS=$(HANDOFF_LEVEL_DIR)/$(DESIGN_TOP)_$(2).spef \
	  CORNER_LIBS="$(call corner_libs,$(2))" \
	  $(OPENROAD) -threads $(NUM_THREADS) $(SCRIPTS_DIR)/write_sdc.tcl 2>&1 | tee $(LOG_DIR)/handoff_$(1)_$(2)_sdc.log
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc_rule,$(mode),$(corner)))))

# The top's GDS must hold each partition's layout, placed once for each
# instance in the top's netlist, with the bounding box, instances and shapes
# of that partition's own GDS.
define check_merged_gds
	python3 -c 'import sys, klayout.db as db; \
	  top, block = db.Layout(), db.Layout(); top.read(sys.argv[1]); block.read(sys.argv[2]); name, wanted = sys.argv[3], int(sys.argv[4]); \
	  held, own = top.cell(name), block.cell(name); \
	  placed = 0 if held is None else sum(1 for inst in top.top_cell().each_inst() if inst.cell_index == held.cell_index()); \
	  content = lambda layout, cell: (str(cell.dbbox()), sum(1 for _ in cell.each_inst()), sum(cell.shapes(layer).size() for layer in layout.layer_indexes())); \
	  same = held is not None and own is not None and content(top, held) == content(block, own); \
	  passed = same and placed == wanted; \
	  print("%s  handoff  %s placed %d times in %s for %d instances, %s cell as in %s" % ("PASS" if passed else "FAIL", name, placed, sys.argv[1], wanted, "the same" if same else "not the same", sys.argv[2])); \
	  sys.exit(0 if passed else 1)' \
	  $(1) $(2) $(3) $$(grep -c '^ *$(3) ' $(HANDOFF_FINAL).v)
endef

# The clock latency table of the top, from the flat clock report of the func
# sessions at SS and FF, whose clock script also writes every sink. The
# sessions' commit and date name the run in the table.
CLOCK_LATENCY_DIR   := $(HANDOFF_LEVEL_DIR)/clock
CLOCK_LATENCY_SINKS := $(foreach corner,$(FLAT_CORNERS),$(CLOCK_LATENCY_DIR)/func_$(corner)/clock_sinks.tsv)
CLOCK_LATENCY_RUN   := $(CLOCK_LATENCY_DIR)/run.txt
CLOCK_LATENCY_CSV   := $(HANDOFF_LEVEL_DIR)/clock_latency.csv
CLOCK_LATENCY_RST   := $(HANDOFF_LEVEL_DIR)/clock_latency.rst

$(CLOCK_LATENCY_SINKS) $(CLOCK_LATENCY_RUN) &: $(HANDOFF_FINAL).gds scripts/clock_latency.tcl scripts/clock_report.tcl scripts/flat_timing.tcl
	$(MAKE) --no-print-directory LEVEL=$(LEVEL) check_clock_report FLAT_MODES=func \
	  FLAT_TOP_NETLIST=$(HANDOFF_FINAL).v FLAT_TOP_SPEF=$(HANDOFF_FINAL).spef \
	  FLAT_DIR=$(CLOCK_LATENCY_DIR) FLAT_CLOCK_SCRIPT=scripts/clock_latency.tcl
	echo "$$(git describe --always --dirty --abbrev=7) $$(date -u +%Y-%m-%d)" > $(CLOCK_LATENCY_RUN)

$(CLOCK_LATENCY_CSV) $(CLOCK_LATENCY_RST) &: $(CLOCK_LATENCY_SINKS) $(CLOCK_LATENCY_RUN) scripts/clock_latency.py
	read -r commit day < $(CLOCK_LATENCY_RUN); \
	python3 scripts/clock_latency.py \
	  --sinks   $(foreach corner,$(FLAT_CORNERS),$(corner)=$(CLOCK_LATENCY_DIR)/func_$(corner)/clock_sinks.tsv) \
	  --reports $(foreach corner,$(FLAT_CORNERS),$(corner)=$(CLOCK_LATENCY_DIR)/func_$(corner)/clock_report.rpt) \
	  --insertion $(CLOCK_INSERTION_LIMIT) --partition-skew $(PARTITION_SKEW_LIMIT) \
	  --block-skew $(BLOCK_SKEW_LIMIT) --sram-lead $(SRAM_LEAD_LIMIT) \
	  --commit $$commit --run "make handoff on $$day" \
	  --csv $(CLOCK_LATENCY_CSV) --rst $(CLOCK_LATENCY_RST) 2>&1 | tee $(CLOCK_LATENCY_DIR)/clock_latency.log

.PHONY: handoff handoff_views clock_latency_doc

# One level's views, each present and not empty. The top's clock latency
# table comes with them. Files of an earlier hand-off that are no view of
# this one, such as a single SPEF for every corner, are removed.
HANDOFF_KEPT := $(HANDOFF_VIEWS) $(if $(PARTITIONS),$(CLOCK_LATENCY_CSV) $(CLOCK_LATENCY_RST))

handoff_views: $(HANDOFF_VIEWS) $(if $(PARTITIONS),$(CLOCK_LATENCY_CSV))
	@for view in $^ $(if $(PARTITIONS),$(CLOCK_LATENCY_RST)); do \
	  test -s $$view || { echo "FAIL  handoff  $$view is missing or empty"; exit 1; }; \
	done
	@for file in $(HANDOFF_LEVEL_DIR)/*; do \
	  case " $(HANDOFF_KEPT) " in \
	    *" $$file "*) ;; \
	    *) if [ -f $$file ]; then rm $$file; echo "removed $$file, which is no view of this hand-off"; fi ;; \
	  esac; \
	done
	$(foreach p,$(PARTITIONS),$(call check_merged_gds,$(HANDOFF_LEVEL_DIR)/$(DESIGN_TOP).gds,$(HANDOFF_DIR)/$(p)/$(p).gds,$(p)))
	@echo "PASS  handoff  $(words $^) views of $(DESIGN_TOP) in $(HANDOFF_LEVEL_DIR)"

# Both levels, the partition first, since the top's views take its GDS.
# Each level's views are then timed against its sign-off run. The top's
# views are those of its release variant.
HANDOFF_VARIANT_carlow_lpm := $(RELEASE_VARIANT)

handoff:
	$(foreach level,$(HANDOFF_LEVELS),$(MAKE) --no-print-directory LEVEL=$(level) VARIANT=$(HANDOFF_VARIANT_$(level)) handoff_views &&) true
	@find $(HANDOFF_DIR) -mindepth 2 -maxdepth 2 -type f -printf '%12s  %p\n' | sort -k2
	status=0; \
	$(foreach level,$(HANDOFF_LEVELS),$(MAKE) --no-print-directory LEVEL=$(level) VARIANT=$(HANDOFF_VARIANT_$(level)) check_handoff_timing || status=1;) \
	exit $$status

# The table's reST copy in doc/, which doc/integration.rst includes.
clock_latency_doc:
	@$(call need_files,$(HANDOFF_DIR)/carlow_lpm/clock_latency.rst)
	cp $(HANDOFF_DIR)/carlow_lpm/clock_latency.rst doc/clock_latency.rst

# ----------------------------------------------------------------------------
# Hand-off views against sign-off
# ----------------------------------------------------------------------------
# The level's hand-off netlist, SPEF and SDC of each mode and corner are read
# in an sta session of that corner with the corner's Liberty, and at the top
# the partition's hand-off view. Every endpoint's worst setup and hold slack
# is compared with sign-off's session of the same mode and corner, and each
# port group and the registers' paths pass when every endpoint lies within
# the tolerance. Both timers read the same netlist, wires and constraints,
# so their slacks agree to the rounding of their tables, 1 fs in sign-off's.
# The tolerance of 0.1 ps is far above that and a tenth of the 1 ps step of
# the port budgets. A register of reference 1 ps from sign-off's moves every
# port slack by about as much, so it fails.
HANDOFF_CHECK_MODES   ?= $(HANDOFF_MODES)
HANDOFF_CHECK_CORNERS ?= $(HANDOFF_CORNERS)
HANDOFF_CHECK_SDC_DIR ?= $(HANDOFF_LEVEL_DIR)
HANDOFF_CHECK_DIR     ?= $(CHECK_DIR)/handoff_timing
HANDOFF_CHECK_LOG      = $(HANDOFF_CHECK_DIR)/handoff_timing.log
HANDOFF_TOLERANCE     := 0.1

# Mode ($(1)) and corner ($(2)): one session and its comparison.
define handoff_timing_session
HANDOFF_MODE=$(1) HANDOFF_CORNER=$(call signoff_corner,$(2)) HANDOFF_TOP=$(DESIGN_TOP) \
  HANDOFF_LIBS="$(call kit_libs,$(call signoff_corner,$(2)),$(FLAVOURS)) $(KIT_MACRO_LIBS) \
                $(foreach p,$(PARTITIONS),$(HANDOFF_DIR)/$(p)/$(p)_$(2).lib)" \
  HANDOFF_NETLIST=$(HANDOFF_LEVEL_DIR)/$(DESIGN_TOP).v HANDOFF_SPEF=$(HANDOFF_LEVEL_DIR)/$(DESIGN_TOP)_$(2).spef \
  HANDOFF_SDC=$(HANDOFF_CHECK_SDC_DIR)/$(DESIGN_TOP)_$(1)_$(2).sdc \
  HANDOFF_SLACKS=$(HANDOFF_CHECK_DIR)/$(1)_$(2).tsv HANDOFF_THREADS=$(CHECK_THREADS) \
  timeout $(CHECK_TIMEOUT) sta -no_splash -exit scripts/handoff_timing.tcl > $(HANDOFF_CHECK_DIR)/$(1)_$(2).log 2>&1 || true
python3 scripts/check_handoff_timing.py --name $(DESIGN_TOP)/$(1)/$(call signoff_corner,$(2)) \
  --log $(HANDOFF_CHECK_DIR)/$(1)_$(2).log --slacks $(HANDOFF_CHECK_DIR)/$(1)_$(2).tsv \
  --signoff $(HANDOFF_SIGNOFF_DIR)/timing/$(1)/$(call signoff_corner,$(2))/sta.tsv \
  --tolerance $(HANDOFF_TOLERANCE) >> $(if $(filter $(1),$(HANDOFF_PENDING_MODES)),$(HANDOFF_PENDING_LOG),$(HANDOFF_CHECK_LOG)) 2>&1 || true

endef

HANDOFF_CHECK_RUNS = $(foreach m,$(HANDOFF_CHECK_MODES),$(foreach c,$(HANDOFF_CHECK_CORNERS),$(m)_$(c)))

.PHONY: check_handoff_timing check_handoff_timing_bad

# The partition's shift views stand in the pending list as handoff_shift.
# While that row is listed, their sessions are run and printed but judged
# apart: they must still fail, or the row must go.
HANDOFF_PENDING_MODES := $(if $(filter lpm_partition,$(LEVEL)),$(if $(shell grep -s '^handoff_shift ' signoff/pending),shift))
HANDOFF_PENDING_LOG    = $(HANDOFF_CHECK_DIR)/handoff_timing_pending.log
HANDOFF_JUDGED_RUNS    = $(foreach m,$(filter-out $(HANDOFF_PENDING_MODES),$(HANDOFF_CHECK_MODES)),$(foreach c,$(HANDOFF_CHECK_CORNERS),$(m)_$(c)))

define handoff_pending_verdict
@sed 's/^FAIL /PENDING /' $(HANDOFF_PENDING_LOG)
@if ! grep -q '^FAIL' $(HANDOFF_PENDING_LOG); then \
  echo "FAIL  handoff  the $(HANDOFF_PENDING_MODES) views pass and the pending row handoff_shift must go"; exit 1; \
fi
@echo "PENDING  handoff  the $(HANDOFF_PENDING_MODES) views of $(DESIGN_TOP) stand in signoff/pending as handoff_shift"
endef

check_handoff_timing:
	@rm -rf $(HANDOFF_CHECK_DIR) && mkdir -p $(HANDOFF_CHECK_DIR)
	@touch $(HANDOFF_CHECK_LOG) $(HANDOFF_PENDING_LOG)
	$(foreach m,$(HANDOFF_CHECK_MODES),$(foreach c,$(HANDOFF_CHECK_CORNERS),$(call handoff_timing_session,$(m),$(c))))
	cat $(HANDOFF_CHECK_LOG)
	@test $$(grep -c '^HANDOFF TIMING PASSED' $(HANDOFF_CHECK_LOG)) -eq $(words $(HANDOFF_JUDGED_RUNS)) \
	  || { echo "FAIL  handoff  $(DESIGN_TOP)'s views differ from sign-off in some session, see $(HANDOFF_CHECK_LOG)"; exit 1; }
	@! grep -q '^FAIL' $(HANDOFF_CHECK_LOG)
	$(if $(HANDOFF_PENDING_MODES),$(handoff_pending_verdict))

# The top's SDC of func at slow with every port budget counted from a
# request register, which the clock tree puts 14 ps ahead of the
# mean arrival. The check must fail the port groups of that session.
HANDOFF_BAD_CASE := tests/cases/check_handoff_timing/request_reference.sed
HANDOFF_BAD_DIR   = $(BUILD_DIR)/carlow_lpm/checks/handoff_timing_bad
HANDOFF_BAD_SDC   = $(HANDOFF_BAD_DIR)/carlow_lpm_func_slow.sdc

check_handoff_timing_bad:
	@$(call need_files,$(HANDOFF_BAD_CASE) $(HANDOFF_DIR)/carlow_lpm/carlow_lpm_func_slow.sdc)
	@rm -rf $(HANDOFF_BAD_DIR) && mkdir -p $(HANDOFF_BAD_DIR)
	sed -f $(HANDOFF_BAD_CASE) $(HANDOFF_DIR)/carlow_lpm/carlow_lpm_func_slow.sdc > $(HANDOFF_BAD_SDC)
	! cmp -s $(HANDOFF_DIR)/carlow_lpm/carlow_lpm_func_slow.sdc $(HANDOFF_BAD_SDC)
	$(call expect_failure,$(MAKE) --no-print-directory LEVEL=carlow_lpm check_handoff_timing \
	  HANDOFF_CHECK_MODES=func HANDOFF_CHECK_CORNERS=slow HANDOFF_CHECK_SDC_DIR=$(HANDOFF_BAD_DIR) \
	  HANDOFF_CHECK_DIR=$(HANDOFF_BAD_DIR)/run,$(HANDOFF_BAD_DIR).log,FAIL  carlow_lpm/func/SS/rsp/setup)
	grep -q '^FAIL  carlow_lpm/func/SS/req/setup' $(HANDOFF_BAD_DIR).log
	grep -q '^PASS  carlow_lpm/func/SS/registers/setup' $(HANDOFF_BAD_DIR).log

# ----------------------------------------------------------------------------
# Clock latency table on faulty inputs
# ----------------------------------------------------------------------------
# Sink files and reports of a small block, written by the case's script: a
# valid case, which must pass, a group missing from a sink file and a sink
# line that is not parsed.
CLOCK_LATENCY_CASE    := tests/cases/check_clock_latency/clock_cases.py
CLOCK_LATENCY_BAD_DIR := $(BAD_DIR)/bad_latency

# Case ($(1)): the table's command on the case's files.
clock_latency_command = python3 scripts/clock_latency.py \
  --sinks   SS=$(CLOCK_LATENCY_BAD_DIR)/$(1)/SS.tsv FF=$(CLOCK_LATENCY_BAD_DIR)/$(1)/FF.tsv \
  --reports SS=$(CLOCK_LATENCY_BAD_DIR)/$(1)/SS.rpt FF=$(CLOCK_LATENCY_BAD_DIR)/$(1)/FF.rpt \
  --insertion 646 --partition-skew 60 --block-skew 120 --sram-lead 10 --commit none --run none \
  --csv $(CLOCK_LATENCY_BAD_DIR)/$(1).csv --rst $(CLOCK_LATENCY_BAD_DIR)/$(1).rst

.PHONY: check_clock_latency_bad

check_clock_latency_bad:
	@rm -rf $(CLOCK_LATENCY_BAD_DIR) && mkdir -p $(CLOCK_LATENCY_BAD_DIR)
	python3 $(CLOCK_LATENCY_CASE) $(CLOCK_LATENCY_BAD_DIR)
	$(call clock_latency_command,valid) > $(CLOCK_LATENCY_BAD_DIR)/valid.log 2>&1 \
	  || { cat $(CLOCK_LATENCY_BAD_DIR)/valid.log; echo "the latency table failed its valid case"; exit 1; }
	$(call expect_failure,$(call clock_latency_command,missing_group),$(CLOCK_LATENCY_BAD_DIR)/missing_group.log,FAIL  latency/FF/g_pipe)
	grep -qF 'FAIL  latency/FF/g_pipe[1].u_partition/result_macros  group missing from the sink file' \
	  $(CLOCK_LATENCY_BAD_DIR)/missing_group.log
	$(call expect_failure,$(call clock_latency_command,unparsed_line),$(CLOCK_LATENCY_BAD_DIR)/unparsed_line.log,FAIL  latency/SS  )
	grep -q '^FAIL  latency/SS  .* not parsed' $(CLOCK_LATENCY_BAD_DIR)/unparsed_line.log
