# ============================================================================
# Makefile  Build of the lookup engine by level and stage
# ============================================================================

SHELL        := bash
.SHELLFLAGS  := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

# A dry run (make -n) still runs every recipe line that calls make, and the
# lines marked +. DRY_RUN is n in one, so that such lines can leave out
# what a dry run must not do.
DRY_RUN      := $(findstring n,$(firstword -$(MAKEFLAGS)))

LEVEL        ?= lpm_partition
NUM_THREADS  ?= 4

BUILD_DIR    ?= build
LEVEL_DIR    := flow/$(LEVEL)
SCRIPTS_DIR  := flow/scripts
RESULT_DIR   := $(BUILD_DIR)/$(LEVEL)
STAMP_DIR    := $(RESULT_DIR)/stamps
LOG_DIR      := $(RESULT_DIR)/logs
REPORT_DIR   := $(RESULT_DIR)/reports
ABSTRACT_DIR := $(RESULT_DIR)/abstract
EQUIVALENCE_DIR := $(RESULT_DIR)/equivalence
SIM_DIR      := $(RESULT_DIR)/sim

include tools/tools.mk

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS    := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SIGNOFF_DIR  := /opt/signoff

# Liberty of one corner (SS, TT or FF) for the flavours given, LVT first.
kit_libs = $(foreach vt,$(2), \
             $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

FLAVOURS     := LVT RVT SLVT

# Weak and tapered cells crowd the pins. DFFHQx4, falling-edge and
# asynchronous flops have no scan twin, and latches have no place here.
DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICGx*DC*

# ----------------------------------------------------------------------------
# Stage settings
# ----------------------------------------------------------------------------
# Times are in ps. A level's config.mk, included below, may set its own
# values. Defaults are plain assignments, because a partition is built by a
# make of its own under the level above, whose exported values would
# otherwise stand in for the partition's.

# Scan stitch: chains of at most 300 flops (the plan, section 9). The scan
# outputs, tied low in the RTL, are driven by the chains.
SCAN_CHAIN_LENGTH  = 300
SCAN_OUTPUTS      := scan_out

# Clock tree: built to half of the partition's 60 ps skew limit, with the
# SRAM clock pins at most 10 ps ahead of the flops (the plan, section 6).
CLOCK_MAX_SKEW     = 30
CLOCK_SKEW_LIMIT   = 60
SRAM_LEAD_LIMIT    = 10

# A level that builds its own tree sets its insertion limit, window and
# request lead. They stay empty here, so that a partition built under the
# top does not take the top's values into its stamps and rebuild.
CLOCK_INSERTION_LIMIT =
CLOCK_WINDOW          =
CLOCK_REQUEST_LEAD    =

# A level that builds its own tree keeps its script beside its floorplan.
CLOCK_TREE_SCRIPT := $(or $(wildcard $(LEVEL_DIR)/clock_tree.tcl),$(SCRIPTS_DIR)/clock_tree.tcl)

# Repair behind the tree and on global routes. The hold margin covers the
# step from estimated to extracted wires and the few ps that flat timing
# reads worse than the partition alone.
SETUP_MARGIN       = 0
HOLD_MARGIN        = 10
HOLD_CELLS         =

# ECO: setup repair and power recovery on extracted wires keep a margin in
# ps for the nets that the ECO routes again, which left the broadcast into
# the queue's copies 0.6 ps short with none. Slew repair keeps one in
# percent of the limit.
ECO_SETUP_MARGIN   = 5
ECO_SLEW_MARGIN    = 5

# ECO at a level with partitions: the drivers of partition inputs are sized
# up where a partition's view leaves less than this floor in ps of its input
# budget at SS.
PARTITION_INPUT_FLOOR = 5

# ECO and final stage: the routed wires are extracted by the place and route
# tool's own extractor (native) or by OpenROAD's, as sign-off extracts them
# (openrcx). A level may have the ECO take out surplus hold cells.
EXTRACTION         = native
RC_EXTRACTOR       = openroad -no_init -exit -threads $(NUM_THREADS)
TRIM_HOLD_CELLS    = 0

# ECO and final stage: a level may have the constraints read again on the
# extracted wires, so that the port budgets count from the mean arrival on
# them, and may take SLVT cells to LVT on the routed wires where the setup
# slack through them stays above a floor in ps. Both are off here.
BUDGETS_ON_WIRES    = 0
SLVT_RECOVERY_SLACK =

# Global route: overflow stops the flow, unless ALLOW_CONGESTION=1 hands it
# to the detailed router. A level may add its own layer adjustments.
ALLOW_CONGESTION   = 0
ROUTE_SETTINGS    := $(wildcard $(LEVEL_DIR)/route_settings.tcl)

# GDS: streamed by KLayout.
STREAM            := klayout -zz

export LEVEL NUM_THREADS DESIGN_TOP RTL_FILES PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS \
       SLOW_LIBS FAST_LIBS SYNTH_LIBS MACRO_LIBS DONT_USE SDC_FILE SIGNOFF_DIR \
       SCRIPTS_DIR REPORT_DIR KIT_MACROS RESET_INPUTS PLACE_DENSITY \
       SCAN_CHAIN_LENGTH SCAN_CHAINS_FILE CLOCK_MAX_SKEW CLOCK_SKEW_LIMIT SRAM_LEAD_LIMIT \
       SETUP_MARGIN HOLD_MARGIN ALLOW_CONGESTION LEVEL_DIR \
       CLOCK_INSERTION_LIMIT CLOCK_WINDOW CLOCK_REQUEST_LEAD HOLD_CELLS ECO_SETUP_MARGIN ECO_SLEW_MARGIN \
       EXTRACTION RC_EXTRACTOR TRIM_HOLD_CELLS BUDGETS_ON_WIRES SLVT_RECOVERY_SLACK \
       PARTITION_INPUT_FLOOR PARTITION_BUDGET_SDC

# ----------------------------------------------------------------------------
# Level
# ----------------------------------------------------------------------------
include $(LEVEL_DIR)/config.mk

ifneq ($(filter $(LEVEL),$(PARTITIONS)),)
$(error $(LEVEL) lists itself among its partitions)
endif

# Hardened partitions enter as their abstract and timing views.
partition_view = $(BUILD_DIR)/$(1)/abstract/$(1)$(2)

MACRO_LEFS   := $(foreach m,$(KIT_MACROS),$(PLATFORM_DIR)/lef/$(m).lef) \
                $(foreach p,$(PARTITIONS),$(call partition_view,$(p),.lef))
KIT_MACRO_LIBS := $(foreach m,$(KIT_MACROS),$(LIB_DIR)/$(m).lib)

SLOW_LIBS    := $(call kit_libs,SS,$(FLAVOURS)) $(KIT_MACRO_LIBS) \
                $(foreach p,$(PARTITIONS),$(call partition_view,$(p),_slow.lib))
TYPICAL_LIBS := $(call kit_libs,TT,$(FLAVOURS)) $(KIT_MACRO_LIBS) \
                $(foreach p,$(PARTITIONS),$(call partition_view,$(p),_typical.lib))
FAST_LIBS    := $(call kit_libs,FF,$(FLAVOURS)) $(KIT_MACRO_LIBS) \
                $(foreach p,$(PARTITIONS),$(call partition_view,$(p),_fast.lib))

SYNTH_LIBS   := $(call kit_libs,SS,$(FLAVOURS))
MACRO_LIBS   := $(KIT_MACRO_LIBS) $(foreach p,$(PARTITIONS),$(call partition_view,$(p),_slow.lib))

SDC_FILE     := constraints/$(LEVEL)/func.sdc

# The partitions' budgets and mean clock arrival at SS, for the ECO.
PARTITION_BUDGET_SDC  := $(if $(PARTITIONS),constraints/$(firstword $(PARTITIONS))/func.sdc)
PARTITION_ARRIVAL_LOG := $(BUILD_DIR)/$(firstword $(PARTITIONS))/checks/model_reference_slow.log

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# build/ outlives the checkout, so a stage is redone when the content of its
# inputs changes, not their dates. Each stamp holds the sums of the stage's
# files and the values of its settings, and is rewritten only when they differ.
#
# Paths in the build folder are written as under build/, its default name,
# so that the same content in a build folder of another name gives the
# same stamps and starts no stage again.
BUILD_PATTERN := $(shell printf '%s' '$(BUILD_DIR)' | sed 's/[][\.*^$$|]/\\&/g')

# The stamps decide which stages a run redoes, so their rules are marked +
# and run in a dry run too. A dry run rewrites a stamp whose content
# changed and writes no new one. It can't know what a stage would write, so
# it sums the files as they stand and passes over a stamp whose file is not
# yet built.
define stamp
	@$(if $(DRY_RUN),for file in $@ $(filter-out FORCE,$^); do test -e $$file || exit 0; done; )\
	content=$$({ md5sum $(filter-out FORCE,$^); $(foreach v,$(1),echo '$(v) = $($(v))';) } | \
	  sed 's| $(BUILD_PATTERN)/| build/|g'); \
	if [ "$$content" != "$$(cat $@ 2>/dev/null)" ]; then \
	  mkdir -p $(@D) && printf '%s\n' "$$content" > $@ && echo "$(@F) changed"; \
	fi
endef

FORCE:

# Every layout session loads the shared script and the level's own, if any.
SESSION_SCRIPTS := $(SCRIPTS_DIR)/load.tcl $(wildcard $(LEVEL_DIR)/session.tcl)

# A partition's views enter the stamps by their content, since the top's
# make writes them anew, with new dates, each time it runs.
$(STAMP_DIR)/synth.md5: $(RTL_FILES) $(SDC_FILE) tools/synth.tcl tools/tools.mk $(filter $(BUILD_DIR)/%,$(MACRO_LIBS)) FORCE
	+$(call stamp,DESIGN_TOP RTL_FILES RESET_INPUTS SYNTH_LIBS MACRO_LIBS DONT_USE)

$(STAMP_DIR)/floorplan.md5: $(LEVEL_DIR)/floorplan.tcl $(SESSION_SCRIPTS) $(SDC_FILE) \
                            $(filter $(BUILD_DIR)/%,$(MACRO_LEFS) $(SLOW_LIBS) $(FAST_LIBS)) FORCE
	+$(call stamp,SLOW_LIBS FAST_LIBS MACRO_LEFS)

$(STAMP_DIR)/pdn.md5: $(LEVEL_DIR)/pdn.tcl $(SESSION_SCRIPTS) FORCE
	+$(call stamp)

$(STAMP_DIR)/scan.md5: $(SCRIPTS_DIR)/scan_swap.tcl $(SESSION_SCRIPTS) FORCE
	+$(call stamp)

$(STAMP_DIR)/global_place.md5: $(SCRIPTS_DIR)/global_place.tcl $(SESSION_SCRIPTS) $(SDC_FILE) FORCE
	+$(call stamp,PLACE_DENSITY)

$(STAMP_DIR)/scan_stitch.md5: $(SCRIPTS_DIR)/scan_stitch.tcl $(SCRIPTS_DIR)/common.tcl $(SESSION_SCRIPTS) $(SDC_FILE) FORCE
	+$(call stamp,SCAN_CHAIN_LENGTH RESET_INPUTS)

$(STAMP_DIR)/detail_place.md5: $(SCRIPTS_DIR)/detail_place.tcl $(SCRIPTS_DIR)/common.tcl $(SESSION_SCRIPTS) $(SDC_FILE) FORCE
	+$(call stamp)

$(STAMP_DIR)/clock_tree.md5: $(CLOCK_TREE_SCRIPT) $(SCRIPTS_DIR)/common.tcl $(SESSION_SCRIPTS) $(SDC_FILE) FORCE
	+$(call stamp,CLOCK_MAX_SKEW CLOCK_SKEW_LIMIT SRAM_LEAD_LIMIT SETUP_MARGIN HOLD_MARGIN HOLD_CELLS CLOCK_INSERTION_LIMIT CLOCK_WINDOW CLOCK_REQUEST_LEAD)

$(STAMP_DIR)/global_route.md5: $(SCRIPTS_DIR)/global_route.tcl $(SCRIPTS_DIR)/common.tcl $(SESSION_SCRIPTS) $(SDC_FILE) $(ROUTE_SETTINGS) FORCE
	+$(call stamp,SETUP_MARGIN HOLD_MARGIN HOLD_CELLS CLOCK_SKEW_LIMIT SRAM_LEAD_LIMIT ALLOW_CONGESTION)

$(STAMP_DIR)/detail_route.md5: $(SCRIPTS_DIR)/detail_route.tcl $(SESSION_SCRIPTS) $(SDC_FILE) FORCE
	+$(call stamp)

$(STAMP_DIR)/eco.md5: $(SCRIPTS_DIR)/eco.tcl $(SCRIPTS_DIR)/common.tcl $(SCRIPTS_DIR)/extraction.tcl $(SCRIPTS_DIR)/extract_def.tcl $(SESSION_SCRIPTS) $(SDC_FILE) $(PARTITION_BUDGET_SDC) FORCE
	+$(call stamp,ECO_SETUP_MARGIN HOLD_MARGIN HOLD_CELLS ECO_SLEW_MARGIN EXTRACTION TRIM_HOLD_CELLS BUDGETS_ON_WIRES SLVT_RECOVERY_SLACK PARTITION_INPUT_FLOOR)

$(STAMP_DIR)/final.md5: $(SCRIPTS_DIR)/final.tcl $(SCRIPTS_DIR)/common.tcl $(SCRIPTS_DIR)/extraction.tcl $(SCRIPTS_DIR)/extract_def.tcl $(SESSION_SCRIPTS) $(SDC_FILE) FORCE
	+$(call stamp,CLOCK_SKEW_LIMIT SRAM_LEAD_LIMIT EXTRACTION BUDGETS_ON_WIRES)

$(STAMP_DIR)/gds.md5: $(SCRIPTS_DIR)/stream_gds.py FORCE
	+$(call stamp,TECH_LEF CELL_LEFS MACRO_LEFS CELL_GDS KIT_MACROS)

$(STAMP_DIR)/abstract.md5: $(SCRIPTS_DIR)/abstract.tcl $(SDC_FILE) FORCE
	+$(call stamp,ABSTRACT_STAGE)

$(STAMP_DIR)/def.md5: $(SCRIPTS_DIR)/write_def.tcl FORCE
	+$(call stamp)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# One layout session per stage: it reads the previous database (INPUT) and
# writes its own (OUTPUT), with a log in logs/. A rule with several targets
# names its database, since $@ is whichever target was asked for.
#
# The targets of a session that writes several files are grouped. In a dry
# run GNU make 4.4 reads a group's dates anew once its recipe is printed,
# and would then show none of the stages behind it, so a dry run takes such
# targets one by one and may print their session more than once.
GROUPED := $(if $(DRY_RUN),:,&:)

define layout_stage
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	INPUT=$(2) OUTPUT=$(or $(4),$@) $(PLACE_ROUTE) $(1) 2>&1 | tee $(LOG_DIR)/$(3).log
endef

$(RESULT_DIR)/1_synth.v: $(STAMP_DIR)/synth.md5
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	SYNTH_NETLIST=$@ SYNTH_STAGES=$(EQUIVALENCE_DIR)/inputs/stages \
	  $(SYNTHESIZE) 2>&1 | tee $(LOG_DIR)/1_synth.log

# The layout follows the netlist's content, so an RTL change that synthesis
# drops, such as a simulation check, leaves the layout as it is.
$(STAMP_DIR)/netlist.md5: $(RESULT_DIR)/1_synth.v FORCE
	+$(call stamp)

$(RESULT_DIR)/2_floorplan.odb: $(STAMP_DIR)/netlist.md5 $(STAMP_DIR)/floorplan.md5
	$(call layout_stage,$(LEVEL_DIR)/floorplan.tcl,$(RESULT_DIR)/1_synth.v,2_floorplan)

$(RESULT_DIR)/3_pdn.odb: $(RESULT_DIR)/2_floorplan.odb $(STAMP_DIR)/pdn.md5
	$(call layout_stage,$(LEVEL_DIR)/pdn.tcl,$<,3_pdn)

$(RESULT_DIR)/4_scan.odb: $(RESULT_DIR)/3_pdn.odb $(STAMP_DIR)/scan.md5
	$(call layout_stage,$(SCRIPTS_DIR)/scan_swap.tcl,$<,4_scan)

$(RESULT_DIR)/5_1_global_place.odb: $(RESULT_DIR)/4_scan.odb $(STAMP_DIR)/global_place.md5
	$(call layout_stage,$(SCRIPTS_DIR)/global_place.tcl,$<,5_1_global_place)

# The chain file lists every chain's flops in order, for the shift simulation.
SCAN_CHAINS_FILE := $(RESULT_DIR)/scan_chains.tsv

$(RESULT_DIR)/5_2_scan_stitch.odb $(SCAN_CHAINS_FILE) $(GROUPED) $(RESULT_DIR)/5_1_global_place.odb $(STAMP_DIR)/scan_stitch.md5
	$(call layout_stage,$(SCRIPTS_DIR)/scan_stitch.tcl,$<,5_2_scan_stitch,$(RESULT_DIR)/5_2_scan_stitch.odb)

$(RESULT_DIR)/6_detail_place.odb $(RESULT_DIR)/6_detail_place.v $(GROUPED) $(RESULT_DIR)/5_2_scan_stitch.odb $(STAMP_DIR)/detail_place.md5
	$(call layout_stage,$(SCRIPTS_DIR)/detail_place.tcl,$<,6_detail_place,$(RESULT_DIR)/6_detail_place.odb)

$(RESULT_DIR)/7_clock_tree.odb: $(RESULT_DIR)/6_detail_place.odb $(STAMP_DIR)/clock_tree.md5
	$(call layout_stage,$(CLOCK_TREE_SCRIPT),$<,7_clock_tree)

$(RESULT_DIR)/8_global_route.odb: $(RESULT_DIR)/7_clock_tree.odb $(STAMP_DIR)/global_route.md5
	$(call layout_stage,$(SCRIPTS_DIR)/global_route.tcl,$<,8_global_route)

$(RESULT_DIR)/9_detail_route.odb: $(RESULT_DIR)/8_global_route.odb $(STAMP_DIR)/detail_route.md5
	$(call layout_stage,$(SCRIPTS_DIR)/detail_route.tcl,$<,9_detail_route)

# The routed database is repaired on extracted wires, as an ECO of its own.
# At a level with partitions, the ECO sizes the top's drivers of partition
# inputs from the partition's mean clock arrival at SS, which its routed
# layout gives.
$(RESULT_DIR)/9_1_eco.odb: $(RESULT_DIR)/9_detail_route.odb $(STAMP_DIR)/eco.md5
	$(foreach p,$(PARTITIONS),$(MAKE) --no-print-directory LEVEL=$(p) model_reference &&) true
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	PARTITION_MEAN_ARRIVAL="$(if $(PARTITIONS),$$(sed -n 's/^MEAN ARRIVAL slow //p' $(PARTITION_ARRIVAL_LOG)))" \
	  INPUT=$< OUTPUT=$@ $(PLACE_ROUTE) $(SCRIPTS_DIR)/eco.tcl 2>&1 | tee $(LOG_DIR)/9_1_eco.log

# The last stage fills the rows and writes the hand-off database, DEF,
# netlist, parasitics and constraints.
FINAL := $(RESULT_DIR)/final

$(FINAL).odb $(FINAL).def $(FINAL).v $(FINAL).spef $(FINAL).sdc $(GROUPED) $(RESULT_DIR)/9_1_eco.odb $(STAMP_DIR)/final.md5
	$(call layout_stage,$(SCRIPTS_DIR)/final.tcl,$<,final,$(FINAL).odb)

# The GDS is streamed from the final DEF with the kit's cell layouts, and a
# level above takes its partitions' GDS too. The kit's macros have no
# layout and stay as empty cells.
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
            $(foreach p,$(PARTITIONS),$(BUILD_DIR)/$(p)/final.gds)

$(FINAL).gds: $(FINAL).def $(STAMP_DIR)/gds.md5 $(filter $(BUILD_DIR)/%,$(CELL_GDS))
	@mkdir -p $(LOG_DIR)
	$(STREAM) -rd design=$(DESIGN_TOP) -rd def=$< -rd output=$@ \
	  -rd technology=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	  -rd layouts="$(CELL_GDS)" -rd empty="$(KIT_MACROS)" \
	  -r $(SCRIPTS_DIR)/stream_gds.py 2>&1 | tee $(LOG_DIR)/final_gds.log

# DEF of any stage, for tools that can't read the router's database.
$(RESULT_DIR)/%.def: $(RESULT_DIR)/%.odb $(STAMP_DIR)/def.md5
	$(call layout_stage,$(SCRIPTS_DIR)/write_def.tcl,$<,$*_def)

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# The partition's LEF and one Liberty view a corner, each corner in a session
# of its own. The views are timed from a copy of the SDC without driving
# cells, which would otherwise count into every arc of the model.
ABSTRACT_STAGE ?= final

$(ABSTRACT_DIR)/model.sdc: $(STAMP_DIR)/abstract.md5
	@mkdir -p $(@D)
	{ echo "# Generated by the Makefile from $(SDC_FILE) without set_driving_cell"; \
	  grep -v '^ *set_driving_cell' $(SDC_FILE); } > $@

corner_libs = $(if $(filter slow,$(1)),$(SLOW_LIBS),$(if $(filter fast,$(1)),$(FAST_LIBS),$(TYPICAL_LIBS)))

define abstract_session
	@mkdir -p $(LOG_DIR)
	INPUT=$< OUTPUT=$(ABSTRACT_DIR)/$(DESIGN_TOP)_$(1).lib CORNER=$(1) CORNER_LIBS="$(call corner_libs,$(1))" \
	  MODEL_SDC=$(ABSTRACT_DIR)/model.sdc $(2) \
	  $(PLACE_ROUTE) $(SCRIPTS_DIR)/abstract.tcl 2>&1 | tee $(LOG_DIR)/abstract_$(1).log
endef

ABSTRACT_INPUTS := $(RESULT_DIR)/$(ABSTRACT_STAGE).odb $(ABSTRACT_DIR)/model.sdc

$(ABSTRACT_DIR)/$(DESIGN_TOP).lef $(ABSTRACT_DIR)/$(DESIGN_TOP)_slow.lib $(GROUPED) $(ABSTRACT_INPUTS)
	$(call abstract_session,slow,LEF_OUTPUT=$(ABSTRACT_DIR)/$(DESIGN_TOP).lef)

$(ABSTRACT_DIR)/$(DESIGN_TOP)_typical.lib: $(ABSTRACT_INPUTS)
	$(call abstract_session,typical)

$(ABSTRACT_DIR)/$(DESIGN_TOP)_fast.lib: $(ABSTRACT_INPUTS)
	$(call abstract_session,fast)

# A level above builds the partitions' views and GDS first, by a make of
# their own.
define partition_rule
$(foreach v,.lef _slow.lib _typical.lib _fast.lib,$(call partition_view,$(1),$(v))) &: FORCE
	$$(MAKE) LEVEL=$(1) abstract

$(BUILD_DIR)/$(1)/final.gds: FORCE
	$$(MAKE) LEVEL=$(1) gds
endef
$(foreach p,$(PARTITIONS),$(eval $(call partition_rule,$(p))))

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# The last netlist of the flow against the RTL.
EQUIVALENCE_NETLIST ?= $(FINAL).v

equivalence: $(EQUIVALENCE_NETLIST)
	$(call check_equivalence,$<,$(EQUIVALENCE_DIR))

# The placed design and the level's scripts against the floorplan targets,
# in an OpenROAD session on the DEF. A level above reads its partition's
# abstract, a partition its own.
OPENROAD           := openroad -no_init -exit
FLOORPLAN_ABSTRACT := $(if $(PARTITIONS),$(call partition_view,$(firstword $(PARTITIONS)),.lef),$(ABSTRACT_DIR)/$(DESIGN_TOP).lef)

check_floorplan: $(RESULT_DIR)/6_detail_place.def $(FLOORPLAN_ABSTRACT)
	@mkdir -p $(LOG_DIR)
	FLOORPLAN_DEF=$< FLOORPLAN_ABSTRACT=$(FLOORPLAN_ABSTRACT) \
	  $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOG_DIR)/check_floorplan.log

