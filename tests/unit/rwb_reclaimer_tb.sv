// Reclaimer and tracker under a model of the window control, with restarts and count loads.
module rwb_reclaimer_tb;
  import rwb_pkg::*;

  localparam int CYCLES = 60000;

  logic                  clk;
  logic                  rst_n;
  logic [COUNT_BITS-1:0] crossing;
  logic [7:0]            cfg_offset;
  logic                  hold_valid;
  logic [COUNT_BITS-1:0] hold_crossing;
  logic                  restart_request;
  logic [BINS-1:0]       bin_idle;
  logic                  restart_busy;
  logic [COUNT_BITS-1:0] horizon;
  logic                  free_valid;
  logic [BIN_BITS-1:0]   free_index;
  logic [TURN_BITS-1:0]  free_turn;
  logic [BIN_BITS-1:0]   claim_first;
  logic [3:0]            claim_width;
  logic                  claim_valid;
  logic                  release_valid;
  logic [BIN_BITS-1:0]   release_first;
  logic [3:0]            release_width;

  rwb_overlap_tracker tracker (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .claim_first   (claim_first),
    .claim_width   (claim_width),
    .claim_valid   (claim_valid),
    .release_valid (release_valid),
    .release_first (release_first),
    .release_width (release_width),
    .bin_idle      (bin_idle)
  );

  rwb_reclaimer dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .crossing        (crossing),
    .cfg_offset      (cfg_offset),
    .hold_valid      (hold_valid),
    .hold_crossing   (hold_crossing),
    .restart_request (restart_request),
    .bin_idle        (bin_idle),
    .restart_busy    (restart_busy),
    .horizon         (horizon),
    .free_valid      (free_valid),
    .free_index      (free_index),
    .free_turn       (free_turn)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // SETTINGS
  int  offset;
  int  width;
  bit  long_holds;

  // MODEL STATE
  int  t;
  int  t_previous;
  int  phase;
  int  pending [$];
  bit  pending_stale [$];
  bit  candidate_valid;
  bit  candidate_stale;
  int  candidate;
  int  candidate_age;
  int  window_first [$];
  int  window_last [$];
  int  window_end [$];
  int  window_claim_cycle [$];
  int  bin_crossing [BINS];
  bit  bin_known [BINS];
  logic [BINS-1:0] held_now;
  logic [BINS-1:0] held_before;
  int  pending_before [$];
  int  errors;
  int  frees;
  int  deferred_frees;
  int  restarts;
  int  cycle;
  int  run_cycles;
  bit  busy_before;
  bit  restart_now;
  bit  restart_before;
  int  pass_before;
  int  due_since [BINS];
  int  life;

  function automatic int wrap16(input int value);
    return value & 16'hffff;
  endfunction

  function automatic int distance(input int to, input int from);
    int d;
    d = (to - from) & 16'hffff;
    if (d >= 32768) begin
      d = d - 65536;
    end
    return d;
  endfunction

  function automatic logic [BINS-1:0] range_of(input int first, input int last);
    logic [BINS-1:0] mask;
    mask = '0;
    for (int x = first; distance(last, x) >= 0; x++) begin
      mask[x & 8'hff] = 1'b1;
    end
    return mask;
  endfunction

  // The freed crossing is the one of that bin and turn nearest the count.
  function automatic int freed_crossing(input int bin, input int turn, input int near);
    int best;
    best = 0;
    for (int k = -8; k <= 8; k++) begin
      int value;
      value = wrap16((near & 16'hf000) + k * 4096 + turn * 256 + bin);
      if (k == -8 || (distance(value, near) >= -2048 && distance(value, near) < 2048)) begin
        best = value;
      end
    end
    return best;
  endfunction

  task automatic fail(input string text);
    errors++;
    if (errors < 20) begin
      $display("error at cycle %0d (t %0d): %s", cycle, t, text);
    end
  endtask

  // STIMULUS AND CHECKS
  // Everything is driven and read at the falling edge. The values driven in
  // cycle n are those the units take at the next rising edge.
  initial begin
    offset     = 64;
    width      = 8;
    life       = 30;
    long_holds = $test$plusargs("long");
    void'($value$plusargs("life=%d", life));
    void'($value$plusargs("offset=%d", offset));
    void'($value$plusargs("width=%d", width));
    errors          = 0;
    frees           = 0;
    deferred_frees  = 0;
    restarts        = 0;
    run_cycles      = 0;
    candidate_valid = 1'b0;
    candidate_age   = 0;
    held_before     = '0;
    busy_before     = 1'b1;
    restart_before  = 1'b0;
    for (int b = 0; b < BINS; b++) begin
      bin_known[b] = 1'b0;
    end
    t               = $urandom_range(0, 65535);
    t_previous      = t;
    phase           = 0;
    rst_n           = 1'b0;
    crossing        = 16'(t);
    cfg_offset      = 8'(offset);
    hold_valid      = 1'b0;
    hold_crossing   = '0;
    restart_request = 1'b0;
    claim_first     = '0;
    claim_width     = '0;
    claim_valid     = 1'b0;
    release_valid   = 1'b0;
    release_first   = '0;
    release_width   = '0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;

    for (cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      t_previous = t;

      // FREES SEEN THIS CYCLE
      if (free_valid) begin
        int y;
        int limit;
        frees++;
        y = freed_crossing(int'(free_index), int'(free_turn), t_previous);
        if (held_before[free_index]) begin
          fail($sformatf("bin %0d freed while a window holds it", free_index));
        end
        // A free decided in the cycle of a restart request still used the
        // old count, and the sweep will free that bin again.
        if (!busy_before && !restart_before) begin
          limit = t_previous;
          foreach (pending_before[i]) begin
            if (distance(pending_before[i], limit) < 0) begin
              limit = pending_before[i];
            end
          end
          if (distance(limit, wrap16(y - 256 + offset)) <= 0) begin
            fail($sformatf("bin %0d freed for crossing %0d before crossing %0d passed the limit %0d",
                           free_index, y, wrap16(y - 256), limit));
          end
          if (distance(pass_before, wrap16(y - 256)) < 0 || distance(pass_before, wrap16(y - 256)) > 256) begin
            fail($sformatf("bin %0d freed for crossing %0d with the pass at %0d", free_index, y, pass_before));
          end
          if (bin_known[free_index] && distance(y, bin_crossing[free_index]) <= 0) begin
            fail($sformatf("bin %0d freed again for crossing %0d after %0d", free_index, y,
                           bin_crossing[free_index]));
          end
          if (bin_known[free_index] && distance(y, bin_crossing[free_index]) > 256) begin
            deferred_frees++;
          end
        end
        bin_crossing[free_index] = y;
        bin_known[free_index]    = 1'b1;
      end

      // RESTART END
      if (busy_before && !restart_busy) begin
        for (int b = 0; b < BINS; b++) begin
          int low;
          low = wrap16(t_previous + AHEAD - 255);
          if (!bin_known[b] || distance(bin_crossing[b], low) < 0 || distance(bin_crossing[b], low) > 255) begin
            fail($sformatf("bin %0d holds crossing %0d after the restart at count %0d", b, bin_crossing[b],
                           t_previous));
          end
        end
      end

      // EVERY DUE BIN FREED
      // A bin whose crossing is past every limit and that no window holds
      // must be freed soon, whether by the pass or after its release. After a
      // restart the pass has up to 252 bins to catch up, one per cycle.
      for (int b = 0; b < BINS; b++) begin
        int limit;
        bit due;
        limit = t_previous;
        foreach (pending_before[i]) begin
          if (distance(pending_before[i], limit) < 0) begin
            limit = pending_before[i];
          end
        end
        due = bin_known[b] && !restart_busy && !busy_before && !held_before[b]
           && distance(limit, wrap16(bin_crossing[b] + offset)) > 0;
        if (!due) begin
          due_since[b] = cycle;
        end else if (cycle - due_since[b] > 300) begin
          fail($sformatf("bin %0d with crossing %0d is due and idle but not freed", b, bin_crossing[b]));
          due_since[b] = cycle;
        end
      end

      // RING IN STEP WITH THE COUNT
      if (!restart_busy) begin
        run_cycles++;
      end
      if (!restart_busy && !long_holds) begin
        for (int d = -4; d <= AHEAD; d++) begin
          int c;
          c = wrap16(t + d);
          if (bin_crossing[c & 8'hff] != c) begin
            fail($sformatf("bin %0d holds crossing %0d when crossing %0d arrives", c & 8'hff,
                           bin_crossing[c & 8'hff], c));
          end
        end
      end

      if ($test$plusargs("trace") && cycle % 250 == 0) begin
        $display("cycle %0d t %0d pass %0d horizon %0d hold %0d/%0d windows %0d pending %0d busy %0d", cycle, t,
                 dut.pass_q, dut.horizon, hold_valid, hold_crossing, window_first.size(), pending.size(), restart_busy);
      end

      // COUNT AND TRIGGERS
      claim_valid     = 1'b0;
      release_valid   = 1'b0;
      restart_now     = 1'b0;
      if ($urandom_range(0, 15) < 5) begin
        t = wrap16(t + 1);
        if ($urandom_range(0, 99) < 4 && !restart_request) begin
          // A trigger taken during a restart covers only crossings whose hits
          // the restart clears, so the window control leaves it out of the hold.
          if (pending.size() < WINDOWS + 2) begin
            pending.push_back(t);
            pending_stale.push_back(restart_busy);
          end
        end
      end
      if (cycle == 10 || $urandom_range(0, 19999) == 0) begin
        restart_now = 1'b1;
        restarts++;
        if (cycle != 10 && $urandom_range(0, 1) == 0) begin
          t = $urandom_range(0, 65535);
        end
        if ($test$plusargs("trace")) begin
          $display("restart at cycle %0d, count %0d", cycle, t);
        end
      end

      // WINDOW CONTROL MODEL
      restart_request = restart_now;
      if (restart_now) begin
        pending.delete();
        pending_stale.delete();
        candidate_valid = 1'b0;
      end


      if (!restart_now && !restart_busy && candidate_valid && candidate_age > 0 && window_first.size() < WINDOWS) begin
        claim_valid = 1'b1;
        window_first.push_back(wrap16(candidate - offset));
        window_last.push_back(wrap16(candidate - offset + width - 1));
        if (long_holds && $urandom_range(0, 7) == 0) begin
          window_end.push_back(wrap16(candidate + width + $urandom_range(100, 500)));
        end else begin
          window_end.push_back(wrap16(candidate + width + $urandom_range(0, life)));
        end
        window_claim_cycle.push_back(cycle);
      end
      claim_first = 8'(wrap16(candidate - offset) & 8'hff);
      claim_width = 4'(width - 1);
      candidate_age++;

      // One window ends per cycle at most, as the merge writes one header.
      for (int w = 0; w < window_first.size(); w++) begin
        if (window_claim_cycle[w] < cycle && (distance(t, window_end[w]) >= 0 || restart_busy)) begin
          release_valid = 1'b1;
          release_first = 8'(window_first[w] & 8'hff);
          release_width = 4'(width - 1);
          window_first.delete(w);
          window_last.delete(w);
          window_end.delete(w);
          window_claim_cycle.delete(w);
          break;
        end
      end

      held_now = '0;
      foreach (window_first[w]) begin
        held_now |= range_of(window_first[w], window_last[w]);
      end
      if (release_valid) begin
        held_now |= range_of(int'(release_first), int'(release_first) + width - 1);
      end

      crossing       = 16'(t);
      pending_before = {};
      if (candidate_valid && !candidate_stale) begin
        pending_before.push_back(candidate);
      end
      foreach (pending[i]) begin
        if (!pending_stale[i]) begin
          pending_before.push_back(pending[i]);
        end
      end
      hold_valid    = pending_before.size() > 0;
      hold_crossing = 16'(hold_valid ? pending_before[0] : 0);
      held_before = held_now;
      busy_before = restart_busy;
      restart_before = restart_now;
      pass_before    = int'(dut.pass_q);

      // The candidate moves on after its claim edge.
      if (claim_valid) begin
        candidate_valid = 1'b0;
      end else if (!candidate_valid && pending.size() > 0 && !restart_now) begin
        candidate_valid = 1'b1;
        candidate       = pending.pop_front();
        candidate_stale = pending_stale.pop_front();
        candidate_age   = 0;
      end
    end

    $display("reclaimer: %0d frees, %0d of them for a later turn, %0d restarts, %0d cycles running",
             frees, deferred_frees, restarts, run_cycles);
    if (long_holds && deferred_frees == 0) begin
      fail("no bin was held past its next turn");
    end
    if (run_cycles < CYCLES / 2) begin
      fail("the ring spent most of the run restarting");
    end
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
