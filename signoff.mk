# SIGN-OFF
# Each step writes one verdict line, and the summary fails the target when any step fails. RELEASE=1 applies the
# release bars, under which nothing may be open.
SIGNOFF_DIR := build/signoff
SIGNOFF_LOGS := $(SIGNOFF_DIR)/logs
SIGNOFF_VERDICTS := $(SIGNOFF_DIR)/verdicts
SIGNOFF_SUMMARY := $(SIGNOFF_DIR)/summary.txt
RELEASE ?=

# Thread counts are fixed, so that the tile's sign-off (6) and the top's build (8) fit the machine side by side.
SIGNOFF_JOBS_rwb_tile := 6
SIGNOFF_JOBS_linnet_rwb := 8
SIGNOFF_MAKE := $(MAKE) --no-print-directory PNR_THREADS=8 SYNTH_THREADS=8 CHECK_THREADS=2 SIM_THREADS=2 \
	CHECK_STAGE=final FLAT_STAGE=final VIEW_STAGE=final TIMING_NOTES=doc/integration.rst

# SIGNOFF_ONLY narrows both sign-off runs to some checks or groups, and SIGNOFF_CHECKS the project checks, to try the
# target out. A narrowed run is partial, records nothing and leaves the whole runs' reports alone.
SIGNOFF_ALL_CHECKS := check-floorplan check-scan-rwb_tile check-scan-linnet_rwb check-reset-rwb_tile \
	check-reset-linnet_rwb check-reset-gates-rwb_tile check-reset-gates-linnet_rwb check-clock-gating checks-route
SIGNOFF_ONLY ?=
SIGNOFF_CHECKS ?= $(SIGNOFF_ALL_CHECKS)
# A release compares its figures with runs/signoff.csv and may not write it, so only a run that is not a release
# records.
SIGNOFF_FLAGS := $(if $(filter 1,$(RELEASE)),--release,$(if $(SIGNOFF_ONLY),--only $(SIGNOFF_ONLY),--record))
SIGNOFF_PARTIAL := $(if $(SIGNOFF_ONLY)$(filter-out $(SIGNOFF_CHECKS),$(SIGNOFF_ALL_CHECKS)),1)

.PHONY: signoff release signoff-steps signoff-layout-rwb_tile signoff-layout-linnet_rwb signoff-run-rwb_tile \
	signoff-run-linnet_rwb signoff-checks

# STEPS
# signoff_step: key, command
# The command's output goes to the step's log. A failing step that signoff/pending lists is open, except in a
# release, and a listed step that passes fails, so that its row is removed, as in CI.
define signoff_step
key=$(1); echo "STEP $$key: log in $(SIGNOFF_LOGS)/$$key.log"; \
row=$$(grep -E "^$$key[[:space:]]" signoff/pending | head -1); \
if $(2) > $(SIGNOFF_LOGS)/$$key.log 2>&1; then \
    verdict=PASS; [ -z "$$row" ] || verdict="FAIL (passes, but signoff/pending still lists it)"; \
elif [ -n "$$row" ] && [ "$(RELEASE)" != 1 ]; then \
    verdict="OPEN (signoff/pending:$${row#"$$key"})"; \
else \
    verdict=FAIL; \
fi; \
sed 's/^/    /' $(SIGNOFF_LOGS)/$$key.log; echo "VERDICT $$key $$verdict" | tee $(SIGNOFF_VERDICTS)/$$key
endef

# signoff_run: level
# The verdict is the run's last SIGNOFF line, and stands only where the exit code agrees with it.
define signoff_run
echo "STEP $(1): sign-off, log in $(SIGNOFF_LOGS)/$(1).log"; \
signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS_$(1)) --out $(SIGNOFF_DIR)/$(1)$(if $(SIGNOFF_ONLY),.only) \
    $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/$(1).log 2>&1; status=$$?; \
verdict=$$(sed -n -E 's/^SIGNOFF ([A-Z]+).*/\1/p' $(SIGNOFF_LOGS)/$(1).log | tail -1); \
case "$$status $$verdict" in \
    "0 PASS"|"0 OPEN"|"0 PARTIAL"|"1 FAIL"|"2 ERROR") ;; \
    *) verdict="FAIL (exit $$status, $${verdict:-no verdict} in the log)" ;; \
