# PROJECT CHECKS
# Each check reads the outputs of one stage, place by default (CHECK_STAGE=cts, route or final for later ones), or
# the files named on the command line, and writes under build/checks.
CHECKS := build/checks
CHECK_STAGE ?= place
TILE_NETLIST ?= build/rwb_tile/$(CHECK_STAGE).v
TOP_NETLIST ?= build/linnet_rwb/$(CHECK_STAGE).v
TILE_LEF ?= build/rwb_tile/views/rwb_tile.lef
CHECK_LEFS = $(SC_LEF) $(KIT)/sg13g2_sram/lef/$(SRAM_SP).lef $(KIT)/sg13g2_sram/lef/$(SRAM_2P).lef $(TILE_LEF)
CELL_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODELS = $(KIT)/sg13g2_sram/verilog/$(SRAM_SP).v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/$(SRAM_2P).v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: checks-ci check-scan check-scan-rwb_tile check-scan-linnet_rwb check-reset check-reset-rwb_tile \
	check-reset-linnet_rwb check-reset-gates check-reset-gates-rwb_tile \
	check-reset-gates-linnet_rwb check-clock-gating check-clock-latency \
	check-flat-timing check-spef checks-route

# CONTINUOUS INTEGRATION
# What CI builds reaches placement, which is all that scan shift, reset and clock gating read.
checks-ci: place
	@status=0; for check in scan-rwb_tile scan-linnet_rwb reset-rwb_tile reset-linnet_rwb clock-gating; do \
	    sh scripts/ci_step.sh check-$$check $(MAKE) --no-print-directory check-$$check || status=1; \
	done; exit $$status

# SCAN SHIFT
# Each chain is shifted on its clock alone, and its length is where the pattern comes out again. The top
# shifts with the tile's netlist linked into its four instances.
check-scan: check-scan-rwb_tile check-scan-linnet_rwb

check-scan-rwb_tile: SCAN_NETLISTS = $(TILE_NETLIST)
check-scan-rwb_tile: SCAN_ARGS = --netlist $(TILE_NETLIST)
check-scan-linnet_rwb: SCAN_NETLISTS = $(TOP_NETLIST) $(TILE_NETLIST)
check-scan-linnet_rwb: SCAN_ARGS = --netlist $(TOP_NETLIST) --tile-netlist $(TILE_NETLIST)
check-scan-rwb_tile check-scan-linnet_rwb: check-scan-%:
	@mkdir -p $(CHECKS)/scan
	python3 scripts/scan_shift_tb.py $(SCAN_ARGS) $(addprefix --lef ,$(CHECK_LEFS)) --out $(CHECKS)/scan/$*_tb.sv
	@printf '%s\n' $(CHECKS)/scan/$*_tb.sv $(SCAN_NETLISTS) $(addprefix -v ,$(SRAM_MODELS) $(CELL_MODELS)) \
	    > $(CHECKS)/scan/$*.f
	@start=$$(date +%s); $(call run_check_sim,scan_shift_tb,$(CHECKS)/scan/$*.f,$(CHECKS)/scan/$*.log,netlist); \
	    status=$$?; grep -E '^(chain|PASS|FAIL)|FAIL scan' $(CHECKS)/scan/$*.log; \
	    echo "scan shift $*: $$(( $$(date +%s) - start )) s"; \
	    [ $$status -eq 0 ] && grep -q '^PASS scan shift' $(CHECKS)/scan/$*.log && ! grep -q FAIL $(CHECKS)/scan/$*.log

# FOUR-STATE RESET
# The RTL starts from X, all resets are applied and released, and the control outputs and a named set of control
# registers of every unit (scripts/reset_tb.sv) must be known a few cycles later.
RESET_RTL ?= $(SHARED_RTL) $(TILE_UNITS) $(TOP_UNITS)
check-reset: check-reset-rwb_tile check-reset-linnet_rwb

check-reset-rwb_tile: RESET_TOP = reset_tile_tb
check-reset-linnet_rwb: RESET_TOP = reset_top_tb
check-reset-rwb_tile check-reset-linnet_rwb: check-reset-%:
	@mkdir -p $(CHECKS)/reset
	@printf '%s\n' $(RESET_RTL) $(addprefix -v ,$(SRAM_MODELS) $(CELL_MODELS)) scripts/reset_tb.sv > $(CHECKS)/reset/$*.f
	@start=$$(date +%s); $(call run_check_sim,$(RESET_TOP),$(CHECKS)/reset/$*.f,$(CHECKS)/reset/$*.log); \
	    status=$$?; grep -E 'FAIL|PASS' $(CHECKS)/reset/$*.log; echo "reset $*: $$(( $$(date +%s) - start )) s"; \
	    [ $$status -eq 0 ] && grep -q '^PASS reset' $(CHECKS)/reset/$*.log && ! grep -q FAIL $(CHECKS)/reset/$*.log

