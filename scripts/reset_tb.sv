`timescale 1ns/1ps

`define CONTROL(path) \
  if ($isunknown(path)) begin \
    $display("FAIL %s is unknown %0d ns after release: %b", `"path`", $time - release_time, path); \
    failures++; \
  end else begin \
    checked++; \
  end

`define TILE_CONTROL(tile) \
  `CONTROL(tile.core_reset_stage) \
  `CONTROL(tile.claim_valid_q) \
  `CONTROL(tile.claim_wait_valid) \
  `CONTROL(tile.claim_valid) \
  `CONTROL(tile.start_valid_q) \
  `CONTROL(tile.free_valid_q) \
  `CONTROL(tile.credit_q) \
  `CONTROL(tile.gate_enable) \
  `CONTROL(tile.awake) \
  `CONTROL(tile.window_open) \
  `CONTROL(tile.size_valid_q) \
  `CONTROL(tile.rd_valid_q) \
  `CONTROL(tile.g_lane[0].u_lane.capture_valid) \
  `CONTROL(tile.g_lane[0].u_lane.request) \
  `CONTROL(tile.g_lane[0].u_lane.flush) \
  `CONTROL(tile.g_lane[0].u_lane.write_gray) \
  `CONTROL(tile.g_lane[0].u_lane.read_gray) \
  `CONTROL(tile.g_lane[0].u_lane.drop_gray) \
  `CONTROL(tile.g_lane[0].u_lane.out_valid) \
  `CONTROL(tile.g_lane[1].u_lane.capture_valid) \
  `CONTROL(tile.g_lane[1].u_lane.request) \
  `CONTROL(tile.g_lane[1].u_lane.flush) \
  `CONTROL(tile.g_lane[1].u_lane.write_gray) \
  `CONTROL(tile.g_lane[1].u_lane.read_gray) \
  `CONTROL(tile.g_lane[1].u_lane.drop_gray) \
  `CONTROL(tile.g_lane[1].u_lane.out_valid) \
  `CONTROL(tile.u_writer.alloc_valid) \
  `CONTROL(tile.u_writer.update_valid) \
  `CONTROL(tile.u_writer.issue_valid) \
  `CONTROL(tile.u_writer.busy) \
  `CONTROL(tile.bin_count) \
  `CONTROL(tile.bin_overflow) \
  `CONTROL(tile.bin_lost) \
  `CONTROL(tile.bin_turn) \
  `CONTROL(tile.g_bank[0].u_bank.queue_valid) \
  `CONTROL(tile.g_bank[0].u_bank.count) \
  `CONTROL(tile.g_bank[0].u_bank.read_pending) \
  `CONTROL(tile.g_bank[0].u_bank.gate_enable) \
  `CONTROL(tile.g_bank[3].u_bank.queue_valid) \
  `CONTROL(tile.g_bank[3].u_bank.count) \
  `CONTROL(tile.g_bank[3].u_bank.read_pending) \
  `CONTROL(tile.g_bank[3].u_bank.gate_enable) \
  `CONTROL(tile.u_reader.awake) \
  `CONTROL(tile.u_reader.started) \
  `CONTROL(tile.u_reader.issue_valid) \
  `CONTROL(tile.u_reader.busy) \
  `CONTROL(tile.u_reader.win_size_valid) \
  `CONTROL(tile.u_reader.rd_valid)

// TILE
module reset_tile_tb;
  logic clk_core = 1'b0;
  logic clk_hit = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_hit_n = 1'b0;
  logic [3:0] scan_out;
  logic win_size_valid;
  logic [2:0] win_size_id;
  logic [7:0] win_size_hits;
  logic [2:0] win_size_flags;
  logic rd_valid;
  logic [2:0] rd_id;
  logic [63:0] rd_data;
  logic [15:0] stat_data;
  int failures = 0;
  int checked = 0;
  time release_time = 0;
  bit watch = 1'b0;

  always #3.906 clk_core = !clk_core;
  always #6.25 clk_hit = !clk_hit;

  // Data inputs stay unknown while their valids are low, so that no X reaches the control state through them.
  rwb_tile dut (
    .clk_core, .clk_hit, .rst_core_n, .rst_hit_n,
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(4'bx), .scan_out,
    .tile_id(2'd0),
    .hit_valid(2'b00), .hit_data({64{1'bx}}),
    .bin_crossing(16'd0), .bin_restart(1'b0), .bin_free_valid(1'b0), .bin_free_index(8'bx), .bin_free_turn(4'bx),
    .cfg_accept(4'd4), .cfg_pileup(4'd2),
    .win_claim_valid(1'b0), .win_claim_id(3'bx), .win_claim_first(12'bx), .win_claim_width(4'bx),
    .win_size_valid, .win_size_id, .win_size_hits, .win_size_flags,
    .win_start_valid(1'b0), .win_start_id(3'bx),
    .rd_valid, .rd_id, .rd_data, .rd_credit(1'b0),
    .stat_sel(3'd0), .stat_data
  );

  always @(posedge clk_core) begin
    if (watch && failures < 8 && ($isunknown(win_size_valid) || $isunknown(rd_valid))) begin
      $display("FAIL tile valid outputs unknown at %0t: win_size_valid %b rd_valid %b", $time, win_size_valid,
               rd_valid);
      failures++;
    end
  end

  // The tile's resets come synchronized from the top, so they are released just after a clock edge.
  initial begin
    repeat (10) @(posedge clk_hit);
    watch = 1'b1;
    @(posedge clk_core);
    #0.5 rst_core_n = 1'b1;
    release_time = $time;
    @(posedge clk_hit);
    #0.5 rst_hit_n = 1'b1;
    repeat (20) @(posedge clk_hit);
`ifndef NETLIST
    `TILE_CONTROL(dut)
`endif
    repeat (20) @(posedge clk_core);
    if (failures == 0) begin
      $display("PASS reset of rwb_tile: %0d control registers and the valid outputs known", checked);
    end else begin
      $fatal(1, "FAIL reset of rwb_tile: %0d unknown", failures);
    end
    $finish;
  end
endmodule

// TOP
module reset_top_tb;
  logic clk_core = 1'b0;
  logic clk_hit = 1'b0;
  logic clk_link = 1'b0;
  logic clk_bx = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_hit_n = 1'b0;
  logic rst_link_n = 1'b0;
  logic rst_bx_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic link_valid;
  logic link_first;
  logic [63:0] link_data;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic [22:0] scan_out;
  int failures = 0;
  int checked = 0;
  time release_time = 0;
  bit watch = 1'b0;

  // The clocks start in different phases, as asynchronous clocks would.
  initial begin
    #1.3;
    forever #3.906 clk_core = !clk_core;
  end
  initial begin
    #2.1;
    forever #6.25 clk_hit = !clk_hit;
  end
  initial begin
    #4.7;
    forever #6.25 clk_link = !clk_link;
  end
  initial begin
    #7.9;
    forever #12.5 clk_bx = !clk_bx;
  end
  initial begin
    #11.3;
    forever #50.0 clk_cfg = !clk_cfg;
  end

  linnet_rwb dut (
    .clk_core, .clk_hit, .clk_link, .clk_bx, .clk_cfg,
    .rst_core_n, .rst_hit_n, .rst_link_n, .rst_bx_n, .rst_cfg_n,
    .hit_valid(8'd0), .hit_data({256{1'bx}}),
    .link_valid, .link_first, .link_data,
    .trg_accept(1'b0), .trg_bcr(1'b0),
    .cfg_req(1'b0), .cfg_write(1'bx), .cfg_addr(8'bx), .cfg_wdata({32{1'bx}}), .cfg_ack, .cfg_rdata,
    .scan_en(1'b0), .test_mode(1'b0), .scan_in({23{1'bx}}), .scan_out
  );

  always @(posedge clk_link) begin
    if (watch && failures < 8 && ($isunknown(link_valid) || $isunknown(link_first))) begin
      $display("FAIL link outputs unknown at %0t: link_valid %b link_first %b", $time, link_valid, link_first);
      failures++;
    end
  end

  always @(posedge clk_cfg) begin
    if (watch && failures < 8 && $isunknown(cfg_ack)) begin
      $display("FAIL cfg_ack unknown at %0t", $time);
      failures++;
    end
  end

  always @(posedge clk_core) begin
    if (watch && failures < 8 && ($isunknown({dut.u_tile0.win_size_valid, dut.u_tile1.win_size_valid, dut.u_tile2.win_size_valid,
                              dut.u_tile3.win_size_valid, dut.u_tile0.rd_valid, dut.u_tile1.rd_valid,
                              dut.u_tile2.rd_valid, dut.u_tile3.rd_valid}))) begin
      $display("FAIL tile valid outputs unknown at %0t", $time);
      failures++;
    end
  end

  // The resets are low from the start, so that the assertions stay off. Every reset is held for more than 8 cycles of its own clock and of clk_core, and released apart from the
  // others and from any clock edge.
  initial begin
    #920;
    watch = 1'b1;
    #103 rst_core_n = 1'b1;
    release_time = $time;
    #8 rst_hit_n = 1'b1;
    #6 rst_link_n = 1'b1;
    #6 rst_bx_n = 1'b1;
    #8 rst_cfg_n = 1'b1;
    repeat (20) @(posedge clk_cfg);

`ifndef NETLIST
    `CONTROL(dut.band_reset_stage)
    `CONTROL(dut.tile_reset_stage)
    `CONTROL(dut.tile_claim_valid)
    `CONTROL(dut.tile_start_valid)
    `CONTROL(dut.tile_free_valid)
    `CONTROL(dut.tile_restart)
    `CONTROL(dut.tile_credit)
    `CONTROL(dut.size_valid)
    `CONTROL(dut.word_valid)
    `CONTROL(dut.entry_valid)
    `CONTROL(dut.release_valid)
    `CONTROL(dut.commit_point)
    `CONTROL(dut.words_free)
    `CONTROL(dut.u_trigger.flush_m)
    `CONTROL(dut.u_trigger.request_s)
    `CONTROL(dut.u_trigger.slave_held)
    `CONTROL(dut.u_trigger.count_run)
    `CONTROL(dut.u_event_buffer.flush_m)
    `CONTROL(dut.u_event_buffer.request_s)
    `CONTROL(dut.u_event_buffer.committed_gray)
    `CONTROL(dut.u_event_buffer.sent_gray)
    `CONTROL(dut.u_event_buffer.write_enable_q)
    `CONTROL(dut.u_link.access_valid)
    `CONTROL(dut.u_link.data_valid)
    `CONTROL(dut.u_link.words_left)
    `CONTROL(dut.u_regs.access_request)
    `CONTROL(dut.u_regs.access_ack)
    `CONTROL(dut.u_regs.access_active)
    `CONTROL(dut.u_regs.control_enable)
    `CONTROL(dut.u_regs.refused)
    `CONTROL(dut.u_window.queue_head_q)
    `CONTROL(dut.u_window.queue_tail_q)
    `CONTROL(dut.u_window.queue_count_q)
    `CONTROL(dut.u_window.candidate_valid_q)
    `CONTROL(dut.u_window.busy_q)
    `CONTROL(dut.u_window.report_valid_q)
    `CONTROL(dut.u_window.place_valid_q)
    `CONTROL(dut.u_window.gate_enable_q)
    `CONTROL(dut.u_window.room_q)
    `CONTROL(dut.u_window.allocate_pointer_q)
    `CONTROL(dut.u_event_buffer.sent_view)
    `CONTROL(dut.u_tracker.release_pending_q)
    `CONTROL(dut.u_reclaimer.hold_valid_q)
    `CONTROL(dut.u_reclaimer.pick_valid_q)
    `CONTROL(dut.u_merge.place_valid_q)
    `CONTROL(dut.u_merge.queue_head_q)
    `CONTROL(dut.u_merge.queue_tail_q)
    `CONTROL(dut.u_merge.active_q)
    `CONTROL(dut.u_merge.event_counter_q)
    `TILE_CONTROL(dut.u_tile0)
    `TILE_CONTROL(dut.u_tile1)
    `TILE_CONTROL(dut.u_tile2)
    `TILE_CONTROL(dut.u_tile3)
`endif

    repeat (100) @(posedge clk_core);
    if (failures == 0) begin
      $display("PASS reset of linnet_rwb: %0d control registers and the control outputs known", checked);
    end else begin
      $fatal(1, "FAIL reset of linnet_rwb: %0d unknown", failures);
    end
    $finish;
  end
endmodule