esac; \
grep -E '^(FAIL|OPEN|SIGNOFF) ' $(SIGNOFF_LOGS)/$(1).log | sed 's/^/    /'; \
echo "VERDICT $(1) SIGNOFF $$verdict" | tee $(SIGNOFF_VERDICTS)/$(1)
endef

# A layout that fails to build stops the steps that read it.
signoff-layout-rwb_tile:
	@$(call signoff_step,rwb_tile-layout,$(SIGNOFF_MAKE) rwb_tile-gds views)
	@grep -q ' PASS$$' $(SIGNOFF_VERDICTS)/rwb_tile-layout

signoff-layout-linnet_rwb: signoff-layout-rwb_tile
	@$(call signoff_step,linnet_rwb-layout,$(SIGNOFF_MAKE) linnet_rwb-gds)
	@grep -q ' PASS$$' $(SIGNOFF_VERDICTS)/linnet_rwb-layout

signoff-run-rwb_tile: signoff-layout-rwb_tile
	@$(call signoff_run,rwb_tile)

# The top's drc, lvs and levels checks read the tile's report of its whole run, so the top waits for it.
signoff-run-linnet_rwb: signoff-run-rwb_tile signoff-layout-linnet_rwb
	@$(call signoff_run,linnet_rwb)

signoff-checks: signoff-layout-linnet_rwb
	@for check in $(SIGNOFF_CHECKS); do \
	    $(call signoff_step,$$check,$(SIGNOFF_MAKE) $$check); \
	done

signoff-steps: signoff-run-linnet_rwb signoff-checks

# SUMMARY
# A step without a verdict did not run and fails. A partial run or an open item is no sign-off, and fails a release.
SIGNOFF_KEYS = rwb_tile-layout linnet_rwb-layout rwb_tile linnet_rwb $(SIGNOFF_CHECKS)
signoff:
	@rm -rf $(SIGNOFF_VERDICTS) && mkdir -p $(SIGNOFF_VERDICTS) $(SIGNOFF_LOGS)
	@echo "make signoff: signoff run $(strip $(SIGNOFF_FLAGS)), own checks $(strip $(SIGNOFF_CHECKS))"
	@$(MAKE) --no-print-directory -k -j3 signoff-steps || true
	@for key in $(SIGNOFF_KEYS); do \
	    if [ -s $(SIGNOFF_VERDICTS)/$$key ]; then cat $(SIGNOFF_VERDICTS)/$$key; \
	    else case $$key in rwb_tile|linnet_rwb) echo "VERDICT $$key SIGNOFF FAIL (did not run)";; \
	        *) echo "VERDICT $$key FAIL (did not run)";; esac; fi; \
	done > $(SIGNOFF_SUMMARY)
	@failed=$$(grep -c -E '^VERDICT [^ ]+ (SIGNOFF )?(FAIL|ERROR)' $(SIGNOFF_SUMMARY)); \
	open=$$(grep -c -E '^VERDICT [^ ]+ (SIGNOFF )?OPEN' $(SIGNOFF_SUMMARY)); \
	passed=$$(grep -c -E '^VERDICT [^ ]+ (SIGNOFF )?PASS' $(SIGNOFF_SUMMARY)); \
	partial="$(SIGNOFF_PARTIAL)"; release="$(filter 1,$(RELEASE))"; \
	if [ $$failed -gt 0 ]; then verdict=FAIL; \
	elif [ -n "$$partial" ]; then verdict=PARTIAL; \
	elif [ $$open -gt 0 ]; then verdict=OPEN; \
	else verdict=PASS; fi; \
	case "$$verdict$$release" in PARTIAL1|OPEN1) verdict="FAIL ($$verdict in a release)";; esac; \
	echo "VERDICT signoff $$verdict: $$passed passed, $$open open, $$failed failed" >> $(SIGNOFF_SUMMARY); \
	echo "SUMMARY in $(SIGNOFF_SUMMARY)"; cat $(SIGNOFF_SUMMARY); \
	case "$$verdict" in PASS|OPEN|PARTIAL) ;; *) exit 1;; esac

# RELEASE
# The hand-off is built only after a release sign-off that passes, and is read back before it is taken.
release:
	$(MAKE) --no-print-directory signoff RELEASE=1
	$(MAKE) --no-print-directory handoff HANDOFF_NOTES=doc/integration.rst
	$(MAKE) --no-print-directory handoff-check
	$(MAKE) --no-print-directory build/rwb_tile/outline.png build/linnet_rwb/outline.png
