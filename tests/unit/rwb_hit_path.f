rtl/rwb_clock_gate.sv
rtl/rwb_sync.sv
rtl/rwb_sram_sp256x64.sv
rtl/rwb_lane_rx.sv
rtl/rwb_bin_writer.sv
rtl/rwb_bank.sv
rtl/rwb_bin_reader.sv
rtl/rwb_tile.sv
