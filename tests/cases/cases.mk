# DIRECTED CASES
# make test-cases builds the testbench and runs the directed cases of the second design review, each under the
# key case-NAME of signoff/pending, so that a listed miss is reported as open and does not fail the step.
CASES_OUT   := build/cases
CASES_BENCH := $(CASES_OUT)/obj/Vlinnet_rwb_tb
CASES       := bank_starvation count_jump hit_reset_mid_fifo reset_link_mid_event reset_core_register offset_bound \
               offset_bound_accept0 offset_bound_seed23 link_phase reset_core_mid_window limits_seed5 limits_seed7 \
               limits_seed11 bank_overtake bank_refusal

# OFFSET BOUND AT OTHER SEEDS AND ACCEPT VALUES
# A case runs as +test=NAME +seed=21 unless its plusargs are given here.
CASE_ARGS_offset_bound_accept0 := +test=offset_bound +seed=22 +accept=0
CASE_ARGS_offset_bound_seed23  := +test=offset_bound +seed=23 +accept=15

# ACCEPT EDGE AT OTHER CLOCK PHASES
# The limits run at the seeds whose clock phases let the core count trail the bench's by one crossing.
CASE_ARGS_limits_seed5  := +test=limits +seed=5
CASE_ARGS_limits_seed7  := +test=limits +seed=7
CASE_ARGS_limits_seed11 := +test=limits +seed=11

.PHONY: test-cases

$(CASES_BENCH): tb/linnet_rwb.f $(shell grep -v '^-v' tb/linnet_rwb.f)
	@mkdir -p $(CASES_OUT)
	verilator --binary --timing -j 3 -Wno-fatal -DFUNCTIONAL --timescale 1ns/1ps --top-module linnet_rwb_tb \
	    -Mdir $(CASES_OUT)/obj -f tb/linnet_rwb.f > $(CASES_OUT)/build.log 2>&1

test-cases: $(CASES_BENCH)
	@$(foreach name,$(CASES),sh scripts/ci_step.sh case-$(name) sh tests/cases/run_case.sh $(name) $(CASES_OUT) \
	    $(CASE_ARGS_$(name)) || exit 1;)

# PORT CASES
# The top-level bench of its own in tests/top: flushes of the event buffer in close succession and bins freed late,
# at two seeds each.
PORT_CASES := double_link_reset double_link_drop core_then_link_reset lag_two_turns deferred_past_turn

.PHONY: test-port-cases

test-port-cases:
	@$(foreach name,$(PORT_CASES),$(foreach seed,1 2,sh scripts/ci_step.sh port-$(name)-$(seed) \
	    sh -c 'sh tests/top/run.sh $(name) +seed=$(seed) > /dev/null' || exit 1;))
