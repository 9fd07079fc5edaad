# CONTINUOUS INTEGRATION
CI_OUT := build/ci
CI_LEVELS := rwb_tile linnet_rwb
CI_CHECKS_rwb_tile := lock,design,bench
CI_CHECKS_linnet_rwb := lock,design,bench,coverage,mutants

# Two sides run at once, each in a make of its own, so that neither side's long steps take the job slots that
# the other side's next step waits for: the layout side (the flow and the checks that read its databases) and
# the bench side (the bench's sign-off runs, the unit and directed benches and the simulations), which needs no
# layout. Each side runs two steps at a time. The flow takes 8 threads, the top's bench sign-off, which takes
# the longest and starts first, 6, and the tile's 3.
CI_LAYOUT_JOBS ?= 2
CI_BENCH_SIDE_JOBS ?= 2
CI_BENCH_JOBS_linnet_rwb ?= 6
CI_BENCH_JOBS_rwb_tile ?= 3
CI_LAYOUT_STEPS := test-flow test-routed test-early test-floorplan test-equivalence checks-ci
CI_BENCH_STEPS := test-bench-linnet_rwb test-docs test-bench-rwb_tile test-units test-sim test-cases test-port-cases \
	test-powerup

-include tests/cases/cases.mk

.PHONY: test test-docs test-units test-bench test-sim test-flow test-early test-floorplan test-routed \
	test-equivalence $(foreach level,$(CI_LEVELS),test-bench-$(level) test-routed-$(level) test-equivalence-$(level) \
	$(level)-equivalence-final)

test: tools-check
	@$(MAKE) --no-print-directory -j $(CI_LAYOUT_JOBS) $(CI_LAYOUT_STEPS) & layout_pid=$$!; \
	$(MAKE) --no-print-directory -j $(CI_BENCH_SIDE_JOBS) $(CI_BENCH_STEPS); bench=$$?; \
	wait $$layout_pid; layout=$$?; \
	if [ $$layout -ne 0 ] || [ $$bench -ne 0 ]; then \
	    echo "make test: a step failed (layout side status $$layout, bench side status $$bench)"; exit 1; fi
	@echo "make test: all steps ran"

test-docs:
	@for file in doc/*.rst; do python3 -m docutils --halt=2 $$file /dev/null || exit 1; done

test-units:
	sh tests/unit/run_all.sh

test-bench: $(foreach level,$(CI_LEVELS),test-bench-$(level))

$(foreach level,$(CI_LEVELS),test-bench-$(level)): test-bench-%:
	signoff run signoff/$*.toml --only $(CI_CHECKS_$*) -j $(CI_BENCH_JOBS_$*) --out $(CI_OUT)/$*.bench

# FOUR-STATE BENCH
# The bench's runs again in the simulator, which keeps unknown values, so an X that two-state simulation hides
# fails a run. Each run is named by its plusargs, as in the sign-off (test=basic,seed=1).
SIM_RUNS := $(shell python3 scripts/bench_runs.py designs/linnet_rwb.json | sed 's/^+//; s/ +/,/g')
SIM_LOGS := $(foreach run,$(SIM_RUNS),build/sim/$(run).log)
SIM_SOURCES := $(shell grep -v '^-' tb/linnet_rwb.f)

build/sim/%.log: tb/linnet_rwb.f $(SIM_SOURCES)
	$(call run_sim,linnet_rwb_tb,tb/linnet_rwb.f,$@,$(patsubst %,+%,$(subst $(comma),$(space),$*)) +period_ns=7.8125)

test-sim: $(SIM_LOGS)
	sh scripts/ci_step.sh bench-four-state sh scripts/bench_verdict.sh $(SIM_LOGS)

# FLOW
# Both levels through detailed routing, the ECO and the final stage, the tile and its views first. The top's
# synthesis waits for the tile's, since under make -j the two would otherwise take 8 threads each at once.
test-flow: final

build/linnet_rwb/synth.stamp: | build/rwb_tile/synth.v

test-early: place
	@for level in $(CI_LEVELS); do \
	    sh scripts/ci_step.sh early-$$level \
	        signoff run signoff/$$level.toml --early build/$$level/place.def --out $(CI_OUT)/$$level.early || exit 1; \
	done

test-floorplan: place
	sh scripts/ci_step.sh floorplan-rules $(MAKE) check-floorplan

# ROUTED CHECKS
# One session reads each final database and judges every check below, each under a key of signoff/pending
# (routed-LEVEL-CHECK). A check that the session did not reach has no PASS line and fails.
ROUTED_CHECKS := constraints placement macros supply grid routing drc antenna constrained extraction slack

test-routed: $(foreach level,$(CI_LEVELS),test-routed-$(level))

$(foreach level,$(CI_LEVELS),test-routed-$(level)): test-routed-%: build/%/final.def
	@mkdir -p $(CI_OUT)/$*.routed
	@start=$$(date +%s); $(call run_check_pnr,scripts/check_routed.tcl,$(CI_OUT)/$*.routed/check.log,LEVEL=$* \
	    DATABASE=build/$*/final.odb OUT=$(CI_OUT)/$*.routed); \
	    grep -E '^(PASS|FAIL) ' $(CI_OUT)/$*.routed/check.log; \
	    echo "routed checks $*: $$(( $$(date +%s) - start )) s, log in $(CI_OUT)/$*.routed/check.log"
	@status=0; for check in $(ROUTED_CHECKS); do \
	    sh scripts/ci_step.sh routed-$*-$$check sh -c "grep -q '^PASS $$check:' $(CI_OUT)/$*.routed/check.log && \
	        ! grep -q '^FAIL $$check:' $(CI_OUT)/$*.routed/check.log" || status=1; \
	done; exit $$status

# EQUIVALENCE
# The last netlist of the flow, the final one, is proved equal to the RTL at each level.
test-equivalence: $(foreach level,$(CI_LEVELS),test-equivalence-$(level))

$(foreach level,$(CI_LEVELS),test-equivalence-$(level)): test-equivalence-%: build/%/final.def
	sh scripts/ci_step.sh equivalence-$* $(MAKE) --no-print-directory $*-equivalence-final

$(foreach level,$(CI_LEVELS),$(level)-equivalence-final): %-equivalence-final: build/%/final.def
	$(call run_equivalence,$*,$($*_RTL),build/$*/synth,$($*_MACRO_LIBS),$($*_CLOCKS),build/$*/final.v)

# RANDOM POWER-UP
# One bench run from several random power-up states of every register in the block. A register that only its
# asynchronous reset clears, behind a clock gate that stays closed in reset, keeps its power-up value here, since
# the simulator applies that reset only on an edge, so the run fails.
POWERUP_STARTS := 1 2 3
POWERUP_RUN    := +test=phase +seed=8
POWERUP_LOGS   := $(foreach start,$(POWERUP_STARTS),build/powerup/start-$(start).log)

.PHONY: test-powerup

build/powerup/start-%.log: tb/linnet_rwb.f $(SIM_SOURCES)
	$(call run_sim_random,linnet_rwb_tb,tb/linnet_rwb.f,$@,linnet_rwb,$*,$(POWERUP_RUN) +period_ns=7.8125)

test-powerup: $(POWERUP_LOGS)
	sh scripts/ci_step.sh bench-powerup sh scripts/bench_verdict.sh $(POWERUP_LOGS)
