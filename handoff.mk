# HAND-OFF VIEWS
# Each level's views for chip integration, from its final routed database and stream. The layout views come from
# one session, and each corner's timing views from a separate session. The tile's timing views are those that the
# top is built and signed off with.
HANDOFF := build/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_THREADS := 3

# The extraction rules hold one model. Sign-off reads it with every capacitance scaled by 1.12 at the slow corner
# and by 0.88 at the fast one, so the corners' parasitics are scaled copies of one extraction. The typical views
# are timed on the unscaled extraction.
HANDOFF_SCALE_slow := 1.12
HANDOFF_SCALE_fast := 0.88
handoff_spef = $(if $(filter typ,$(2)),$(HANDOFF_WORK)/$(1).nominal.spef,$(HANDOFF)/$(1)/$(1).$(2).spef)
handoff_env = HANDOFF_DIR=$(HANDOFF)/$(1) HANDOFF_WORK=$(HANDOFF_WORK)

handoff_GDS_MACROS_rwb_tile := $(SRAM_SP)
handoff_GDS_MACROS_linnet_rwb := rwb_tile $(SRAM_2P)

define handoff_level
$(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).pg.v $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).pins.tsv \
		$(HANDOFF)/$(1)/$(1).blocks.tsv $(HANDOFF_WORK)/$(1).nominal.spef &: build/$(1)/final.odb flow/handoff.tcl \
		$$(FLOW_COMMON) $$($(1)_VIEWS)
	@mkdir -p $(HANDOFF)/$(1) $(HANDOFF_WORK)
	$$(call run_pnr,$(1),handoff,handoff.layout,HANDOFF_JOB=layout $$(call handoff_env,$(1)))

$(HANDOFF)/$(1)/$(1).%.spef: $(HANDOFF_WORK)/$(1).nominal.spef flow/handoff_spef.py
	python3 flow/handoff_spef.py --corner $$* --factor $$(HANDOFF_SCALE_$$*) $$< $$@

# The stream of the top already holds its tiles and SRAMs, merged from their streams.
$(HANDOFF)/$(1)/$(1).gds: build/$(1)/final.gds $(HANDOFF)/$(1)/$(1).v flow/handoff_gds.py $$($(1)_GDS)
	klayout -b -r flow/handoff_gds.py -rd gds=$$< -rd top=$(1) -rd netlist=$(HANDOFF)/$(1)/$(1).v \
	    -rd macros="$$(handoff_GDS_MACROS_$(1))" \
	    -rd sources="$$($(1)_GDS)" > $(HANDOFF_WORK)/$(1).gds.log 2>&1 || \
	    { cat $(HANDOFF_WORK)/$(1).gds.log; exit 1; }
	@grep '^GDS ' $(HANDOFF_WORK)/$(1).gds.log
	cp $$< $$@

HANDOFF_FILES += $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).pg.v $(HANDOFF)/$(1)/$(1).lef \
	$(HANDOFF)/$(1)/$(1).pins.tsv $(HANDOFF)/$(1)/$(1).blocks.tsv $(HANDOFF)/$(1)/$(1).slow.spef \
	$(HANDOFF)/$(1)/$(1).fast.spef
endef

# Constraints as sign-off reads them, with the port budgets' reference pins of the corner's parasitics. The session
# also writes how far each reference pin's arrival lies from its clock's mean, on these parasitics and on those of
# the level's whole sign-off run where they exist.
HANDOFF_SIGNOFF_CORNER_slow := slow_1p08V_125C
HANDOFF_SIGNOFF_CORNER_typ := typ_1p20V_25C
HANDOFF_SIGNOFF_CORNER_fast := fast_1p32V_m40C
define handoff_sdc
$(HANDOFF)/$(1)/$(1).$(2).$(3).sdc: $(call handoff_spef,$(1),$(3)) build/$(1)/final.odb constraints/$(1).sdc \
		constraints/$(1).$(2).sdc flow/handoff.tcl $$(FLOW_COMMON) $$($(1)_VIEWS)
	$$(call run_pnr,$(1),handoff,handoff.$(2).$(3),HANDOFF_JOB=$(3) HANDOFF_MODE=$(2) HANDOFF_VIEW=sdc \
	    HANDOFF_SPEF=$(call handoff_spef,$(1),$(3)) \
	    HANDOFF_SIGNOFF_SPEF=build/signoff/$(1)/parasitics/$(HANDOFF_SIGNOFF_CORNER_$(3)).spef $$(call handoff_env,$(1)))

HANDOFF_FILES += $(HANDOFF)/$(1)/$(1).$(2).$(3).sdc
HANDOFF_REFERENCES += $(HANDOFF_WORK)/$(1).$(2).$(3).reference.tsv
endef