# Every run of the level's bench, as the design's description lists them,
# on the RTL. A run passes only if its last line is BENCH PASS.
DESIGN_JSON := designs/$(LEVEL).json

# The kit has no model of the clock gate cell that lpm_clock_gate takes, so
# the project's own model joins the files. Sign-off brings its own.
CLOCK_GATE_MODEL := tb/ICGx2_ASAP7_75t_L.sv

sim: $(DESIGN_JSON)
	@mkdir -p $(SIM_DIR)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' \
	  $< > $(SIM_DIR)/files.f
	echo $(CLOCK_GATE_MODEL) >> $(SIM_DIR)/files.f
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(d["bench"]["top"]); print("\n".join(d["bench"]["plusargs"]))' \
	  $< > $(SIM_DIR)/runs.txt
	{ read -r bench; run=0; \
	  while read -r plusargs; do \
	    run=$$((run + 1)); \
	    $(call simulate,$(SIM_DIR)/files.f,$$bench,$$plusargs) 2>&1 | tee $(SIM_DIR)/run_$$run.log; \
	    tail -n 1 $(SIM_DIR)/run_$$run.log | grep -qx 'BENCH PASS'; \
	  done; } < $(SIM_DIR)/runs.txt

# The runs of the level's own bench under its quiet top, which binds the
# enable checks of the interface specification, section 10, into every
# clock gate cell and SRAM macro. The sign-off's bench may not reach inside
# the design, so the checks stand in a top of their own. The partition's
# own bench is the sign-off's extra bench of that level. A run fails on any
# %Error line.
ENABLE_DIR := $(RESULT_DIR)/enable_checks

