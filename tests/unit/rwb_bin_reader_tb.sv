`timescale 1ns/1ps

module rwb_bin_reader_tb;

  import rwb_pkg::*;

  localparam int SEGMENTS       = 24;
  localparam int SEGMENT_CLAIMS = 40;
  localparam int CREDIT_DELAY   = 3;        // drain to credit, as in the top's loop
  localparam int STUCK_LIMIT    = 4000;

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #3.90625 clk = ~clk;

  // ===========================================================================
  // DUT
  // ===========================================================================

  logic [3:0]                cfg_pileup = 4'd2;
  logic [BINS*4-1:0]         bin_count;
  logic [BINS-1:0]           bin_overflow;
  logic [BINS-1:0]           bin_lost;
  logic [BINS*TURN_BITS-1:0] bin_turn;
  logic                      bank_rd_req;
  logic [7:0]                bank_rd_addr;
  logic [BANKS-1:0]          bank_rd_grant;
  logic [BANKS*64-1:0]       bank_rd_data;
  logic                      bank_rd_data_valid;
  logic                      win_claim_valid = 1'b0;
  logic [WIN_BITS-1:0]       win_claim_id    = '0;
  logic [11:0]               win_claim_first = '0;
  logic [3:0]                win_claim_width = '0;
  logic                      win_size_valid;
  logic [WIN_BITS-1:0]       win_size_id;
  logic [7:0]                win_size_hits;
  logic [2:0]                win_size_flags;
  logic                      win_start_valid = 1'b0;
  logic [WIN_BITS-1:0]       win_start_id    = '0;
  logic                      rd_valid;
  logic [WIN_BITS-1:0]       rd_id;
  logic [63:0]               rd_data;
  logic                      rd_credit = 1'b0;
  logic                      stat_bins_read;

  rwb_bin_reader dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .cfg_pileup         (cfg_pileup),
    .bin_count          (bin_count),
    .bin_overflow       (bin_overflow),
    .bin_lost           (bin_lost),
    .bin_turn           (bin_turn),
    .bank_rd_req        (bank_rd_req),
    .bank_rd_addr       (bank_rd_addr),
    .bank_rd_grant      (bank_rd_grant),
    .bank_rd_data       (bank_rd_data),
    .bank_rd_data_valid (bank_rd_data_valid),
    .win_claim_valid    (win_claim_valid),
    .win_claim_id       (win_claim_id),
    .win_claim_first    (win_claim_first),
    .win_claim_width    (win_claim_width),
    .win_size_valid     (win_size_valid),
    .win_size_id        (win_size_id),
    .win_size_hits      (win_size_hits),
    .win_size_flags     (win_size_flags),
    .win_start_valid    (win_start_valid),
    .win_start_id       (win_start_id),
    .rd_valid           (rd_valid),
    .rd_id              (rd_id),
    .rd_data            (rd_data),
    .rd_credit          (rd_credit),
    .stat_bins_read     (stat_bins_read)
  );

  // ===========================================================================
  // RANDOM NUMBERS
  // ===========================================================================

  int unsigned seed = 1;

  function automatic int unsigned next_random();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed;
  endfunction

  function automatic int pick(input int range);
    return int'(next_random() % 32'(range));
  endfunction

  function automatic bit chance(input int percent);
    return pick(100) < percent;
  endfunction

  // ===========================================================================
  // BIN STATE AND BANKS
  // ===========================================================================

  int          count_state    [BINS];
  int          turn_state     [BINS];
  bit          overflow_state [BINS];
  bit          lost_state     [BINS];
  logic [31:0] stored         [BINS][SLOTS];
  int          holders          [BINS];          // windows in flight over the bin

  always_comb begin
    for (int b = 0; b < BINS; b++) begin
      bin_count[4*b +: 4]                = 4'(count_state[b]);
      bin_turn[TURN_BITS*b +: TURN_BITS] = TURN_BITS'(turn_state[b]);
      bin_overflow[b]                    = overflow_state[b];
      bin_lost[b]                        = lost_state[b];
    end
  end

  int channel_spread = 64;
  int grant_percent  = 100;
  bit grant_now      = 1'b1;

  assign bank_rd_grant = {BANKS{bank_rd_req && grant_now}};

  // Slots past the count hold stale words, which the reader must never pass on.
  function automatic void refresh_bin(input int b, input int turn);
    int density;
    turn_state[b] = turn;
    density = pick(100);
    count_state[b]    = density < 25 ? 0 : (density < 40 ? SLOTS : 1 + pick(SLOTS - 1));
    overflow_state[b] = count_state[b] == SLOTS && chance(30);
    lost_state[b]     = chance(8);
    for (int s = 0; s < SLOTS; s++) begin
      stored[b][s] = {2'b10, 6'(pick(channel_spread)), 8'(b), 10'(pick(1024)), 6'(pick(64))};
    end
  endfunction

  logic        read_stage1_valid = 1'b0;
  logic [7:0]  read_stage1_addr  = '0;
  logic        read_stage2_valid = 1'b0;
  logic [7:0]  read_stage2_addr  = '0;

  assign bank_rd_data_valid = read_stage2_valid;

  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      if (read_stage2_valid) begin
        bank_rd_data[64*k +: 64] = {stored[read_stage2_addr][2*k+1], stored[read_stage2_addr][2*k]};
      end else begin
        bank_rd_data[64*k +: 64] = {32'hDEAD0000 | 32'(k), 32'hBEEF0000 | 32'(k)};
      end
    end
  end

  // ===========================================================================
  // REFERENCE MODEL
  // ===========================================================================

  typedef enum int { FREE, CLAIMED, SIZED, STARTED } context_state_t;

  context_state_t context_state [WINDOWS];
  int             context_first [WINDOWS];
  int             context_width [WINDOWS];
  int             context_hits  [WINDOWS];
  logic [2:0]     context_flags [WINDOWS];
  int             context_due   [WINDOWS];
  int             context_idle  [WINDOWS];
  // Words still due per window, kept in arrays: the simulator mishandled
  // pop_front and delete on one queue of an array of queues.
  logic [63:0]    expected      [WINDOWS][SLOTS*16/2];
  int             expected_head [WINDOWS];
  int             expected_tail [WINDOWS];
  int             report_order  [$];

  bit wrong_pileup = 1'b0;
  int errors       = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("FAIL at %0t: %s", $time, message);
    end
  endfunction

  // Expected words of one window, from the bin state at its claim.
  function automatic void expect_window(input int id, input int first, input int width, input int turn);
    bit          seen     [64];
    int          last     [64];
    bit          odd_valid;
    logic [31:0] odd_hit;
    int          hits;
    logic [2:0]  flags;
    int          distance;

    expected_head[id] = 0;
    expected_tail[id] = 0;
    foreach (seen[c]) seen[c] = 1'b0;
    odd_valid = 1'b0;
    odd_hit   = '0;
    hits      = 0;
    flags     = '0;
    distance  = int'(cfg_pileup) + (wrong_pileup ? 1 : 0);

    for (int o = 0; o <= width; o++) begin
      int b;
      int t;
      b = (first + o) % BINS;
      t = (turn + ((first + o) >= BINS ? 1 : 0)) % 16;
      if (turn_state[b] != t) begin
        flags[2] = 1'b1;
        continue;
      end
      flags[1] |= lost_state[b];
      flags[0] |= overflow_state[b];
      for (int s = 0; s < count_state[b]; s++) begin
        logic [31:0] hit;
        logic [31:0] out;
        int          channel;
        bit          pileup;
        hit     = stored[b][s];
        channel = int'(hit[29:24]);
        pileup  = seen[channel] && (o - last[channel] <= distance);
        seen[channel] = 1'b1;
        last[channel] = o;
        out = {1'b1, pileup, 2'b00, 4'(o), hit[31:24], hit[15:0]};
        if (odd_valid) begin
          expected[id][expected_tail[id]] = {out, odd_hit};
          expected_tail[id]++;
          odd_valid = 1'b0;
        end else begin
          odd_hit   = out;
          odd_valid = 1'b1;
        end
        hits++;
      end
    end
    if (odd_valid) begin
      expected[id][expected_tail[id]] = {32'd0, odd_hit};
      expected_tail[id]++;
    end
    context_hits[id]  = hits;
    context_flags[id] = flags;
  endfunction

  function automatic void hold_range(input int first, input int width, input int step);
    for (int o = 0; o <= width; o++) begin
      holders[(first + o) % BINS] += step;
    end
  endfunction

  int context_serial [WINDOWS];
  int claims = 0;
  int needed_bins = 0;

  function automatic void claim_window(input int id, input int first, input int width, input int turn);
    expect_window(id, first, width, turn);
    for (int o = 0; o <= width; o++) begin
      int b;
      b = (first + o) % BINS;
      if (turn_state[b] == (turn + ((first + o) >= BINS ? 1 : 0)) % 16 && count_state[b] != 0) begin
        needed_bins++;
      end
    end
    hold_range(first, width, 1);
    context_state[id]  = CLAIMED;
    context_first[id]  = first;
    context_width[id]  = width;
    context_serial[id] = claims;
    report_order.push_back(id);
    win_claim_valid <= 1'b1;
    win_claim_id    <= WIN_BITS'(id);
    win_claim_first <= {4'(turn), 8'(first)};
    win_claim_width <= 4'(width);
    claims++;
  endfunction

  // ===========================================================================
  // STIMULUS AND CHECKS
  // ===========================================================================

  int cycle           = 0;
  int claim_percent   = 30;
  int drain_percent   = 100;
  int max_width       = 15;
  int start_delay     = 10;
  int overlap         = 0;
  int offset          = 40;
  int advance_percent = 30;
  int crossing        = 600;                // ring count, modulo 4096
  bit deferred [BINS];                      // due for the next turn while held
  bit random_starts   = 1'b0;
  bit claims_open     = 1'b0;
  int windows_done    = 0;
  int words_checked   = 0;
  int reads_granted   = 0;
  int reads_counted   = 0;
  int buffered        = 0;
  int shared_reads    = 0;
  int stale_windows   = 0;
  int pileup_hits     = 0;
  int half_words      = 0;
  int full_waits      = 0;
  int last_progress   = 0;
  bit credit_line [CREDIT_DELAY];
  bit directed_pending = 1'b0;
  int directed_first   = 0;
  int directed_width   = 0;

  // Latency and stream measurements of the directed windows
  int request_cycle = -1;
  int first_word    = -1;
  int last_word     = -1;
  int words_seen    = 0;

  always @(posedge clk) begin
    cycle++;

    // BANK MODEL
    read_stage1_valid <= bank_rd_req && (&bank_rd_grant);
    read_stage1_addr  <= bank_rd_addr;
    read_stage2_valid <= read_stage1_valid;
    read_stage2_addr  <= read_stage1_addr;
    grant_now         <= chance(grant_percent);
    if (bank_rd_req && (&bank_rd_grant)) begin
      reads_granted++;
      if (request_cycle < 0) begin
        request_cycle = cycle;
      end
    end
    if (stat_bins_read) begin
      reads_counted++;
    end
    if ($countones(dut.advance) > 1) begin
      shared_reads++;
    end
    // A started window with a bin to read but no room for it
    for (int w = 0; w < WINDOWS; w++) begin
      if (dut.started[w] && dut.next_has[w] && !dut.prepare[w]
          && int'(dut.post_fill[0][w]) - int'(dut.pop[w]) > 8) begin
        full_waits++;
      end
    end

    // SIZE REPORTS
    if (win_size_valid) begin
      if (report_order.size() == 0) begin
        fail($sformatf("size report for window %0d without a claim", win_size_id));
      end else begin
        int id;
        id = report_order.pop_front();
        if (int'(win_size_id) != id) begin
          fail($sformatf("size report for window %0d, expected %0d", win_size_id, id));
        end else begin
          if (int'(win_size_hits) != context_hits[id] || win_size_flags != context_flags[id]) begin
            fail($sformatf("window %0d size %0d flags %b, expected %0d flags %b", id,
                           win_size_hits, win_size_flags, context_hits[id], context_flags[id]));
          end
          context_state[id] = SIZED;
          if (win_size_flags[2]) begin
            stale_windows++;
          end
          context_due[id]   = cycle + pick(start_delay + 1);
        end
      end
    end

    // WORDS
    if (rd_valid) begin
      int id;
      id = int'(rd_id);
      buffered++;
      words_seen++;
      if (first_word < 0) begin
        first_word = cycle;
      end
      last_word = cycle;
      if (buffered > RD_CREDITS) begin
        fail("word sent without a credit");
      end
      if (context_state[id] != STARTED) begin
        fail($sformatf("word for window %0d before its start", id));
      end else if (expected_head[id] == expected_tail[id]) begin
        fail($sformatf("window %0d sent more words than its size implies", id));
      end else begin
        logic [63:0] want;
        want = expected[id][expected_head[id]];
        expected_head[id]++;
        if (rd_data !== want) begin
          fail($sformatf("window %0d word %h, expected %h", id, rd_data, want));
        end
        words_checked++;
        pileup_hits += int'(rd_data[30]) + int'(rd_data[62]);
        half_words  += int'(!rd_data[63]);
        last_progress = cycle;
      end
    end

    // CREDIT RETURN
    rd_credit <= credit_line[CREDIT_DELAY-1];
    for (int i = CREDIT_DELAY - 1; i > 0; i--) begin
      credit_line[i] = credit_line[i-1];
    end
    credit_line[0] = 1'b0;
    if (buffered > 0 && chance(drain_percent)) begin
      buffered--;
      credit_line[0] = 1'b1;
    end

    // WINDOW END
    for (int id = 0; id < WINDOWS; id++) begin
      if (context_state[id] == STARTED && expected_head[id] == expected_tail[id]) begin
        context_state[id] = FREE;
        context_idle[id]  = cycle;
        hold_range(context_first[id], context_width[id], -1);
        for (int o = 0; o <= context_width[id]; o++) begin
          int b;
          b = (context_first[id] + o) % BINS;
          if (holders[b] == 0 && deferred[b]) begin
            deferred[b] = 1'b0;
            refresh_bin(b, ((crossing + 4096 - (crossing - b + BINS) % BINS) / BINS) % 16);
          end
        end
        windows_done++;
        last_progress = cycle;
      end
    end

    // START
    win_start_valid <= 1'b0;
    begin
      int chosen;
      chosen = -1;
      if (random_starts) begin
        int order;
        order = pick(WINDOWS);
        for (int i = 0; i < WINDOWS; i++) begin
          int id;
          id = (order + i) % WINDOWS;
          if (chosen < 0 && context_state[id] == SIZED && context_due[id] <= cycle) begin
            chosen = id;
          end
        end
      end else begin
        // In claim order, as the top allocates
        int oldest;
        oldest = -1;
        for (int i = 0; i < WINDOWS; i++) begin
          if (context_state[i] == SIZED && (oldest < 0 || context_serial[i] < context_serial[oldest])) begin
            oldest = i;
          end
        end
        if (oldest >= 0 && context_due[oldest] <= cycle) begin
          chosen = oldest;
        end
      end
      if (chosen >= 0) begin
        win_start_valid       <= 1'b1;
        win_start_id          <= WIN_BITS'(chosen);
        context_state[chosen] = STARTED;
      end
    end

    // RING
    // A bin moves to its next turn as the count passes it, or later when no window
    // holds it any more, as the reclaimer frees it.
    if (chance(advance_percent)) begin
      int b;
      crossing = (crossing + 1) % 4096;
      b        = crossing % BINS;
      if (holders[b] == 0) begin
        refresh_bin(b, (crossing / BINS) % 16);
      end else begin
        deferred[b] = 1'b1;
      end
    end

    // CLAIM
    win_claim_valid <= 1'b0;
    if (directed_pending) begin
      directed_pending = 1'b0;
      claim_window(0, directed_first, directed_width, turn_state[directed_first]);
    end else if (claims_open && chance(claim_percent)) begin
      int id;
      id = -1;
      for (int i = 0; i < WINDOWS; i++) begin
        // A context is claimed again only some cycles after its last word.
        if (id < 0 && context_state[i] == FREE && cycle - context_idle[i] > 4) begin
          id = i;
        end
      end
      if (id >= 0) begin
        int first;
        int turn;
        first = (crossing + 4096 - offset - (overlap > 0 ? pick(overlap + 1) : 0)) % 4096;
        turn  = (first / BINS) % 16;
        if (chance(3)) begin
          turn = (turn + 1) % 16;
        end
        claim_window(id, first % BINS, pick(max_width + 1), turn);
      end
    end
  end

  // ===========================================================================
  // SEQUENCE
  // ===========================================================================

  function automatic bit all_free();
    for (int i = 0; i < WINDOWS; i++) begin
      if (context_state[i] != FREE) begin
        return 1'b0;
      end
    end
    return report_order.size() == 0;
  endfunction

  task automatic wait_idle();
    while (!all_free()) begin
      @(posedge clk);
      if (cycle - last_progress > STUCK_LIMIT) begin
        fail("no progress with windows in flight");
        break;
      end
    end
    repeat (20) @(posedge clk);
  endtask

  // One window set up by hand: every bin in range gets the given count.
  task automatic directed_window(input int first, input int width, input int hits_per_bin);
    int turn;
    turn = turn_state[first];
    for (int o = 0; o <= width; o++) begin
      int b;
      b = (first + o) % BINS;
      refresh_bin(b, (turn + ((first + o) >= BINS ? 1 : 0)) % 16);
      count_state[b]    = hits_per_bin;
      overflow_state[b] = 1'b0;
      lost_state[b]     = 1'b0;
    end
    request_cycle    = -1;
    first_word       = -1;
    last_word        = -1;
    words_seen       = 0;
    directed_first   = first;
    directed_width   = width;
    directed_pending = 1'b1;
    wait (!directed_pending);
    @(posedge clk);
    wait_idle();
  endtask

  initial begin
    int words;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (seed == 0) begin
      seed = 1;
    end
    wrong_pileup = $test$plusargs("wrong_pileup");
    for (int b = 0; b < BINS; b++) begin
      holders[b]  = 0;
      deferred[b] = 1'b0;
      refresh_bin(b, ((crossing - (crossing - b + BINS) % BINS) / BINS) % 16);
    end
    for (int i = 0; i < WINDOWS; i++) begin
      context_state[i] = FREE;
      context_idle[i]  = 0;
      expected_head[i] = 0;
      expected_tail[i] = 0;
    end
    foreach (credit_line[i]) credit_line[i] = 1'b0;

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    // LATENCY OF ONE READ
    start_delay     = 0;
    advance_percent = 0;
    directed_window(40, 0, 2);
    if (first_word - request_cycle != 4) begin
      fail($sformatf("read to word took %0d cycles, expected 4", first_word - request_cycle));
    end
    $display("read request to rd_valid: %0d cycles", first_word - request_cycle);

    // STREAMS OF ONE WINDOW
    // Full bins and two-hit bins must stream one word per cycle.
    directed_window(250, 15, SLOTS);
    words = last_word - first_word + 1;
    if (words_seen != 16 * SLOTS / 2 || words != words_seen) begin
      fail($sformatf("full bins: %0d words in %0d cycles", words_seen, words));
    end
    $display("16 full bins: %0d words in %0d cycles", words_seen, words);
    directed_window(100, 15, 2);
    words = last_word - first_word + 1;
    if (words_seen != 16 || words != words_seen) begin
      fail($sformatf("two-hit bins: %0d words in %0d cycles", words_seen, words));
    end
    $display("16 two-hit bins: %0d words in %0d cycles", words_seen, words);
    directed_window(120, 15, 3);
    words = last_word - first_word + 1;
    $display("16 three-hit bins: %0d words in %0d cycles", words_seen, words);

    // RANDOM SEGMENTS
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      int target;
      cfg_pileup      = 4'(pick(16));
      claim_percent   = 5 + pick(60);
      drain_percent   = chance(30) ? 10 + pick(40) : 100;
      grant_percent   = chance(50) ? 100 : 30 + pick(70);
      advance_percent = 5 + pick(60);
      offset          = 17 + pick(150);
      max_width       = chance(30) ? 15 : pick(16);
      start_delay     = pick(40);
      overlap         = chance(60) ? pick(16) : 0;
      random_starts   = chance(30);
      channel_spread  = chance(40) ? 1 + pick(6) : 64;
      target          = claims + SEGMENT_CLAIMS;
      claims_open     = 1'b1;
      while (claims < target && errors == 0) begin
        @(posedge clk);
        if (cycle - last_progress > STUCK_LIMIT) begin
          fail("no progress with windows in flight");
          break;
        end
      end
      claims_open = 1'b0;
      wait_idle();
      if (errors != 0) begin
        break;
      end
    end

    if (reads_counted != reads_granted) begin
      fail($sformatf("%0d reads counted, %0d granted", reads_counted, reads_granted));
    end
    if (shared_reads == 0 || stale_windows == 0 || pileup_hits == 0 || half_words == 0 || full_waits == 0) begin
      fail("a case was not reached");
    end
    $display("reads to several windows %0d, stale windows %0d, pileup hits %0d, half words %0d, cycles without room %0d",
             shared_reads, stale_windows, pileup_hits, half_words, full_waits);
    $display("rwb_bin_reader: %0d windows, %0d words, %0d bin reads for %0d bins needed, %0d cycles",
             windows_done, words_checked, reads_granted, needed_bins, cycle);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
