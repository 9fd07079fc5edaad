# CONTINUOUS INTEGRATION
# make test is what CI runs on every landing: lock, design and bench at both levels with coverage and mutants at
# the top, the bench again in four states, the directed review cases, the full-size flow as far as placement, the
# early constraint checks on each placed level, the floorplan and scan rules, the project's own checks on the
# placed levels (scan shift, four-state reset, clock gating share), and equivalence.
CI_OUT := build/ci
CI_LEVELS := rwb_tile linnet_rwb
CI_CHECKS_rwb_tile := lock,design,bench
CI_CHECKS_linnet_rwb := lock,design,bench,coverage,mutants

-include tests/cases/cases.mk

.PHONY: test test-docs test-units test-bench test-sim test-flow test-early test-floorplan test-equivalence

test: tools-check test-docs test-units test-bench test-sim test-cases test-flow test-early test-floorplan \
		test-equivalence checks-ci
	@echo "make test: all steps ran"

test-docs:
	@for file in doc/*.rst; do python3 -m docutils --halt=2 $$file /dev/null || exit 1; done

test-units:
	sh tests/unit/run_all.sh

test-bench:
	signoff run signoff/rwb_tile.toml --only $(CI_CHECKS_rwb_tile) -j 8 --out $(CI_OUT)/rwb_tile.bench
	signoff run signoff/linnet_rwb.toml --only $(CI_CHECKS_linnet_rwb) -j 8 --out $(CI_OUT)/linnet_rwb.bench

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

test-flow: place

test-early: place
	@for level in $(CI_LEVELS); do \
	    sh scripts/ci_step.sh early-$$level \
	        signoff run signoff/$$level.toml --early build/$$level/place.def --out $(CI_OUT)/$$level.early || exit 1; \
	done

test-floorplan: place
	sh scripts/ci_step.sh floorplan-rules $(MAKE) check-floorplan

test-equivalence: synth
	@for level in $(CI_LEVELS); do \
	    sh scripts/ci_step.sh equivalence-$$level $(MAKE) $$level-equivalence || exit 1; \
	done