enable_checks: $(DESIGN_JSON) signoff/$(LEVEL).toml
	@mkdir -p $(ENABLE_DIR)
	python3 -c 'import json, sys, tomllib; \
	  design = json.load(open(sys.argv[1])); level = tomllib.load(open(sys.argv[2], "rb")); top = sys.argv[3] + "_tb"; \
	  benches = [design["bench"]] + level.get("extra_bench", []); bench = next(b for b in benches if b["top"] == top); \
	  open(sys.argv[4] + "/files.f", "w").write("\n".join(design["files"] + bench["files"] + sys.argv[5:]) + "\n"); \
	  open(sys.argv[4] + "/runs.txt", "w").write("\n".join(bench["plusargs"]) + "\n")' \
	  $(DESIGN_JSON) signoff/$(LEVEL).toml $(DESIGN_TOP) $(ENABLE_DIR) \
	  $(CLOCK_GATE_MODEL) tb/lpm_quiet_check.sv tb/$(DESIGN_TOP)_quiet_tb.sv
	run=0; \
	while read -r plusargs; do \
	  run=$$((run + 1)); \
	  $(call simulate,$(ENABLE_DIR)/files.f,$(DESIGN_TOP)_quiet_tb,$$plusargs) 2>&1 | tee $(ENABLE_DIR)/run_$$run.log; \
	  ! grep -q '%Error\|^ERROR\|quiet cycle\|reads and writes nothing' $(ENABLE_DIR)/run_$$run.log; \
	  tail -n 1 $(ENABLE_DIR)/run_$$run.log | grep -qx 'BENCH PASS'; \
	done < $(ENABLE_DIR)/runs.txt
	@echo "ENABLE CHECKS PASSED $(DESIGN_TOP)"

