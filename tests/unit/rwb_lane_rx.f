rtl/rwb_clock_gate.sv
tests/unit/rwb_sync_skew.sv
rtl/rwb_lane_rx.sv
