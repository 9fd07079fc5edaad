rtl/rwb_clock_gate.sv
rtl/rwb_overlap_tracker.sv
