rtl/rwb_clock_gate.sv
rtl/rwb_sram_sp256x64.sv
rtl/rwb_bank.sv
