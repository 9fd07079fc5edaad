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
  bit          sweep_on = 1'b0;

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

  // FIRST RUN AFTER A RESET
  // Measured from this unit's release of the later reset to the first cycle in which the
  // hit side runs. The port's bounds count from the pin and are checked in the reopening
  // cases.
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
    end else if (!sweep_on) begin
      $display("%s: sent %0d, delivered %0d, channel errors %0d, drops %0d, not taken %0d",
               phase, sent_total, delivered, errors_seen, drops_seen, not_taken);
    end
    clear_score();
  endtask

  // ===========================================================================
  // HANDSHAKE SWEEP
  // ===========================================================================

  localparam realtime CORE_PERIOD  = 7.8125;
  localparam realtime CORE_MINIMUM = 8 * CORE_PERIOD;
  localparam realtime HIT_MINIMUM  = 100.0;

  // RESET DRIVERS
  // Overlapping holds of one reset merge into one longer reset.
  int core_holds = 0;
  int hit_holds  = 0;
  bit run_watch  = 1'b0;                 // a core reset came and the new run has not started

  task automatic hold_core_reset(input realtime length);
    core_holds++;
    rst_core_n = 1'b0;
    run_watch  = 1'b1;
    #length;
    core_holds--;
    if (core_holds == 0) begin
      rst_core_n = 1'b1;
    end
  endtask

  task automatic hold_hit_reset(input realtime length);
    hit_holds++;
    rst_hit_n = 1'b0;
    #length;
    hit_holds--;
    if (hit_holds == 0) begin
      rst_hit_n = 1'b1;
    end
  endtask

  // NEW RUN
  // A run starts at the clk_core edge at which flush_m falls at the end of a flush after a core reset. A core
  // reset drops the hits in flight without a count, so the hits that reached the FIFO stage before that edge are
  // only checked for order and for counts above the losses. Every later hit must be delivered or counted.
  bit normal_exit;
  int cut_windows  = 0;
  int cut_lost     = 0;
  int cut_counted  = 0;
  int over_counted = 0;

  always @(negedge clk_core) begin
    normal_exit = dut.flush && dut.leave && dut.leave_ready && !dut.core_in_reset;
  end

  always @(posedge clk_core) begin
    if (run_watch && core_holds == 0 && rst_core_n && normal_exit) begin
      int missing;
      run_watch = 1'b0;
      missing   = skipped + good_sent.size() + sent_bad - errors_seen;
      if (delivered + errors_seen + drops_seen + not_taken > sent_total || drops_seen > missing) begin
        $error("cut by a core reset: sent %0d, delivered %0d, channel errors %0d, drops %0d for %0d missing, not taken %0d",
               sent_total, delivered, errors_seen, drops_seen, missing, not_taken);
        failures++;
        over_counted++;
      end
      cut_windows++;
      cut_lost   += missing - drops_seen;
      cut_counted += drops_seen;
      clear_score();
    end
  end

  // LOW TIME
  int low_cycles   = 0;
  int shortest_low = 1000;
  int cut_lows     = 0;
  bit in_low       = 1'b0;

  always @(posedge clk_core) begin
    if (dut.flush === 1'b1) begin
      if (sweep_on && in_low && low_cycles < 12) begin
        cut_lows++;
        if (low_cycles < shortest_low) begin
          shortest_low = low_cycles;
        end
      end
      low_cycles = 0;
      in_low     = normal_exit;
    end else if (in_low) begin
      low_cycles++;
    end
  end

  int hit_requests = 0;

  always @(posedge dut.request) begin
    hit_requests++;
  end

  // ONE CASE
  // initiator: 0 rst_core_n, 1 rst_hit_n. reference: 0 the last cycle before flush_m falls, 1 req_s rises, 2 req_s
  // falls. The core reset asserts offset core cycles and phase after the reference.
  int sweep_cases     = 0;
  int merged_cases    = 0;
  int second_requests = 0;
  int retries         = 0;

  task automatic sweep_case(input int initiator, input int reference, input int offset, input realtime phase,
                            input bit together);
    int failures_then;
    int requests_then;
    int guard;
    bit found;
    bit retried;
    failures_then = failures;
    requests_then = hit_requests;
    send_percent  = 70;
    take_percent  = 40;
    repeat (20 + $urandom % 40) @(posedge clk_core);
    #(($urandom % 7000) / 1000.0);

    fork
      if (initiator == 0) begin
        hold_core_reset(CORE_MINIMUM);
      end else begin
        hold_hit_reset(HIT_MINIMUM);
      end
    join_none

    found = 1'b0;
    guard = 0;
    while (!found && guard < 2000) begin
      @(posedge clk_core);
      #0.1;
      guard++;
      case (reference)
        0: found = dut.flush && dut.leave && dut.leave_ready && !dut.core_in_reset && rst_core_n;
        1: found = dut.request === 1'b1;
        default: found = dut.request === 1'b0 && dut.request_done && rst_hit_n;
      endcase
    end
    if (!found) begin
      $error("sweep reference never reached");
      failures++;
    end

    if (reference == 0) begin
      #((offset + 1) * CORE_PERIOD + phase - 0.1);
    end else begin
      #(offset * CORE_PERIOD + phase - 0.1);
    end
    if (!rst_core_n) begin
      merged_cases++;
    end
    fork
      hold_core_reset(CORE_MINIMUM);
      if (together) begin
        hold_hit_reset(HIT_MINIMUM);
      end
    join_none
    #1;
    while (core_holds != 0 || hit_holds != 0) begin
      @(posedge clk_core);
    end

    // The handshake must end in a run with the hit side taking hits again.
    guard   = 0;
    retried = 1'b0;
    while (!(!run_watch && !dut.flush && dut.timer == 0 && !dut.flush_due && dut.running) && guard < 4000) begin
      @(posedge clk_core);
      #0.1;
      retried |= dut.flush_due;
      guard++;
    end
    if (guard >= 4000) begin
      $error("handshake not complete 31 us after the resets (flush %0b, timer %0d, request %0b)", dut.flush,
             dut.timer, dut.request);
      failures++;
    end
    retries += retried;
    repeat (100) @(posedge clk_hit);
    check_exact($sformatf("sweep case %0d", sweep_cases));

    sweep_cases++;
    if (hit_requests - requests_then > 1) begin
      second_requests++;
    end
    if (failures != failures_then) begin
      $display("  in case initiator %0d, reference %0d, offset %0d, phase %0.1f ns, together %0b, %0d requests",
               initiator, reference, offset, phase, together, hit_requests - requests_then);
    end
  endtask

  task automatic handshake_sweep();
    realtime phases [2] = '{1.0, 4.9};
    drain();
    clear_score();
    sweep_on = 1'b1;
    for (int together = 0; together < 2; together++) begin
      for (int initiator = 0; initiator < 2; initiator++) begin
        for (int phase = 0; phase < 2; phase++) begin
          for (int offset = -1; offset <= 13; offset++) begin
            sweep_case(initiator, 0, offset, phases[phase], together[0]);
          end
          for (int reference = 1; reference < 3; reference++) begin
            for (int offset = 0; offset <= 5; offset++) begin
              sweep_case(initiator, reference, offset, phases[phase], together[0]);
            end
          end
        end
      end
    end
    sweep_on = 1'b0;
    $display("handshake sweep: %0d cases (%0d with the core still in reset), %0d cut low times, shortest %0d cycles",
             sweep_cases, merged_cases, cut_lows, shortest_low);
    $display("handshake sweep: %0d cases with a second request, %0d with a retry", second_requests, retries);
    $display("handshake sweep: %0d runs cut by a core reset, %0d hits lost in them without a count, %0d counted, %0d over-counted",
             cut_windows, cut_lost, cut_counted, over_counted);
  endtask

  // ===========================================================================
  // REOPENING
  // ===========================================================================

  // Each case drives this unit's reset as the top does for a pin held low for the given time. rst_hit_n rises just
  // after the second clk_hit edge that follows the pin rising, and rst_core_n just after the fourth core edge, where
  // the synchronizer and the core's two release stages let the lane go. clk_hit edges are counted from the pin
  // rising, and the pins of every edge from the bound on must be taken.
  localparam int HIT_REOPEN  = 11;           // clk_hit edges from the pin rising
  localparam int CORE_REOPEN = 36;
  localparam int PIN_WINDOW  = 60;           // clk_hit edges watched after the pin rises
  int tighten = 0;                           // clk_hit cycles taken off both bounds, to see the checks fail
  bit pin_watch = 1'b0;
  int pin_edge;
  int pin_closed;                            // last edge whose pins were not taken
  int first_run;                             // first edge whose pins were taken
  int reopen_cases [2][PIN_WINDOW + 2];      // by reset: 0 rst_hit_n, 1 rst_core_n
  int run_cases [2][PIN_WINDOW + 2];

  always @(posedge clk_hit) begin
    if (pin_watch) begin
      pin_edge++;
    end
  end

  // The pins of an edge are taken at the next edge when the hit side runs in between.
  always @(negedge clk_hit) begin
    if (pin_watch && pin_edge > 0) begin
      if (!dut.running) begin
        pin_closed = pin_edge;
      end else if (first_run == 0) begin
        first_run = pin_edge;
      end
    end
  end

  task automatic pin_case(input int core, input realtime length, input realtime offset);
    int    bound;
    string name;
    @(posedge clk_hit);
    #offset;
    if (core == 1) begin
      rst_core_n = 1'b0;
    end else begin
      rst_hit_n = 1'b0;
    end
    #length;
    pin_edge   = 0;
    pin_closed = 0;
    first_run  = 0;
    pin_watch  = 1'b1;
    if (core == 1) begin
      repeat (4) @(posedge clk_core);
      #0.1;
      rst_core_n = 1'b1;
    end else begin
      repeat (2) @(posedge clk_hit);
      #0.1;
      rst_hit_n = 1'b1;
    end

    while (pin_edge < PIN_WINDOW) begin
      @(negedge clk_hit);
    end
    pin_watch = 1'b0;
    reopen_cases[core][pin_closed + 1]++;
    run_cases[core][first_run]++;
    bound = (core == 1 ? CORE_REOPEN : HIT_REOPEN) - tighten;
    name  = core == 1 ? "rst_core_n" : "rst_hit_n";
    if (pin_closed + 1 > bound) begin
      $error("pins of clk_hit edge %0d after the %s pin rose were not taken (bound %0d)", pin_closed, name, bound);
      failures++;
    end
  endtask

  task automatic show_cases(input string name, input int core);
    string counts;
    int latest;
    counts = "";
    latest = 0;
    for (int edge_index = 1; edge_index <= PIN_WINDOW + 1; edge_index++) begin
      if (reopen_cases[core][edge_index] != 0) begin
        counts = {counts, $sformatf(" %0d:%0d", edge_index, reopen_cases[core][edge_index])};
        latest = edge_index;
      end
    end
    $display("reopening after %s: pins always taken from clk_hit edge (edge:cases)%s, latest %0d (bound %0d)", name,
             counts, latest, (core == 1 ? CORE_REOPEN : HIT_REOPEN) - tighten);
    counts = "";
    for (int edge_index = 0; edge_index <= PIN_WINDOW + 1; edge_index++) begin
      if (run_cases[core][edge_index] != 0) begin
        counts = {counts, $sformatf(" %0d:%0d", edge_index, run_cases[core][edge_index])};
      end
    end
    $display("reopening after %s: first pins taken at clk_hit edge (edge:cases)%s", name, counts);
  endtask

  task automatic reopening();
    drain();
    clear_score();
    reopen_cases = '{default: '{default: 0}};
    run_cases    = '{default: '{default: 0}};
    send_percent = 60;
    take_percent = 100;
    for (int round = 0; round < 2; round++) begin
      for (int step = 0; step < 125; step++) begin
        pin_case(0, HIT_MINIMUM, step * 0.5);
      end
    end
    check_exact("hit reset reopening");

    // At twice the minimum the pin always lets the core miss the lane's request, so the flush ends by the retry.
    send_percent = 60;
    for (int round = 0; round < 3; round++) begin
      for (int step = 0; step < 500; step++) begin
        pin_case(1, round == 0 ? CORE_MINIMUM : 2 * CORE_MINIMUM, step * 0.125);
      end
    end
    drain();
    clear_score();
    show_cases("rst_hit_n", 0);
    show_cases("rst_core_n", 1);
  endtask

  // SEQUENCE
  initial begin
    clear_score();
    failures = 0;
    void'($value$plusargs("tighten=%d", tighten));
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

    $display("first run after this unit's release: %0d clk_hit cycles after rst_hit_n, %0d after rst_core_n",
             closure_worst[0], closure_worst[1]);

    handshake_sweep();

    reopening();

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
