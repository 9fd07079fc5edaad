rtl/rwb_clock_gate.sv
rtl/rwb_merge.sv
