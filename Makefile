KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SLOW_LIB := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
SC_LEF := $(PLATFORM)/lef/sg13g2_stdcell.lef
KLAYOUT_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
SRAM_SP := RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_2P := RM_IHPSG13_2P_512x32_c2_bm_bist

include tools/tools.mk
-include models/model.mk
include ci.mk
-include tests/formal/formal.mk
-include checks.mk
include signoff.mk

.PHONY: all synth floorplan pdn place cts route eco final gds views images trial check-floorplan FORCE
all: place

# SOURCES
SHARED_RTL := rtl/rwb_pkg.sv rtl/rwb_clock_gate.sv rtl/rwb_sync.sv rtl/rwb_reset_sync.sv
TILE_UNITS := rtl/rwb_sram_sp256x64.sv rtl/rwb_lane_rx.sv rtl/rwb_bin_writer.sv rtl/rwb_bank.sv \
	rtl/rwb_bin_reader.sv rtl/rwb_tile.sv
TOP_UNITS := rtl/rwb_sram_2p512x32.sv rtl/rwb_trigger_rx.sv rtl/rwb_event_buffer.sv rtl/rwb_link_tx.sv \
	rtl/rwb_regs.sv rtl/rwb_window_ctrl.sv rtl/rwb_overlap_tracker.sv rtl/rwb_reclaimer.sv rtl/rwb_merge.sv \
	rtl/linnet_rwb.sv

rwb_tile_RTL := $(SHARED_RTL) $(TILE_UNITS)
rwb_tile_MACRO_LIBS := $(KIT)/sg13g2_sram/lib/$(SRAM_SP)_slow_1p08V_125C.lib
rwb_tile_MACRO_LEFS := $(KIT)/sg13g2_sram/lef/$(SRAM_SP).lef
rwb_tile_BLACKBOXES :=
rwb_tile_KEEP := rwb_bank
rwb_tile_CLOCKS := clk_core clk_hit
rwb_tile_VIEWS :=
rwb_tile_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_sram/gds/$(SRAM_SP).gds

# The tile is read from its abstract at the top, and its RTL only declares the ports of the black box.
TILE_VIEWS := build/rwb_tile/views/rwb_tile.lef build/rwb_tile/views/rwb_tile_slow.lib \
	build/rwb_tile/views/rwb_tile_fast.lib build/rwb_tile/views/rwb_tile_typ.lib
linnet_rwb_RTL := $(SHARED_RTL) $(TOP_UNITS) rtl/rwb_tile.sv
linnet_rwb_MACRO_LIBS := $(KIT)/sg13g2_sram/lib/$(SRAM_2P)_slow_1p08V_125C.lib build/rwb_tile/views/rwb_tile_slow.lib
linnet_rwb_MACRO_LEFS := $(KIT)/sg13g2_sram/lef/$(SRAM_2P).lef build/rwb_tile/views/rwb_tile.lef
linnet_rwb_BLACKBOXES := rwb_tile
linnet_rwb_KEEP :=
linnet_rwb_CLOCKS := clk_core clk_hit clk_link clk_bx clk_cfg
linnet_rwb_VIEWS := $(TILE_VIEWS)
linnet_rwb_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_sram/gds/$(SRAM_2P).gds \
	build/rwb_tile/final.gds

FLOW_COMMON := flow/common.tcl flow/settings.tcl
rwb_tile_SDC := constraints/rwb_tile.sdc constraints/rwb_tile.func.sdc
linnet_rwb_SDC := constraints/linnet_rwb.sdc constraints/linnet_rwb.func.sdc
LEVELS := rwb_tile linnet_rwb

# STAMPS
# A stage is redone when the content of its inputs changes, not their dates. Its stamp holds the hash of every
# input file and of the settings that make passes on the command line, and is rewritten only when that changes.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# STAGES
define level_rules
build/$(1)/synth.stamp: $$($(1)_RTL) constraints/$(1).func.sdc constraints/$(1).sdc $$(SYNTH_SCRIPT) \
		tools/tools.mk $$($(1)_MACRO_LIBS) FORCE
	$$(call stamp,$$(SYNTH) $$($(1)_KEEP))
