rtl/rwb_clock_gate.sv
rtl/rwb_sync.sv
rtl/rwb_reset_sync.sv
rtl/rwb_sram_sp256x64.sv
rtl/rwb_lane_rx.sv
rtl/rwb_bin_writer.sv
rtl/rwb_bank.sv
rtl/rwb_bin_reader.sv
rtl/rwb_tile.sv
rtl/rwb_sram_2p512x32.sv
rtl/rwb_trigger_rx.sv
rtl/rwb_event_buffer.sv
rtl/rwb_link_tx.sv
rtl/rwb_regs.sv
rtl/rwb_overlap_tracker.sv
rtl/rwb_reclaimer.sv
rtl/rwb_merge.sv
rtl/rwb_window_ctrl.sv
rtl/linnet_rwb.sv
