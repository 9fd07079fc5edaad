`timescale 1ns/1ps

module rwb_lane_rx_tb;

  localparam logic [1:0] TILE = 2'd2;
  localparam bit         LANE = 1'b1;

  // CLOCKS AND RESETS
  logic clk_hit  = 1'b0;
  logic clk_core = 1'b0;
  logic rst_hit_n  = 1'b0;
  logic rst_core_n = 1'b0;

  always #6.25 clk_hit = ~clk_hit;

  // A 1 ns tick moves reset edges off the clock edges and sets the clock phase.
  logic tick = 1'b0;
  always #0.5 tick = ~tick;

  initial begin
    #0.3;
    repeat ($urandom % 12) @(posedge tick);
    forever #3.90625 clk_core = ~clk_core;
  end

  // DUT
  logic        hit_valid = 1'b0;
  logic [31:0] hit_data  = '0;
  logic        out_valid;
  logic [31:0] out_hit;
  logic        out_take;
  logic        channel_error;
  logic        fifo_drop;
  logic        wake;

  rwb_lane_rx #(.LANE(LANE)) dut (
    .clk_hit       (clk_hit),
    .rst_hit_n     (rst_hit_n),
    .scan_en       (1'b0),
    .tile_id       (TILE),
    .hit_valid     (hit_valid),
    .hit_data      (hit_data),
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .out_valid     (out_valid),
    .out_hit       (out_hit),
    .out_take      (out_take),
    .channel_error (channel_error),
    .fifo_drop     (fifo_drop),
    .wake          (wake)
  );

  // STIMULUS
  // Hits carry a sequence number in their low 24 bits, so every hit is unique.
  int          send_percent = 0;
  int          bad_percent  = 10;
  int          take_percent = 100;
  logic [23:0] sequence_number = '0;
  logic [31:0] good_sent [$];
  int          sent_total;
  int          sent_bad;
  int          not_taken;                    // presented while the hit side was stopped

  always @(posedge clk_hit) begin
    if (($urandom % 100) < send_percent) begin
      logic [7:0] channel;
      if (($urandom % 100) < bad_percent) begin
        channel = {~{TILE, LANE}, 5'($urandom)};
      end else begin
        channel = {TILE, LANE, 5'($urandom)};
      end
      hit_valid <= 1'b1;
      hit_data  <= {channel, sequence_number};
      sequence_number <= sequence_number + 24'd1;
    end else begin
      hit_valid <= 1'b0;
    end
  end

  // A hit reaches the FIFO stage one cycle after the pins, where it is written,
  // dropped as full, or not taken because the hit side is stopped.
  // Counting starts at the first release, so that a random start state before the
  // first reset is never counted.
  bit counting = 1'b0;

  always @(posedge rst_hit_n) begin
    counting = 1'b1;
  end

  always @(posedge clk_hit) begin
    if (counting && dut.capture_valid) begin
      sent_total++;
      if (!dut.running) begin
        not_taken++;
      end else if (dut.capture_hit[31:29] != {TILE, LANE}) begin
        sent_bad++;
      end else begin
        good_sent.push_back(dut.capture_hit);
      end
    end
  end

  // PORT CLOSURE AFTER A RESET
  // Measured from the release of the later reset to the first cycle in which the hit
  // side takes hits again.
  realtime released_at;
  bit      closed = 1'b0;
  bit      core_last;
  int      closure_cycles;
  int      closure_worst [2] = '{0, 0};   // after rst_hit_n, after rst_core_n

  always @(posedge rst_hit_n) begin
    if (rst_core_n) begin
      released_at = $realtime;
      closed      = 1'b1;
      core_last   = 1'b0;
    end
  end

  always @(posedge rst_core_n) begin
    if (rst_hit_n) begin
      released_at = $realtime;
      closed      = 1'b1;
      core_last   = 1'b1;
    end
  end

  always @(posedge clk_hit) begin
    if (closed && dut.running) begin
      closed         = 1'b0;
      closure_cycles = int'(($realtime - released_at) / 12.5);
      if (closure_cycles > closure_worst[core_last]) begin
        closure_worst[core_last] = closure_cycles;
      end
    end
  end

  // CHECKER
  int delivered;
  int skipped;
  int errors_seen;
  int drops_seen;
  int failures;

  assign out_take = out_valid && (($urandom % 100) < take_percent);

  always @(posedge clk_core) begin
    if (rst_core_n) begin
      if (channel_error) begin
        errors_seen++;
      end
      if (fifo_drop) begin
        drops_seen++;
      end
      if (out_valid && out_take) begin
        logic found;
        found = 1'b0;
        while (good_sent.size() > 0 && !found) begin
          if (good_sent[0] == out_hit) begin
            found = 1'b1;
          end else begin
            skipped++;
          end
          void'(good_sent.pop_front());
        end
        if (!found) begin
          $error("hit %h delivered out of order, twice or never sent", out_hit);
          failures++;
        end
        delivered++;
      end
    end
  end

  task automatic clear_score();
    good_sent.delete();
    sent_total  = 0;
    sent_bad    = 0;
    not_taken   = 0;
    delivered   = 0;
    skipped     = 0;
    errors_seen = 0;
    drops_seen  = 0;
  endtask

  task automatic drain();
    send_percent = 0;
    take_percent = 100;
    repeat (100) @(posedge clk_core);
  endtask

  // Every hit that reached the FIFO stage is delivered, counted as a channel error,
  // counted as a drop or not taken, and the drops are exactly the missing hits.
  task automatic check_exact(input string phase);
    int missing;
    drain();
    missing = skipped + good_sent.size() + sent_bad - errors_seen;
    if (delivered + errors_seen + drops_seen + not_taken != sent_total
        || missing != drops_seen) begin
      $error("%s: sent %0d, delivered %0d, channel errors %0d of %0d, drops %0d, not taken %0d",
             phase, sent_total, delivered, errors_seen, sent_bad, drops_seen, not_taken);
      failures++;
    end else begin
      $display("%s: sent %0d, delivered %0d, channel errors %0d, drops %0d, not taken %0d",
               phase, sent_total, delivered, errors_seen, drops_seen, not_taken);
    end
    clear_score();
  endtask

  // SEQUENCE
  initial begin
    clear_score();
    failures = 0;
    repeat (12) @(posedge clk_hit);
    rst_hit_n  = 1'b1;
    rst_core_n = 1'b1;
    repeat (40) @(posedge clk_core);

    send_percent = 60;
    take_percent = 100;
    repeat (2000) @(posedge clk_hit);
    check_exact("steady traffic");
    if (drops_seen != 0) begin
      $error("drops without back pressure");
      failures++;
    end

    send_percent = 90;
    take_percent = 20;
    repeat (2000) @(posedge clk_hit);
    check_exact("back pressure");

    for (int run = 0; run < 20; run++) begin
      send_percent = 70;
      take_percent = 30 + 3 * run;
      repeat (200 + $urandom % 50) @(posedge clk_hit);
      repeat ($urandom % 12) @(posedge tick);
      rst_hit_n = 1'b0;
      repeat (8 + run % 3) @(posedge clk_hit);
      repeat ($urandom % 12) @(posedge tick);
      rst_hit_n = 1'b1;
      repeat (300) @(posedge clk_hit);
      check_exact($sformatf("hit reset %0d", run));
    end

    // Entries lost in a core reset are not counted, so only order and recovery are
    // checked across it, and exact counts again afterwards.
    for (int run = 0; run < 20; run++) begin
      send_percent = 70;
      take_percent = 50;
      repeat (200 + $urandom % 50) @(posedge clk_core);
      repeat ($urandom % 8) @(posedge tick);
      rst_core_n = 1'b0;
      repeat (8 + run % 4) @(posedge clk_core);
      repeat ($urandom % 8) @(posedge tick);
      rst_core_n = 1'b1;
      repeat (100) @(posedge clk_hit);
      drain();
      clear_score();
      send_percent = 70;
      repeat (300) @(posedge clk_hit);
      check_exact($sformatf("after core reset %0d", run));
    end

    for (int run = 0; run < 10; run++) begin
      send_percent = 80;
      take_percent = 40;
      repeat (150) @(posedge clk_hit);
      repeat ($urandom % 12) @(posedge tick);
      rst_hit_n  = 1'b0;
      repeat ($urandom % 20) @(posedge tick);
      rst_core_n = 1'b0;
      repeat (10) @(posedge clk_hit);
      repeat ($urandom % 12) @(posedge tick);
      if (run % 2 == 0) begin
        rst_core_n = 1'b1;
        repeat (3) @(posedge clk_hit);
        rst_hit_n = 1'b1;
      end else begin
        rst_hit_n = 1'b1;
        repeat (3) @(posedge clk_hit);
        rst_core_n = 1'b1;
      end
      repeat (100) @(posedge clk_hit);
      drain();
      clear_score();
      send_percent = 70;
      repeat (300) @(posedge clk_hit);
      check_exact($sformatf("after both resets %0d", run));
    end

    $display("longest port closure: %0d clk_hit cycles after rst_hit_n, %0d after rst_core_n",
             closure_worst[0], closure_worst[1]);
    if (failures == 0) begin
      $display("PASS rwb_lane_rx_tb");
    end else begin
      $display("FAIL rwb_lane_rx_tb: %0d failures", failures);
    end
    $finish;
  end

  initial begin
    #5ms;
    $error("timeout");
    $finish;
  end

endmodule