build/$(1)/synth.v: build/$(1)/synth.stamp
	$$(call run_synth,$(1),build/$(1)/synth,$$($(1)_RTL),constraints/$(1).func.sdc,$$($(1)_MACRO_LIBS),$$($(1)_MACRO_LEFS),$$($(1)_BLACKBOXES),$$($(1)_KEEP))
	cp build/$(1)/synth/synth.v $$@

build/$(1)/floorplan.stamp: build/$(1)/synth.v flow/$(1).floorplan.tcl flow/scan.tcl $$(FLOW_COMMON) \
		$$($(1)_SDC) $$($(1)_VIEWS) FORCE
	$$(call stamp,$$(PNR))
build/$(1)/floorplan.odb: build/$(1)/floorplan.stamp
	$$(call run_pnr,$(1),$(1).floorplan,floorplan)

build/$(1)/pdn.stamp: build/$(1)/floorplan.odb flow/$(1).pdn.tcl $$(FLOW_COMMON) FORCE
	$$(call stamp,$$(PNR))
build/$(1)/pdn.odb: build/$(1)/pdn.stamp
	$$(call run_pnr,$(1),$(1).pdn,pdn)

build/$(1)/place.stamp: build/$(1)/pdn.odb flow/place.tcl flow/scan.tcl $$(FLOW_COMMON) $$($(1)_SDC) FORCE
	$$(call stamp,$$(PNR))
build/$(1)/place.odb: build/$(1)/place.stamp
	$$(call run_pnr,$(1),place,place)

build/$(1)/cts.stamp: build/$(1)/place.odb flow/cts.tcl $$(wildcard flow/$(1).trunk.tcl) $$(FLOW_COMMON) $$($(1)_SDC) FORCE
	$$(call stamp,$$(PNR))
build/$(1)/cts.odb: build/$(1)/cts.stamp
	$$(call run_pnr,$(1),cts,cts)

build/$(1)/route.stamp: build/$(1)/cts.odb flow/route.tcl $$(FLOW_COMMON) $$($(1)_SDC) FORCE
	$$(call stamp,$$(PNR))
build/$(1)/route.odb: build/$(1)/route.stamp
	$$(call run_pnr,$(1),route,route)

build/$(1)/eco.stamp: build/$(1)/route.odb flow/eco.tcl $$(FLOW_COMMON) $$($(1)_SDC) FORCE
	$$(call stamp,$$(PNR))
build/$(1)/eco.odb: build/$(1)/eco.stamp
	$$(call run_pnr,$(1),eco,eco)

build/$(1)/final.stamp: build/$(1)/eco.odb flow/final.tcl $$(FLOW_COMMON) $$($(1)_SDC) FORCE
	$$(call stamp,$$(PNR))
build/$(1)/final.odb build/$(1)/final.def &: build/$(1)/final.stamp
	$$(call run_pnr,$(1),final,final)

# The stream is merged from the final DEF and the cells' layouts, with the kit's layer map.
build/$(1)/final.gds: build/$(1)/final.def flow/gds.py $$($(1)_GDS)
	klayout -b -r flow/gds.py -rd def_file=$$< -rd out_file=$$@ -rd layer_map=$(KLAYOUT_MAP) \
	    -rd lefs="$(TECH_LEF) $(SC_LEF) $$($(1)_MACRO_LEFS)" -rd cells="$$($(1)_GDS)" \
	    > build/$(1)/logs/gds.log 2>&1 || (tail -20 build/$(1)/logs/gds.log; exit 1)
	@grep '^GDS ' build/$(1)/logs/gds.log

build/$(1)/outline.png: build/$(1)/final.def flow/image.tcl
	LEVEL=$(1) STAGE=final OUTLINE=1 IMAGE=$$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/image.tcl \
	    > build/$(1)/logs/image.outline.log 2>&1

build/$(1)/%.png: build/$(1)/%.odb flow/image.tcl
	LEVEL=$(1) STAGE=$$* IMAGE=$$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/image.tcl > build/$(1)/logs/image.$$*.log 2>&1

.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-place $(1)-cts $(1)-route $(1)-eco $(1)-final $(1)-gds $(1)-images \
	$(1)-equivalence $(1)-equivalence-place