# The same testbench on the netlists, with the tile's netlist linked into the top, checks the control outputs alone,
# since the registers lose their RTL names in synthesis.
check-reset-gates: check-reset-gates-rwb_tile check-reset-gates-linnet_rwb

check-reset-gates-rwb_tile: RESET_TOP = reset_tile_tb
check-reset-gates-rwb_tile: RESET_NETLISTS = $(TILE_NETLIST)
check-reset-gates-linnet_rwb: RESET_TOP = reset_top_tb
check-reset-gates-linnet_rwb: RESET_NETLISTS = $(TOP_NETLIST) $(TILE_NETLIST)
check-reset-gates-rwb_tile check-reset-gates-linnet_rwb: check-reset-gates-%:
	@mkdir -p $(CHECKS)/reset
	@printf '%s\n' -DNETLIST $(RESET_NETLISTS) $(addprefix -v ,$(SRAM_MODELS) $(CELL_MODELS)) scripts/reset_tb.sv \
	    > $(CHECKS)/reset/$*.gates.f
	@start=$$(date +%s); $(call run_check_sim,$(RESET_TOP),$(CHECKS)/reset/$*.gates.f,$(CHECKS)/reset/$*.gates.log,netlist); \
	    status=$$?; grep -E 'FAIL|PASS' $(CHECKS)/reset/$*.gates.log; \
	    echo "reset of the $* netlist: $$(( $$(date +%s) - start )) s"; \
	    [ $$status -eq 0 ] && grep -q '^PASS reset' $(CHECKS)/reset/$*.gates.log && ! grep -q FAIL $(CHECKS)/reset/$*.gates.log

# CLOCK GATING
# The share of flops behind a clock gate, per level and over the block with the tile counted four times.
check-clock-gating:
	@mkdir -p $(CHECKS)
	@python3 scripts/check_clock_gating.py --tile $(TILE_NETLIST) --top $(TOP_NETLIST) \
	    $(addprefix --lef ,$(CHECK_LEFS)) > $(CHECKS)/clock_gating.log; status=$$?; \
	    cat $(CHECKS)/clock_gating.log; exit $$status