# The partition's enable checks on a stage whose clock gate is held open,
# which must fail the first run with a gate open in a quiet cycle.
ENABLE_BAD_DIR := $(RESULT_DIR)/enable_checks_bad

enable_checks_bad: enable_checks
	@mkdir -p $(ENABLE_BAD_DIR)
	sed -f tests/cases/check_enable/stage_gate_open.sed rtl/lpm_stage.sv > $(ENABLE_BAD_DIR)/lpm_stage.sv
	! cmp -s rtl/lpm_stage.sv $(ENABLE_BAD_DIR)/lpm_stage.sv
	sed 's|^rtl/lpm_stage.sv$$|$(ENABLE_BAD_DIR)/lpm_stage.sv|' $(ENABLE_DIR)/files.f > $(ENABLE_BAD_DIR)/files.f
	! $(call simulate,$(ENABLE_BAD_DIR)/files.f,$(DESIGN_TOP)_quiet_tb,$$(head -n 1 $(ENABLE_DIR)/runs.txt)) > $(ENABLE_BAD_DIR)/run.log 2>&1
	grep -q 'is enabled in a quiet cycle' $(ENABLE_BAD_DIR)/run.log
	@echo "ENABLE CHECKS FAILED on the open stage gate, as they must"

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: FORCE synth floorplan pdn scan global_place scan_stitch detail_place place clock_tree global_route detail_route eco final gds abstract def check_floorplan bumps check_bumps equivalence sim enable_checks enable_checks_bad clean