$(1)-synth: build/$(1)/synth.v
$(1)-floorplan: build/$(1)/floorplan.odb
$(1)-pdn: build/$(1)/pdn.odb
$(1)-place: build/$(1)/place.odb
$(1)-cts: build/$(1)/cts.odb
$(1)-route: build/$(1)/route.odb
$(1)-eco: build/$(1)/eco.odb
$(1)-final: build/$(1)/final.def
$(1)-gds: build/$(1)/final.gds
$(1)-images: build/$(1)/floorplan.png build/$(1)/pdn.png build/$(1)/place.png
$(1)-equivalence: build/$(1)/synth.v
	$$(call run_equivalence,$(1),$$($(1)_RTL),build/$(1)/synth,$$($(1)_MACRO_LIBS),$$($(1)_CLOCKS),build/$(1)/synth.v)
$(1)-equivalence-place: build/$(1)/place.odb
	$$(call run_equivalence,$(1),$$($(1)_RTL),build/$(1)/synth,$$($(1)_MACRO_LIBS),$$($(1)_CLOCKS),build/$(1)/place.v)
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

synth floorplan pdn place cts route eco final gds: %: $(foreach level,$(LEVELS),$(level)-%)
images: $(foreach level,$(LEVELS),$(level)-images)

# TILE VIEWS
# The views come from the tile's routed and extracted database, so that the top sees the tile's clock latency.
# VIEW_STAGE=cts gives earlier views for a top that starts before the tile is routed.
VIEW_STAGE ?= final
build/rwb_tile/views.stamp: build/rwb_tile/$(VIEW_STAGE).odb flow/views.tcl $(rwb_tile_SDC) $(FLOW_COMMON) FORCE
	$(call stamp,$(PNR) $(VIEW_STAGE))
$(TILE_VIEWS) &: build/rwb_tile/views.stamp
	$(call run_pnr,rwb_tile,views,views.slow,CORNER=slow VIEW_STAGE=$(VIEW_STAGE))
	$(call run_pnr,rwb_tile,views,views.fast,CORNER=fast VIEW_STAGE=$(VIEW_STAGE))
	$(call run_pnr,rwb_tile,views,views.typ,CORNER=typ VIEW_STAGE=$(VIEW_STAGE))
views: $(TILE_VIEWS)

# TRIAL SYNTHESIS
# make trial WINDOWS=4 synthesizes a level (TRIAL_LEVEL, the tile by default) from a copy of the package with
# another number of windows in flight. The tile's ports do not depend on it, so the top's trial takes the tile's
# views as they are.
WINDOWS ?= 4
TRIAL_LEVEL ?= rwb_tile
TRIAL := build/$(TRIAL_LEVEL)/trial/windows$(WINDOWS)
$(TRIAL)/rwb_pkg.sv: rtl/rwb_pkg.sv
	@mkdir -p $(@D)
	sed -E 's/(localparam int WINDOWS *= *)[0-9]+/\1$(WINDOWS)/' $< > $@
	grep -q 'WINDOWS *= *$(WINDOWS);' $@
trial: $(TRIAL)/rwb_pkg.sv $(if $(filter linnet_rwb,$(TRIAL_LEVEL)),$(TILE_VIEWS))
	$(call run_synth,$(TRIAL_LEVEL),$(TRIAL),$(TRIAL)/rwb_pkg.sv $(filter-out rtl/rwb_pkg.sv,$($(TRIAL_LEVEL)_RTL)),constraints/$(TRIAL_LEVEL).func.sdc,$($(TRIAL_LEVEL)_MACRO_LIBS),$($(TRIAL_LEVEL)_MACRO_LEFS),$($(TRIAL_LEVEL)_BLACKBOXES),$($(TRIAL_LEVEL)_KEEP))

# CHECKS
# The floorplan and scan rules, held against each level's floorplan and placement.
check-floorplan: build/rwb_tile/place.odb build/linnet_rwb/place.odb
	@for level in $(LEVELS); do for stage in floorplan place; do \
	    LEVEL=$$level STAGE=$$stage QT_QPA_PLATFORM=offscreen openroad -exit -no_init scripts/check_floorplan.tcl \
	        > build/$$level/reports/check.$$stage.log 2>&1; status=$$?; \
	    grep -E '^(FAIL|CHECK) |^PASS .*(utilization at|frozen outline)' build/$$level/reports/check.$$stage.log; \
	    [ $$status -eq 0 ] || exit 1; \
	done; done

FORCE:

include handoff.mk
