rtl/rwb_clock_gate.sv
tests/unit/rwb_sync_skew.sv
rtl/rwb_trigger_rx.sv
