# ============================================================================
# tools.mk  Commands of the team's tools for the Makefile
# ============================================================================

# Synthesis
SYNTHESIZE  = gatesyn tools/synth.tcl

# Place and route, one Tcl script a session
PLACE_ROUTE = laypnr -exit -no_splash -threads $(NUM_THREADS)

# Simulation of one run of a bench: the file list, the bench's top, plusargs
simulate    = poppy sim -f $(1) --top $(2) $(3)

# Four-state run of a gate-level bench from X, in the folder ($(1)) that
# holds its harness include, which the simulator seeks in its working
# folder first: the file list with full paths ($(2)), the bench's top ($(3)),
# plusargs ($(4)). The kit's cell models run without their specify blocks.
# The run is stopped after CHECK_TIMEOUT seconds and then fails.
simulate_netlist = (cd $(1) && timeout $(CHECK_TIMEOUT) poppy sim -f $(abspath $(2)) --top $(3) \
                      -nospecify --threads $(CHECK_THREADS) $(4))

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# Proves a netlist ($(1)) equal to the level's RTL, in a folder ($(2)) that
# holds the synthesis stages in inputs/stages. The checker refuses paths
# through links and inputs in its working folder, so it runs in the real
# folder with every input one folder below. Macros and partitions are
# compared at their pins, and the test controls are held at 0. The scan
# outputs, which the RTL ties low and the layout stitches, are taken off
# the reference and made inner wires of the netlist's copy.
define check_equivalence
	@mkdir -p $(2)/inputs
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); head, body = text.split(");", 1); name, ports = head.split("(", 1); \
	  kept = [port.strip() for port in ports.split(",") if port.strip() not in sys.argv[3:]]; \
	  body = re.sub(r"^(\s*)output(\s[^;]*\b(?:" + "|".join(sys.argv[3:] or ["$$^"]) + r");)", r"\1wire\2", body, flags=re.M); \
	  open(sys.argv[2], "w").write(name + "(" + ",\n    ".join(kept) + ");" + body)' \
	  $(1) $(2)/inputs/netlist.v $(SCAN_OUTPUTS)
	gatesyn ref --top $(DESIGN_TOP) $(foreach library,$(SYNTH_LIBS) $(MACRO_LIBS),--lib $(library)) \
	  $(foreach port,$(SCAN_OUTPUTS),--remove-port $(port)) \
	  --findings $(2)/inputs/findings.txt -o $(2)/inputs/reference.v $(RTL_FILES)
	{ echo "input_paths:"; \
	  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"; \
	  echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"; \
	  echo "verilog_design1_top: $(DESIGN_TOP)"; \
	  echo "verilog_design2_top: $(DESIGN_TOP)"; \
	  echo "liberty_files: [$$(printf "'%s', " $(abspath $(SYNTH_LIBS) $(MACRO_LIBS)) | sed 's/, $$//')]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {$$(printf '%s: 0, ' $(TEST_CONTROLS) | sed 's/, $$//')}"; \
	  echo "hints: ['inputs/stages']"; \
	  echo "threads: $(NUM_THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: report.json"; \
	  echo "log_file: check.log"; } > $(2)/job.yaml
	cd $(realpath $(2)) && eqcheck --config job.yaml
endef

# A run of check_equivalence in the folder ($(1)) that found the designs
# different: eqcheck's verdict line in its log. A run that ended without a
# verdict does not match.
equivalence_refuted = grep -q 'Verdict: NOT-EQUIVALENT' $(1)/check.log

# ----------------------------------------------------------------------------
# Presence
# ----------------------------------------------------------------------------
# The test command fails at once when a tool of the flow is missing.
TOOL_COMMANDS = gatesyn laypnr poppy eqcheck

check_tools = for command in $(TOOL_COMMANDS); do \
                command -v $$command > /dev/null || { echo "required command $$command is not installed"; exit 1; }; \
              done