synth:        $(RESULT_DIR)/1_synth.v
floorplan:    $(RESULT_DIR)/2_floorplan.odb
pdn:          $(RESULT_DIR)/3_pdn.odb
scan:         $(RESULT_DIR)/4_scan.odb
global_place: $(RESULT_DIR)/5_1_global_place.odb
scan_stitch:  $(RESULT_DIR)/5_2_scan_stitch.odb
detail_place: $(RESULT_DIR)/6_detail_place.odb
clock_tree:   $(RESULT_DIR)/7_clock_tree.odb
global_route: $(RESULT_DIR)/8_global_route.odb
detail_route: $(RESULT_DIR)/9_detail_route.odb
eco:          $(RESULT_DIR)/9_1_eco.odb
final:        $(FINAL).odb
gds:          $(FINAL).gds
place:        detail_place

abstract: $(foreach c,slow typical fast,$(ABSTRACT_DIR)/$(DESIGN_TOP)_$(c).lib) $(ABSTRACT_DIR)/$(DESIGN_TOP).lef

# make def STAGE=5_1_global_place writes that stage's DEF. The default is the
# placed stage, which the early sign-off reads; the final DEF comes with the
# final stage.
STAGE ?= 6_detail_place
def: $(RESULT_DIR)/$(STAGE).def

# The top's sign-off configuration takes its drop analysis's sources from
# the bumps that the grid stage writes. make bumps copies them into signoff/,
# and check_bumps fails when the committed copy is not the build's.
BUMPS_BUILT  := $(RESULT_DIR)/3_pdn.bumps.toml
BUMPS_COPY   ?= signoff/$(DESIGN_TOP).bumps.toml

bumps: $(RESULT_DIR)/3_pdn.odb
	cp $(BUMPS_BUILT) $(BUMPS_COPY)

check_bumps:
	@test -r $(BUMPS_BUILT) || { echo "FAIL  bumps  $(BUMPS_BUILT) is missing"; exit 1; }
	@cmp $(BUMPS_BUILT) $(BUMPS_COPY) || { echo "FAIL  bumps  $(BUMPS_COPY) is not the grid's"; exit 1; }
	@echo "PASS  bumps  $(BUMPS_COPY) is the grid's"

clean:
	rm -rf $(RESULT_DIR)

# ----------------------------------------------------------------------------
# Test command
# ----------------------------------------------------------------------------
include scripts/checks.mk
include eco/eco.mk
include tests/ci.mk
