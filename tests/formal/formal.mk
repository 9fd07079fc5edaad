# FORMAL
# make test-formal proves with SBY that the bin writer writes a bin only a few cycles after it was open, and that
# a bank never keeps a write queued past a read of its bin while read runs stay short (tests/formal). The reach
# task shows that the bank's assumptions still allow such a read. Each task runs under the key formal-TASK of
# signoff/pending, and a failed, undecided or timed-out task fails the step. SBY runs from the repository root.
FORMAL_OUT   := build/formal
FORMAL_TASKS := writer banks reach

.PHONY: test-formal

# The writer's turn check reads memories inside an assertion, which the SystemVerilog reader rejects, so the
# proof reads a copy without that block. The copy must differ from the RTL by exactly its seven lines.
$(FORMAL_OUT)/rwb_bin_writer.sv: rtl/rwb_bin_writer.sv
	@mkdir -p $(@D)
	sed '/begin : g_turn_check/,/^  end$$/d' $< > $@
	test "$$(diff $< $@ | grep -c '^<')" -eq 7
	! grep -q g_turn_check $@

test-formal: $(FORMAL_OUT)/rwb_bin_writer.sv
	@status=0; for task in $(FORMAL_TASKS); do \
	    sh scripts/ci_step.sh formal-$$task sh -c "sby -f -d $(FORMAL_OUT)/$$task tests/formal/queue.sby $$task \
	        > $(FORMAL_OUT)/$$task.log 2>&1 && grep -q 'DONE (PASS, rc=0)' $(FORMAL_OUT)/$$task.log" || status=1; \
	    grep -E 'summary: (Elapsed clock|engine_0|successful)|DONE' $(FORMAL_OUT)/$$task.log; \
	done; exit $$status
