rtl/rwb_pkg.sv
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
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
tb/rwb_model.sv
tb/linnet_rwb_tb.sv
