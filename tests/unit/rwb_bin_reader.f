rtl/rwb_clock_gate.sv
rtl/rwb_bin_reader.sv
