# CONTINUOUS INTEGRATION
# make test is what CI runs on every landing: lock, design and bench at both levels, the full-size flow as far as
# it goes, the early constraint checks on each placed level, the floorplan and scan rules, and equivalence.
CI_OUT := build/ci
CI_LEVELS := rwb_tile linnet_rwb

.PHONY: test test-docs test-units test-bench test-flow test-early test-floorplan test-equivalence

test: tools-check test-docs test-units test-bench test-flow test-early test-floorplan test-equivalence
	@echo "make test: all steps ran"

test-docs:
	@for file in doc/*.rst; do python3 -m docutils --halt=2 $$file /dev/null || exit 1; done

test-units:
	sh tests/unit/run_all.sh

test-bench:
	@for level in $(CI_LEVELS); do \
	    signoff run signoff/$$level.toml --only lock,design,bench -j 8 --out $(CI_OUT)/$$level.bench || exit 1; \
	done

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
