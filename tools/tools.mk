# SYNTHESIS
SYNTH := gatesyn
SYNTH_THREADS ?= 8
SYNTH_SCRIPT := tools/synth.tcl

# run_synth: top, output folder, sources, constraints, macro Liberty, macro LEF, black boxes, kept modules
define run_synth
	@mkdir -p $(2)
	SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_FILES="$(3)" SYNTH_SDC=$(4) SYNTH_MACRO_LIBS="$(5)" \
	SYNTH_MACRO_LEFS="$(6)" SYNTH_BLACKBOXES="$(7)" SYNTH_KEEP="$(8)" SYNTH_THREADS=$(SYNTH_THREADS) \
	SLOW_LIB=$(SLOW_LIB) TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) \
	$(SYNTH) --run-record $(2)/record.json $(SYNTH_SCRIPT) > $(2)/synth.log 2>&1 || (tail -20 $(2)/synth.log; exit 1)
	@grep -E 'FLOW-040|PROOF-001|^SYNTH ' $(2)/synth.log
endef

# PLACE AND ROUTE
PNR := laypnr
PNR_THREADS ?= 8

# run_pnr: level, flow script, log name, further environment
define run_pnr
	@mkdir -p build/$(1)/logs build/$(1)/reports
	$(4) LEVEL=$(1) $(PNR) -threads $(PNR_THREADS) -no_init -no_splash -exit \
	-log build/$(1)/logs/$(3).log flow/$(2).tcl > /dev/null 2>&1 || (tail -30 build/$(1)/logs/$(3).log; exit 1)
	@grep -E '^(FLOORPLAN|PLACE|CTS|ROUTE|FINAL|ECO|VIEWS) ' build/$(1)/logs/$(3).log || true
endef

# run_check_pnr: check script, log, further environment
# A check that reads a layout database runs on CHECK_THREADS threads and writes its log.
CHECK_THREADS ?= 2
define run_check_pnr
	$(3) $(PNR) -threads $(CHECK_THREADS) -no_init -no_splash -exit -log $(2) $(1) > /dev/null 2>&1
endef

# SIMULATION
SIM := poppy
SIM_SEED ?= 1
SIM_THREADS ?= 2

# run_sim: testbench top, file list, log, plusargs
# The simulator runs in four states and compiles with the kit's functional cell models. Its exit code does not
# tell a failed bench, so the caller reads the log.
define run_sim
	@mkdir -p $(dir $(3)) build/sim/cache
	$(SIM) sim -f $(2) --top $(1) --seed $(SIM_SEED) -DFUNCTIONAL --timescale 1ns/1ps --threads $(SIM_THREADS) \
	--cache build/sim/cache $(4) > $(3) 2>&1
endef

# run_sim_random: testbench top, file list, log, design module, start number, plusargs
# Every register of the design module starts from a random two-state value drawn from the start number, while the
# testbench stays in four states. As with run_sim, the caller reads the log for the verdict.
define run_sim_random
	@mkdir -p $(dir $(3)) build/sim/cache
	$(SIM) sim -f $(2) --top $(1) --seed $(SIM_SEED) -DFUNCTIONAL --timescale 1ns/1ps --threads $(SIM_THREADS) \
	--cache build/sim/cache --two-state=random:$(5) --two-state-module $(4) $(6) > $(3) 2>&1
endef

# run_check_sim: testbench top, file list, log, and netlist for a gate-level run
# One shell command, so that a check can read its status. A netlist starts from X on the kit's cell models, with
# their specify blocks left out. CHECK_TIMEOUT ends a run that hangs.
CHECK_TIMEOUT ?= 1800
define run_check_sim
mkdir -p $(dir $(3)) build/sim/cache && timeout $(CHECK_TIMEOUT) $(SIM) sim -f $(2) --top $(1) --seed $(SIM_SEED) -DFUNCTIONAL --timescale 1ns/1ps --threads $(SIM_THREADS) --cache build/sim/cache $(if $(filter netlist,$(4)),-nospecify) > $(3) 2>&1
endef

# EQUIVALENCE
EQUIV := eqcheck
EQUIV_WALL ?= 1800
EQUIV_THREADS ?= 8

# run_equivalence: top, sources, synthesis folder, macro Liberty, clocks, netlist
# The proof runs in the real folder of the synthesis run, with its inputs one folder below, since the checker
# refuses paths through a link and inputs in its working folder. A layout netlist has its chains stitched, so the
# copy that is proved has its scan outputs cut off and tied to 0 as in the RTL, and scan_en is held at 0.
# An x of the RTL stays free (golden_x: free), so the netlist must match every value it could take. The reads
# that give an x are listed after the verdict, so that a new one is seen.
define run_equivalence
	@mkdir -p $(3)/equivalence
	$(SYNTH) ref --top $(1) --lib $(SLOW_LIB) $(foreach lib,$(4),--lib $(lib)) --ignore-assertions \
	--findings $(3)/equivalence/reference.findings -o $(3)/equivalence/reference.v $(2) > $(3)/equivalence/reference.log 2>&1
	sed -E $(if $(filter %synth.v,$(6)),'',"s/\.([A-Z_]+)\(scan_out\[([0-9]+)\]\)/.\1()/g; s/^( *)output \[([0-9]+):0\] scan_out;/&\n\1assign scan_out = {{\2{1'b0}}, 1'b0};/") \
	$(6) > $(3)/equivalence/netlist.v
	printf '%s\n' "input_paths:" \
	"  - ['equivalence/reference.v', 'equivalence/reference.v.boxes']" \
	"  - ['equivalence/netlist.v', 'equivalence/reference.v.boxes']" \
	"verilog_design1_top: $(1)" "verilog_design2_top: $(1)" \
	"liberty_files: ['$(SLOW_LIB)'$(foreach lib,$(4),$(comma) '$(realpath $(lib))')]" \
	"mode: replace" "golden_x: free" "coarse_cells: true" "control_rule: off" \
	"clock: [$(subst $(space),$(comma) ,$(strip $(5)))]" "constants: {scan_en: 0}" \
	$(if $(filter %synth.v,$(6)),"hints: ['stages']") "budget_wall_s: $(EQUIV_WALL)" "threads: $(EQUIV_THREADS)" \
	"report_json: equivalence/report.json" > $(3)/equivalence.yaml
	cd $$(realpath $(3)) && $(EQUIV) --config equivalence.yaml > equivalence/equivalence.log 2>&1; \
	status=$$?; tail -3 equivalence/equivalence.log; \
	grep -E '^x |can pass the end' equivalence/reference.findings | sed 's/^/x of the reference: /'; \
	$(if $(filter %synth.v,$(6)),,$(call equivalence_dropped)) exit $$status
endef

# The checker drops instances without outputs from the netlist and counts them in its verdict. In a layout netlist
# they must be the fill cells and nothing else, or part of the logic went unproved.
define equivalence_dropped
dropped=$$(sed -nE 's/.*instances dropped: [0-9]+ in the golden, ([0-9]+) in the candidate.*/\1/p' equivalence/equivalence.log); \
	fill=$$(grep -cE '^ *sg13g2_fill_[0-9]+ ' equivalence/netlist.v); \
	echo "instances dropped from the netlist: $${dropped:-none read}, fill cells: $$fill"; \
	[ "$$dropped" = "$$fill" ] || status=1;
endef

comma := ,
space := $(empty) $(empty)

# TOOL CHECK
# Every tool that the flow and the checks call must be on the path, so that CI fails here rather than part-way.
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV) openroad yosys verilator signoff; do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@echo "tools-check: all tools found"