# CLOCK LATENCY AND SKEW
# After the clock tree or routing, one session a corner and level, on placement estimates unless LATENCY_TILE_SPEF
# and LATENCY_TOP_SPEF name extracted parasitics. clk_core is measured at every sink and held to its limits, the
# other clocks at their port registers. The top's tile rows add the arrivals inside the tile, from the tile's
# database, to the arrival at each instance's clock pin.
LATENCY_STAGE ?= cts
TILE_DATABASE ?= build/rwb_tile/$(LATENCY_STAGE).odb
TOP_DATABASE ?= build/linnet_rwb/$(LATENCY_STAGE).odb
check-clock-latency:
	@mkdir -p $(CHECKS)/latency
	@rm -f $(CHECKS)/latency/*.rows $(CHECKS)/latency/clock_latency.rst
	@start=$$(date +%s); status=0; for level in rwb_tile linnet_rwb; do for corner in slow fast; do \
	    database=$(TILE_DATABASE); spef=$(LATENCY_TILE_SPEF); \
	    [ $$level = rwb_tile ] || { database=$(TOP_DATABASE); spef=$(LATENCY_TOP_SPEF); }; \
	    $(call run_check_pnr,scripts/clock_latency.tcl,$(CHECKS)/latency/$$level.$$corner.log,LEVEL=$$level \
	        CORNER=$$corner DATABASE=$$database SPEF=$$spef TILE_LEF=$(TILE_LEF) \
	        TILE_ROWS=$(CHECKS)/latency/rwb_tile.$$corner.rows OUT=$(CHECKS)/latency/$$level.$$corner.rows) || status=1; \
	    grep -E '^(PASS|FAIL)|rror' $(CHECKS)/latency/$$level.$$corner.log || { echo "FAIL no result in $(CHECKS)/latency/$$level.$$corner.log"; status=1; }; \
	done; done; \
	python3 scripts/latency_table.py --out $(CHECKS)/latency/clock_latency.rst $(if $(TIMING_NOTES),--notes $(TIMING_NOTES)) $$(for rows in rwb_tile.slow \
	    rwb_tile.fast linnet_rwb.slow linnet_rwb.fast; do ls $(CHECKS)/latency/$$rows.rows 2>/dev/null; done) || status=1; \
	echo "clock latency: $$(( $$(date +%s) - start )) s, table in $(CHECKS)/latency/clock_latency.rst"; exit $$status

# FLAT TIMING
# The top linked flat with the tile's netlist in its four instances, each level with its parasitics, timed for
# setup and hold at the slow and fast corners under the top's func constraints, with the worst slack of each
# interface written to the interface slack table. TILE_SPEF and TOP_SPEF name one file for both corners or a slow
# and a fast one. check-spef extracts them from a routed database of the stage, or estimates them from the placement
# of an earlier one.
FLAT_STAGE ?= final
TILE_FLAT_NETLIST ?= build/rwb_tile/$(FLAT_STAGE).v
TOP_FLAT_NETLIST ?= build/linnet_rwb/$(FLAT_STAGE).v
TILE_SPEF ?= $(CHECKS)/spef/rwb_tile.$(FLAT_STAGE).spef
TOP_SPEF ?= $(CHECKS)/spef/linnet_rwb.$(FLAT_STAGE).spef
check-flat-timing:
	@mkdir -p $(CHECKS)/flat
	@rm -f $(CHECKS)/flat/interfaces.rows
	@start=$$(date +%s); $(call run_check_pnr,scripts/flat_timing.tcl,$(CHECKS)/flat/flat_timing.log,\
	    TILE_NETLIST=$(TILE_FLAT_NETLIST) TOP_NETLIST=$(TOP_FLAT_NETLIST) TILE_SPEF="$(TILE_SPEF)" \
	    TOP_SPEF="$(TOP_SPEF)" OUT=$(CHECKS)/flat); status=$$?; \
	    grep -E '^(PASS|FAIL|STEP|  |interface )|rror|^unannotated' $(CHECKS)/flat/flat_timing.log; \
	    $(if $(TIMING_NOTES),python3 scripts/slack_table.py --notes $(TIMING_NOTES) $(CHECKS)/flat/interfaces.rows \
	        || status=1;) \
	    echo "flat timing: $$(( $$(date +%s) - start )) s, reports in $(CHECKS)/flat"; \
	    [ $$status -eq 0 ] && ! grep -q '^FAIL' $(CHECKS)/flat/flat_timing.log

SPEF_TILE_DATABASE ?= build/rwb_tile/$(FLAT_STAGE).odb
SPEF_TOP_DATABASE ?= build/linnet_rwb/$(FLAT_STAGE).odb
check-spef:
	@mkdir -p $(CHECKS)/spef
	@for level in rwb_tile linnet_rwb; do \
	    database=$(SPEF_TILE_DATABASE); [ $$level = rwb_tile ] || database=$(SPEF_TOP_DATABASE); \
	    $(call run_check_pnr,scripts/write_spef.tcl,$(CHECKS)/spef/$$level.$(FLAT_STAGE).log,LEVEL=$$level \
	        DATABASE=$$database TILE_LEF=$(TILE_LEF) \
	        SPEF=$(CHECKS)/spef/$$level.$(FLAT_STAGE).spef) || { tail -5 $(CHECKS)/spef/$$level.$(FLAT_STAGE).log; exit 1; }; \
	    grep -E '^SPEF ' $(CHECKS)/spef/$$level.$(FLAT_STAGE).log; \
	done

# AFTER ROUTING
# The final databases are extracted once, and latency and flat timing read the same parasitics. TIMING_NOTES names
# the integration notes whose generated clock latency and interface slack tables are replaced.
checks-route:
	@status=0; $(MAKE) --no-print-directory check-spef || exit 1; \
	$(MAKE) --no-print-directory check-clock-latency LATENCY_STAGE=$(FLAT_STAGE) LATENCY_TILE_SPEF=$(TILE_SPEF) \
	    LATENCY_TOP_SPEF=$(TOP_SPEF) TIMING_NOTES=$(TIMING_NOTES) || status=1; \
	$(MAKE) --no-print-directory check-flat-timing TIMING_NOTES=$(TIMING_NOTES) || status=1; exit $$status