define handoff_liberty_linnet_rwb
$(HANDOFF)/$(1)/$(1)_$(2).lib: $(HANDOFF)/$(1)/$(1).func.$(2).sdc
	$$(call run_pnr,$(1),handoff,handoff.liberty.$(2),HANDOFF_JOB=$(2) HANDOFF_MODE=func HANDOFF_VIEW=liberty \
	    HANDOFF_SPEF=$(call handoff_spef,$(1),$(2)) $$(call handoff_env,$(1)))

HANDOFF_FILES += $(HANDOFF)/$(1)/$(1)_$(2).lib
endef

# The tile ships the views that the top was balanced to and signed off with. A model timed again on the scaled
# parasitics would differ from them by 0.04 to 0.06 ns of clock insertion at the slow corner.
define handoff_liberty_rwb_tile
$(HANDOFF)/$(1)/$(1)_$(2).lib: build/rwb_tile/views/rwb_tile_$(2).lib
	@mkdir -p $$(@D)
	cp $$< $$@

HANDOFF_FILES += $(HANDOFF)/$(1)/$(1)_$(2).lib
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(level))) \
	$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_liberty_$(level),$(level),$(corner))) \
	    $(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(level),$(mode),$(corner))))))

# REFERENCE PINS
# HANDOFF_NOTES names the integration notes whose generated reference pin table is replaced. The notes need the
# offsets on sign-off's parasitics too, so that table is written only after a whole sign-off run of both levels.
HANDOFF_NOTES ?=
$(HANDOFF_WORK)/reference_pins.tsv: $(filter %.sdc,$(HANDOFF_FILES)) scripts/reference_table.py
	python3 scripts/reference_table.py --out $@ $(if $(HANDOFF_NOTES),--notes $(HANDOFF_NOTES)) $(HANDOFF_REFERENCES)

# The sessions run on a fixed number of threads, which the flow's stages before them do not take up.
$(HANDOFF_FILES) $(HANDOFF_WORK)/%: private PNR_THREADS = $(HANDOFF_THREADS)

.PHONY: handoff handoff-check
handoff: $(HANDOFF_FILES) $(HANDOFF_WORK)/reference_pins.tsv

# READ-BACK
# Each level's views are read again in a fresh timer session for every mode and corner, and once more for the
# pins. A warning or an error anywhere in a session's log fails it, since some readers print theirs past the
# script's own capture. HANDOFF_READ names another folder of views, such as a scratch copy, which is read as it
# is, and HANDOFF_CHECK_LEVELS and HANDOFF_CHECK_JOBS choose some of the sessions. The top's pin order is read from
# the tables of the integration notes, or of the copy that PIN_ORDER_NOTES names.
HANDOFF_READ ?= $(HANDOFF)
PIN_ORDER_NOTES ?= doc/integration.rst
HANDOFF_TIMEOUT ?= 900
HANDOFF_CHECKS = $(HANDOFF_READ)/check
HANDOFF_CHECK_LEVELS ?= $(LEVELS)
HANDOFF_CHECK_JOBS ?= pins $(foreach mode,$(HANDOFF_MODES),$(addprefix $(mode).,$(HANDOFF_CORNERS)))
handoff-check: $(if $(filter $(HANDOFF),$(HANDOFF_READ)),handoff)
	@mkdir -p $(HANDOFF_CHECKS)
	@status=0; for level in $(HANDOFF_CHECK_LEVELS); do for job in $(HANDOFF_CHECK_JOBS); do \
	    LEVEL=$$level JOB=$$job HANDOFF=$(HANDOFF_READ) NOTES=$(PIN_ORDER_NOTES) timeout $(HANDOFF_TIMEOUT) openroad -threads $(HANDOFF_THREADS) -no_init -no_splash -exit \
	        scripts/read_back.tcl > $(HANDOFF_CHECKS)/$$level.$$job.log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL|CHECK|TIMING) ' $(HANDOFF_CHECKS)/$$level.$$job.log; \
	    tool_messages=$$(grep -c -E '^\[(WARNING|ERROR) ' $(HANDOFF_CHECKS)/$$level.$$job.log); \
	    [ "$$tool_messages" = 0 ] || { grep -m 3 -E '^\[(WARNING|ERROR) ' $(HANDOFF_CHECKS)/$$level.$$job.log; \
	        echo "FAIL $$level $$job: $$tool_messages warnings or errors in the log"; status=1; }; \
	    grep -q '^PASS ' $(HANDOFF_CHECKS)/$$level.$$job.log || \
	        { echo "FAIL $$level $$job: no pass in $(HANDOFF_CHECKS)/$$level.$$job.log"; status=1; }; \
	done; done; exit $$status
