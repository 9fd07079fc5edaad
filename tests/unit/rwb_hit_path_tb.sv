// Hit path of the tile from its lane pins to the bin state, measured against the specified bound.
module rwb_hit_path_tb;
  import rwb_pkg::*;

  localparam realtime CORE_PERIOD = 7.8125ns;
  localparam int      BASE_CORE   = 6;     // clk_core cycles after the first clk_hit cycle, without a hold

  // clk_hit runs 0.01% slow, so that its phase against clk_core drifts over every value during the run.
  realtime hit_period = 12.50125ns;

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic clk_hit  = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_hit_n  = 1'b0;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #3.1ns;
    forever #(hit_period / 2) clk_hit = ~clk_hit;
  end

  // DUT
  logic [LANES-1:0]    hit_valid = '0;
  logic [LANES*32-1:0] hit_data  = '0;
  logic [15:0]         bin_crossing = '0;
  logic                win_size_valid;
  logic [WIN_BITS-1:0] win_size_id;
  logic [7:0]          win_size_hits;
  logic [2:0]          win_size_flags;
  logic                rd_valid;
  logic [WIN_BITS-1:0] rd_id;
  logic [63:0]         rd_data;
  logic [15:0]         stat_data;
  logic [2:0]          stat_sel = '0;
  logic [TILE_CHAINS-1:0] scan_out;

  rwb_tile dut (
    .clk_core        (clk_core),
    .clk_hit         (clk_hit),
    .rst_core_n      (rst_core_n),
    .rst_hit_n       (rst_hit_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out),
    .tile_id         (2'd0),
    .hit_valid       (hit_valid),
    .hit_data        (hit_data),
    .bin_crossing    (bin_crossing),
    .bin_restart     (1'b0),
    .bin_free_valid  (1'b0),
    .bin_free_index  ('0),
    .bin_free_turn   ('0),
    .cfg_accept      (4'd4),
    .cfg_pileup      (4'd2),
    .win_claim_valid (1'b0),
    .win_claim_id    ('0),
    .win_claim_first ('0),
    .win_claim_width ('0),
    .win_size_valid  (win_size_valid),
    .win_size_id     (win_size_id),
    .win_size_hits   (win_size_hits),
    .win_size_flags  (win_size_flags),
    .win_start_valid (1'b0),
    .win_start_id    ('0),
    .rd_valid        (rd_valid),
    .rd_id           (rd_id),
    .rd_data         (rd_data),
    .rd_credit       (1'b0),
    .stat_sel        (stat_sel),
    .stat_data       (stat_data)
  );

  // MEASUREMENT
  // A hit starts at the clk_hit edge that samples it at the pins and ends at the clk_core edge that writes its
  // bin's count. Every cycle in which the writer holds the hit's lane for a bank conflict may add one cycle.
  int      tighten = 0;                     // core cycles taken off the bound, to see the check fail
  int      failures = 0;
  int      measured = 0;
  int      sent = 0;
  realtime start_time [BINS][$];
  int      start_holds [BINS][$];
  int      hit_lane [BINS][$];
  int      holds [LANES];
  logic [3:0] count_before [BINS];
  realtime core_edge;
  realtime worst_free;                     // largest latency of a hit that was never held
  realtime worst_held;
  int      held_hits;

  function automatic logic [3:0] bin_count(input int bin);
    return dut.bin_count[4*bin +: 4];
  endfunction

  always @(posedge clk_hit) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (rst_hit_n && hit_valid[lane]) begin
        int bin;
        bin = hit_data[32*lane + HIT_CROSSING_LSB +: 8];
        start_time[bin].push_back($realtime);
        start_holds[bin].push_back(holds[lane]);
        hit_lane[bin].push_back(lane);
      end
    end
  end

  always @(posedge clk_core) begin
    core_edge = $realtime;
  end

  always @(negedge clk_core) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (dut.u_writer.hold[lane]) begin
        holds[lane]++;
      end
    end
    for (int bin = 0; bin < BINS; bin++) begin
      logic [3:0] count_now;
      count_now = bin_count(bin);
      for (int step = int'(count_before[bin]); step < int'(count_now); step++) begin
        realtime latency;
        realtime bound;
        int      lane;
        int      held;
        if (start_time[bin].size() == 0) begin
          failures++;
          $display("%t ERROR bin %0d counted a hit that was not sent", $realtime, bin);
          break;
        end
        lane    = hit_lane[bin].pop_front();
        held    = holds[lane] - start_holds[bin].pop_front();
        latency = core_edge - start_time[bin].pop_front();
        bound   = hit_period + (BASE_CORE + held - tighten) * CORE_PERIOD;
        measured++;
        if (held == 0 && latency > worst_free) begin
          worst_free = latency;
        end
        if (held > 0) begin
          held_hits++;
          if (latency > worst_held) begin
            worst_held = latency;
          end
        end
        if (latency > bound) begin
          failures++;
          if (failures <= 10) begin
            $display("%t ERROR bin %0d lane %0d: %0.3f ns from the pins to the count, bound %0.3f ns (%0d holds)",
                     $realtime, bin, lane, latency / 1ns, bound / 1ns, held);
          end
        end
      end
      count_before[bin] = count_now;
    end
  end

  // STIMULUS
  // Each bin takes exactly eight hits of its own crossing, so no hit is late, lost or dropped for a full bin.
  task automatic hit_cycles(input int count);
    repeat (count) @(negedge clk_hit);
  endtask

  function automatic logic [31:0] lane_word(input int lane, input int bin);
    return {2'd0, 1'(lane), 5'($urandom_range(31)), 8'(bin), 10'($urandom_range(1023)), 6'($urandom_range(63))};
  endfunction

  task automatic wait_counted();
    int guard;
    guard = 0;
    while (measured < sent && guard < 200) begin
      @(negedge clk_core);
      guard++;
    end
    if (measured < sent) begin
      failures++;
      $display("%t ERROR %0d hits never reached their bin", $realtime, sent - measured);
    end
  endtask

  initial begin
    int bin;
    void'($value$plusargs("tighten=%d", tighten));
    worst_free = 0;
    worst_held = 0;
    held_hits  = 0;
    foreach (holds[lane]) begin
      holds[lane] = 0;
    end
    foreach (count_before[index]) begin
      count_before[index] = '0;
    end
    #200ns;
    rst_hit_n  = 1'b1;
    rst_core_n = 1'b1;

    // the lane FIFOs' flush after reset
    repeat (200) @(posedge clk_core);

    // ISOLATED HITS
    // One hit at a time on a random lane, after a random gap, over 150 bins.
    bin = 1;
    repeat (150) begin
      @(negedge clk_core);
      bin_crossing = 16'(bin);
      hit_cycles(2);
      repeat (8) begin
        int lane;
        lane = $urandom_range(1);
        hit_cycles(1 + $urandom_range(3));
        hit_valid[lane]            = 1'b1;
        hit_data[32*lane +: 32]    = lane_word(lane, bin);
        sent++;
        hit_cycles(1);
        hit_valid = '0;
        wait_counted();
      end
      bin++;
    end

    // BURSTS ON BOTH LANES
    // Lane 0 fills bin b and lane 1 bin b + 1 at the full lane rate, starting zero to two cycles apart, so that
    // both lanes want one bank in many cycles and the writer holds one of them.
    repeat (50) begin
      int lag;
      @(negedge clk_core);
      bin_crossing = 16'(bin);
      hit_cycles(2);
      lag = $urandom_range(2);
      for (int cycle = 0; cycle < 8 + lag; cycle++) begin
        hit_valid = '0;
        if (cycle < 8) begin
          hit_valid[0]    = 1'b1;
          hit_data[31:0]  = lane_word(0, bin);
          sent++;
        end
        if (cycle >= lag) begin
          hit_valid[1]    = 1'b1;
          hit_data[63:32] = lane_word(1, bin + 1);
          sent++;
        end
        hit_cycles(1);
      end
      hit_valid = '0;
      wait_counted();
      bin += 2;
    end
    repeat (20) @(posedge clk_core);

    // TILE COUNTERS
    // No channel error (0, 1), nothing late (3), overflowed (4), lost (5) or dropped (2), and every hit stored (6).
    for (int select = 0; select <= 6; select++) begin
      logic [15:0] expected;
      expected = (select == STAT_STORED) ? 16'(sent) : 16'd0;
      @(negedge clk_core);
      stat_sel = 3'(select);
      repeat (6) @(negedge clk_core);
      if (stat_data != expected) begin
        failures++;
        $display("%t ERROR tile counter %0d reads %0d, expected %0d", $realtime, select, stat_data, expected);
      end
    end

    $display("%0d hits measured of %0d sent; never held: worst %0.3f ns, bound %0.3f ns; held (%0d hits): worst %0.3f ns",
             measured, sent, worst_free / 1ns, (hit_period + (BASE_CORE - tighten) * CORE_PERIOD) / 1ns, held_hits,
             worst_held / 1ns);
    if (failures == 0 && measured == sent && held_hits > 0) begin
      $display("PASS rwb_hit_path_tb");
    end else begin
      $display("FAIL rwb_hit_path_tb: %0d failures", failures);
    end
    $finish;
  end

endmodule
