rtl/rwb_clock_gate.sv
rtl/rwb_sync.sv
rtl/rwb_lane_rx.sv
