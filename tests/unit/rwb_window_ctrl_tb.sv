// Window control with the tracker and the reclaimer, fed by trigger entries, tile reports and a merge model.
module rwb_window_ctrl_tb;
  import rwb_pkg::*;

  localparam int TILES   = 4;
  localparam int CYCLES  = 80000;
  localparam int MAXWIN  = 20000;
  localparam int WAITING = WINDOWS + 3;   // pending queue and window calculator

  logic                            clk;
  logic                            rst_n;
  logic                            entry_valid;
  logic [COUNT_BITS-1:0]           entry_count;
  logic                            entry_accept;
  logic                            entry_bcr;
  logic                            entry_load;
  logic                            entry_dropped;
  logic [7:0]                      cfg_offset;
  logic [3:0]                      cfg_width;
  logic [COUNT_BITS-1:0]           crossing;
  logic                            window_busy;
  logic                            count_trigger;
  logic [3:0]                      count_lost;
  logic                            count_bcr;
  logic                            hold_valid;
  logic [COUNT_BITS-1:0]           hold_crossing;
  logic                            restart_request;
  logic                            restart_busy;
  logic [COUNT_BITS-1:0]           horizon;
  logic [BIN_BITS-1:0]             claim_first;
  logic [3:0]                      claim_width;
  logic                            claim_valid;
  logic                            release_bins;
  logic [BIN_BITS-1:0]             release_first;
  logic [3:0]                      release_width;
  logic                            win_claim_valid;
  logic [WIN_BITS-1:0]             win_claim_id;
  logic [11:0]                     win_claim_first;
  logic [3:0]                      win_claim_width;
  logic [TILES-1:0]                win_size_valid;
  logic [TILES-1:0][WIN_BITS-1:0]  win_size_id;
  logic [TILES-1:0][7:0]           win_size_hits;
  logic [TILES-1:0][2:0]           win_size_flags;
  logic                            win_start_valid;
  logic [WIN_BITS-1:0]             win_start_id;
  logic [9:0]                      link_pointer;
  logic                            start_valid;
  logic [WIN_BITS-1:0]             start_id;
  logic [9:0]                      start_base;
  logic [TILES-1:0][6:0]           start_words;
  logic [8:0]                      start_total;
  logic [9:0]                      start_hits;
  logic [11:0]                     start_trigger;
  logic [3:0]                      start_flags;
  logic                            start_ready;
  logic                            release_valid;
  logic [WIN_BITS-1:0]             release_id;
  logic [BINS-1:0]                 bin_idle;
  logic                            free_valid;
  logic [BIN_BITS-1:0]             free_index;
  logic [TURN_BITS-1:0]            free_turn;

  rwb_window_ctrl dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .entry_valid     (entry_valid),
    .entry_count     (entry_count),
    .entry_accept    (entry_accept),
    .entry_bcr       (entry_bcr),
    .entry_load      (entry_load),
    .entry_dropped   (entry_dropped),
    .cfg_offset      (cfg_offset),
    .cfg_width       (cfg_width),
    .crossing        (crossing),
    .window_busy     (window_busy),
    .count_trigger   (count_trigger),
    .count_lost      (count_lost),
    .count_bcr       (count_bcr),
    .hold_valid      (hold_valid),
    .hold_crossing   (hold_crossing),
    .restart_request (restart_request),
    .restart_busy    (restart_busy),
    .horizon         (horizon),
    .claim_first     (claim_first),
    .claim_width     (claim_width),
    .claim_valid     (claim_valid),
    .release_bins    (release_bins),
    .release_first   (release_first),
    .release_width   (release_width),
    .win_claim_valid (win_claim_valid),
    .win_claim_id    (win_claim_id),
    .win_claim_first (win_claim_first),
    .win_claim_width (win_claim_width),
    .win_size_valid  (win_size_valid),
    .win_size_id     (win_size_id),
    .win_size_hits   (win_size_hits),
    .win_size_flags  (win_size_flags),
    .win_start_valid (win_start_valid),
    .win_start_id    (win_start_id),
    .link_pointer    (link_pointer),
    .start_valid     (start_valid),
    .start_id        (start_id),
    .start_base      (start_base),
    .start_words     (start_words),
    .start_total     (start_total),
    .start_hits      (start_hits),
    .start_trigger   (start_trigger),
    .start_flags     (start_flags),
    .start_ready     (start_ready),
    .release_valid   (release_valid),
    .release_id      (release_id)
  );

  rwb_overlap_tracker tracker (
    .clk           (clk),
    .rst_n         (rst_n),
    .claim_first   (claim_first),
    .claim_width   (claim_width),
    .claim_valid   (claim_valid),
    .release_valid (release_bins),
    .release_first (release_first),
    .release_width (release_width),
    .bin_idle      (bin_idle)
  );

  rwb_reclaimer reclaimer (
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

  // TRIGGERS
  // Every accepted trigger gets a number. The waiting list holds those not
  // yet claimed nor lost, oldest first.
  int  trigger_crossing [MAXWIN];
  bit  trigger_stale [MAXWIN];
  int  triggers;
  int  waiting [$];
  int  claimed_triggers [$];
  bit  loss_since_claim;

  // WINDOWS
  // Window n is the n-th claimed.
  int  window_trigger [MAXWIN];
  int  window_context [MAXWIN];
  bit  window_lost [MAXWIN];
  int  window_hits [MAXWIN][TILES];
  int  window_flags [MAXWIN][TILES];
  int  window_claim_cycle [MAXWIN];
  int  windows;
  int  starts;
  int  context_window [WINDOWS];
  bit  context_busy [WINDOWS];
  int  report_due [TILES][$];
  int  report_window [TILES][$];

  // MERGE AND LINK
  int  allocated;
  int  merge_window [$];
  int  merge_done_cycle [$];
  int  merge_end [$];
  int  link_target;
  int  link_read;

  int  t;
  int  offset;
  int  width;
  int  cycle;
  int  errors;
  int  lost_expected;
  int  lost_counted;
  int  accepted_counted;
  int  accepted_driven;
  int  bcr_counted;
  int  bcr_driven;
  int  restarts;
  int  lost_pending;
  bit  restart_window;
  bit  claim_before;
  int  claim_window_before;
  int  entry_gap;

  task automatic fail(input string text);
    errors++;
    if (errors < 20) begin
      $display("error at cycle %0d: %s", cycle, text);
    end
  endtask

  // STIMULUS AND CHECKS
  // Inputs are driven and outputs read at the falling edge.
  initial begin
    offset = 64;
    width  = 8;
    void'($value$plusargs("offset=%d", offset));
    void'($value$plusargs("width=%d", width));
    errors           = 0;
    triggers         = 0;
    windows          = 0;
    starts           = 0;
    allocated        = 0;
    link_target      = 0;
    link_read        = 0;
    lost_expected    = 0;
    lost_counted     = 0;
    accepted_counted = 0;
    accepted_driven  = 0;
    bcr_counted      = 0;
    bcr_driven       = 0;
    restarts         = 0;
    lost_pending     = 0;
    loss_since_claim = 1'b0;
    restart_window   = 1'b1;
    claim_before     = 1'b0;
    entry_gap        = 0;
    for (int w = 0; w < WINDOWS; w++) begin
      context_busy[w] = 1'b0;
    end
    t              = $urandom_range(0, 65535);
    rst_n          = 1'b0;
    entry_valid    = 1'b0;
    entry_count    = '0;
    entry_accept   = 1'b0;
    entry_bcr      = 1'b0;
    entry_load     = 1'b0;
    entry_dropped  = 1'b0;
    cfg_offset     = 8'(offset);
    cfg_width      = 4'(width - 1);
    win_size_valid = '0;
    win_size_id    = '0;
    win_size_hits  = '0;
    win_size_flags = '0;
    link_pointer   = '0;
    start_ready    = 1'b1;
    release_valid  = 1'b0;
    release_id     = '0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;

    for (cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);

      // COUNTERS
      accepted_counted += int'(count_trigger);
      lost_counted     += int'(count_lost);
      bcr_counted      += int'(count_bcr);

      // HOLD
      begin
        int expected;
        expected = -1;
        foreach (waiting[i]) begin
          if (!trigger_stale[waiting[i]] && expected < 0) begin
            expected = waiting[i];
          end
        end
        if (hold_valid != (expected >= 0) || (expected >= 0 && int'(hold_crossing) != trigger_crossing[expected])) begin
          fail($sformatf("hold %0d/%0d, expected trigger %0d", hold_valid, hold_crossing, expected));
        end
      end

      // CLAIM BROADCAST
      // The tiles see a claim in the cycle after the tracker does, and the
      // context it takes comes from the window control.
      if (win_claim_valid != claim_before) begin
        fail("the claim to the tiles does not follow the tracker's claim by one cycle");
      end else if (win_claim_valid) begin
        int n;
        n = claim_window_before;
        window_context[n] = int'(win_claim_id);
        if (context_busy[win_claim_id]) begin
          fail($sformatf("window %0d claims context %0d, which is busy", n, win_claim_id));
        end
        context_busy[win_claim_id]   = 1'b1;
        context_window[win_claim_id] = n;
        if (win_claim_first != 12'(trigger_crossing[window_trigger[n]] - offset) || int'(win_claim_width) != width - 1) begin
          fail($sformatf("claim of window %0d sent with first %0d", n, win_claim_first));
        end
        for (int k = 0; k < TILES; k++) begin
          report_window[k].push_back(n);
          report_due[k].push_back(cycle + $urandom_range(3, 9));
        end
      end

      // CLAIM
      claim_before = claim_valid;
      if (claim_valid) begin
        int n;
        int trigger;
        n = windows;
        if (waiting.size() == 0) begin
          fail("claim with no trigger waiting");
        end else begin
          trigger = waiting.pop_front();
          if (restart_window) begin
            fail($sformatf("claim of trigger %0d during a restart", trigger));
          end
          if (claim_first != 8'(trigger_crossing[trigger] - offset) || int'(claim_width) != width - 1) begin
            fail($sformatf("trigger %0d claimed with first %0d", trigger, claim_first));
          end
          window_trigger[n]     = trigger;
          window_lost[n]        = loss_since_claim;
          window_claim_cycle[n] = cycle;
          loss_since_claim      = 1'b0;
          windows++;
          claim_window_before = n;
        end
      end

      // START
      if (win_start_valid != start_valid || (start_valid && win_start_id != start_id)) begin
        fail("the start to the tiles differs from the start to the merge");
      end
      if (start_valid) begin
        int n;
        int words;
        int hits;
        int flags;
        n = starts;
        if (n >= windows) begin
          fail("start of a window not claimed");
        end else begin
          words = 0;
          hits  = 0;
          flags = window_lost[n] ? 4 : 0;
          for (int k = 0; k < TILES; k++) begin
            int part;
            part   = (window_hits[n][k] + 1) / 2;
            words += part;
            hits  += window_hits[n][k];
            flags |= ((window_flags[n][k] & 1) != 0 ? 8 : 0) | ((window_flags[n][k] & 2) != 0 ? 2 : 0)
                   | ((window_flags[n][k] & 4) != 0 ? 1 : 0);
            if (int'(start_words[k]) != part) begin
              fail($sformatf("window %0d starts with %0d words for tile %0d, expected %0d", n, start_words[k], k, part));
            end
          end
          if (int'(start_id) != window_context[n] || int'(start_total) != words || int'(start_hits) != hits
              || int'(start_flags) != flags || start_trigger != 12'(trigger_crossing[window_trigger[n]])) begin
            fail($sformatf("window %0d starts as context %0d total %0d hits %0d flags %b trigger %0d", n, start_id,
                           start_total, start_hits, start_flags, start_trigger));
          end
          if (int'(start_base) != allocated) begin
            fail($sformatf("window %0d at %0d, expected %0d", n, start_base, allocated));
          end
          if (((allocated + 1 + words - link_read) & 1023) > 512) begin
            fail($sformatf("window %0d overruns words the link has not read", n));
          end
          if (!restart_window
              && distance(wrap16(trigger_crossing[window_trigger[n]] + width - 1), t) > 0) begin
            fail($sformatf("window %0d starts before its last bin passed the latency", n));
          end
          if (!start_ready) begin
            fail("start while the merge was not ready");
          end
          allocated = (allocated + 1 + words) & 1023;
          merge_window.push_back(n);
          merge_done_cycle.push_back(cycle + $urandom_range(2, 40));
          merge_end.push_back(allocated);
          starts++;
        end
      end

      // WINDOW BUSY
      if (window_busy != (waiting.size() > 0 || windows_in_flight() > 0 || claim_before) && !window_busy_grace) begin
        fail($sformatf("window_busy is %0d with %0d waiting and %0d in flight", window_busy, waiting.size(),
                       windows_in_flight()));
      end

      // RESTART
      if (restart_window && !restart_busy && !restart_request) begin
        restart_window = 1'b0;
      end

      // TILE REPORTS
      win_size_valid = '0;
      for (int k = 0; k < TILES; k++) begin
        if (report_due[k].size() > 0 && report_due[k][0] <= cycle) begin
          int n;
          n = report_window[k].pop_front();
          void'(report_due[k].pop_front());
          window_hits[n][k]  = ($urandom_range(0, 15) == 0) ? $urandom_range(0, 128) : $urandom_range(0, 16);
          window_flags[n][k] = ($urandom_range(0, 7) == 0) ? $urandom_range(0, 7) : 0;
          win_size_valid[k]  = 1'b1;
          win_size_id[k]     = WIN_BITS'(window_context[n]);
          win_size_hits[k]   = 8'(window_hits[n][k]);
          win_size_flags[k]  = 3'(window_flags[n][k]);
        end
      end

      // MERGE MODEL
      // Windows finish in any order, one release per cycle, and commit in order.
      release_valid = 1'b0;
      for (int i = 0; i < merge_window.size(); i++) begin
        if (merge_done_cycle[i] >= 0 && merge_done_cycle[i] <= cycle) begin
          int n;
          n = merge_window[i];
          release_valid = 1'b1;
          release_id    = WIN_BITS'(window_context[n]);
          context_busy[window_context[n]] = 1'b0;
          merge_done_cycle[i] = -1;
          break;
        end
      end
      while (merge_window.size() > 0 && merge_done_cycle[0] < 0) begin
        void'(merge_window.pop_front());
        void'(merge_done_cycle.pop_front());
        link_target = merge_end.pop_front();
      end
      if (link_read != link_target && $urandom_range(0, 2) != 0) begin
        link_read = (link_read + 1) & 1023;
      end
      link_pointer       = 10'(link_read);
      start_ready        = merge_window.size() < 8;

      // ENTRIES
      entry_valid   = 1'b0;
      entry_accept  = 1'b0;
      entry_bcr     = 1'b0;
      entry_load    = 1'b0;
      entry_dropped = 1'b0;
      entry_gap++;
      if (entry_gap >= 3 && $urandom_range(0, 4) != 0) begin
        bit accept;
        entry_gap   = 0;
        entry_valid = 1'b1;
        t           = wrap16(t + 1);
        if (cycle < 100 || $urandom_range(0, 1999) == 0) begin
          entry_load = (cycle >= 100) || (cycle < 10);
          if ($urandom_range(0, 1) == 0 && cycle >= 100) begin
            t = $urandom_range(0, 65535);
          end
        end
        entry_count   = 16'(t);
        accept        = $urandom_range(0, 99) < trigger_rate();
        entry_accept  = accept;
        entry_bcr     = $urandom_range(0, 49) == 0;
        entry_dropped = $urandom_range(0, 999) == 0;
        bcr_driven   += int'(entry_bcr);

        // A restart drops every waiting trigger, and the first entry after
        // the reset restarts the ring too.
        if (entry_load || !seen_entry) begin
          restarts++;
          restart_window = 1'b1;
          lost_expected += waiting.size();
          if (waiting.size() > 0) begin
            loss_since_claim = 1'b1;
          end
          waiting.delete();
        end
        seen_entry = 1'b1;
        if (entry_dropped) begin
          loss_since_claim = 1'b1;
        end
        if (accept) begin
          accepted_driven++;
          if (waiting.size() >= WAITING) begin
            lost_expected++;
            loss_since_claim = 1'b1;
          end else begin
            trigger_crossing[triggers] = t;
            trigger_stale[triggers]    = restart_window;
            waiting.push_back(triggers);
            triggers++;
          end
        end
      end
      window_busy_grace = (cycle < 3);
    end

    @(negedge clk);
    accepted_counted += int'(count_trigger);
    lost_counted     += int'(count_lost);
    bcr_counted      += int'(count_bcr);
    $display("window control: %0d triggers, %0d windows, %0d lost, %0d restarts", accepted_driven, windows,
             lost_expected, restarts);
    if (accepted_counted != accepted_driven || bcr_counted != bcr_driven) begin
      fail($sformatf("counted %0d triggers and %0d pulses, expected %0d and %0d", accepted_counted, bcr_counted,
                     accepted_driven, bcr_driven));
    end
    if (lost_counted != lost_expected) begin
      fail($sformatf("counted %0d lost triggers, expected %0d", lost_counted, lost_expected));
    end
    if (starts < windows - WINDOWS || windows < 1000 || lost_expected == 0) begin
      fail($sformatf("only %0d starts of %0d windows", starts, windows));
    end
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

  bit seen_entry;
  bit window_busy_grace;

  initial begin
    seen_entry         = 1'b0;
    window_busy_grace  = 1'b1;
  end

  function automatic int windows_in_flight();
    int count;
    count = 0;
    for (int w = 0; w < WINDOWS; w++) begin
      count += int'(context_busy[w]);
    end
    return count;
  endfunction

  // Bursts of triggers now and then fill the queue.
  function automatic int trigger_rate();
    return ((cycle / 2000) % 4 == 3) ? 90 : 8;
  endfunction

endmodule
