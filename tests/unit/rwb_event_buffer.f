rtl/rwb_clock_gate.sv
tests/unit/rwb_sync_skew.sv
rtl/rwb_sram_2p512x32.sv
rtl/rwb_event_buffer.sv
rtl/rwb_link_tx.sv
