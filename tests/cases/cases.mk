# DIRECTED CASES
# make test-cases builds the testbench and runs the directed cases of the second design review, each under the
# key case-NAME of signoff/pending, so that a listed miss is reported as open and does not fail the step.
CASES_OUT   := build/cases
CASES_BENCH := $(CASES_OUT)/obj/Vlinnet_rwb_tb
CASES       := bank_starvation count_jump hit_reset_mid_fifo reset_link_mid_event reset_core_register offset_bound

.PHONY: test-cases

$(CASES_BENCH): tb/linnet_rwb.f $(shell grep -v '^-v' tb/linnet_rwb.f)
	@mkdir -p $(CASES_OUT)
	verilator --binary --timing -j 3 -Wno-fatal -DFUNCTIONAL --timescale 1ns/1ps --top-module linnet_rwb_tb \
	    -Mdir $(CASES_OUT)/obj -f tb/linnet_rwb.f > $(CASES_OUT)/build.log 2>&1

test-cases: $(CASES_BENCH)
	@for name in $(CASES); do \
	    sh scripts/ci_step.sh case-$$name sh tests/cases/run_case.sh $$name $(CASES_OUT) || exit 1; \
	done
