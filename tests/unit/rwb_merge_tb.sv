// Merge fed by four tile models with credits, checked word by word against the regions.
module rwb_merge_tb;
  import rwb_pkg::*;

  localparam int TILES   = 4;
  localparam int WINDOWS_RUN = 400;
  localparam int RING    = 512;

  logic                       clk;
  logic                       rst_n;
  logic                       start_valid;
  logic [WIN_BITS-1:0]        start_id;
  logic [9:0]                 start_base;
  logic [TILES-1:0][6:0]      start_words;
  logic [8:0]                 start_total;
  logic [9:0]                 start_hits;
  logic [11:0]                start_trigger;
  logic [3:0]                 start_flags;
  logic                       start_ready;
  logic [TILES-1:0]           rd_valid;
  logic [TILES-1:0][WIN_BITS-1:0] rd_id;
  logic [TILES-1:0][63:0]     rd_data;
  logic [TILES-1:0]           rd_credit;
  logic                       write_valid;
  logic [8:0]                 write_address;
  logic [63:0]                write_data;
  logic [9:0]                 commit_point;
  logic                       commit_event;
  logic                       release_valid;
  logic [WIN_BITS-1:0]        release_id;

  rwb_merge dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .start_valid   (start_valid),
    .start_id      (start_id),
    .start_base    (start_base),
    .start_words   (start_words),
    .start_total   (start_total),
    .start_hits    (start_hits),
    .start_trigger (start_trigger),
    .start_flags   (start_flags),
    .start_ready   (start_ready),
    .rd_valid      (rd_valid),
    .rd_id         (rd_id),
    .rd_data       (rd_data),
    .rd_credit     (rd_credit),
    .write_valid   (write_valid),
    .write_address (write_address),
    .write_data    (write_data),
    .commit_point  (commit_point),
    .commit_event  (commit_event),
    .release_valid (release_valid),
    .release_id    (release_id)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // WINDOWS
  // Window n is the n-th started, so n is also its event number.
  int          window_context [WINDOWS_RUN];
  int          window_base [WINDOWS_RUN];
  int          window_words [WINDOWS_RUN][TILES];
  int          window_total [WINDOWS_RUN];
  int          window_hits [WINDOWS_RUN];
  int          window_trigger [WINDOWS_RUN];
  int          window_flags [WINDOWS_RUN];
  int          window_start_cycle [WINDOWS_RUN];
  int          window_first_write [WINDOWS_RUN];
  int          window_written [WINDOWS_RUN];
  bit          window_header [WINDOWS_RUN];
  int          context_window [WINDOWS];
  bit          context_busy [WINDOWS];

  // TILE MODELS
  int          sent [WINDOWS_RUN][TILES];
  int          credits [TILES];
  int          credit_delay [TILES][$];
  int          queue_window [TILES][$];
  int          queue_cycle [TILES][$];
  bit          overrun_test;
  bit          overrun_done;

  // RING MODEL
  int          allocated;      // pointer, mod 1024
  int          link_read;      // pointer, mod 1024
  int          committed;
  int          commits;
  bit [63:0]   expected [RING];
  bit          expected_valid [RING];

  int          started;
  int          cycle;
  int          errors;

  function automatic bit [63:0] word_of(input int window, input int tile, input int index);
    return {16'(window), 8'(tile), 8'(index), 32'(window * 7919 + tile * 104729 + index * 31)};
  endfunction

  function automatic int part_start(input int window, input int tile);
    int address;
    address = window_base[window] + 1;
    for (int k = 0; k < tile; k++) begin
      address += window_words[window][k];
    end
    return address % RING;
  endfunction

  task automatic fail(input string text);
    errors++;
    if (errors < 20) begin
      $display("error at cycle %0d: %s", cycle, text);
    end
  endtask

  int window_due [WINDOWS_RUN];
  int decision_heads [TILES];
  bit decision_header_due;

  // STIMULUS AND CHECKS
  // Inputs are driven and outputs read at the falling edge. A merge decision
  // in cycle n shows at the write port in cycle n + 1.
  initial begin
    overrun_test = $test$plusargs("overrun");
    overrun_done = 1'b0;
    errors       = 0;
    started      = 0;
    allocated    = 0;
    link_read    = 0;
    committed    = 0;
    commits      = 0;
    for (int w = 0; w < WINDOWS; w++) begin
      context_busy[w] = 1'b0;
    end
    for (int t = 0; t < TILES; t++) begin
      credits[t]        = RD_CREDITS;
      decision_heads[t] = -1;
    end
    for (int a = 0; a < RING; a++) begin
      expected_valid[a] = 1'b0;
    end
    decision_header_due = 1'b0;
    rst_n         = 1'b0;
    start_valid   = 1'b0;
    start_id      = '0;
    start_base    = '0;
    start_words   = '0;
    start_total   = '0;
    start_hits    = '0;
    start_trigger = '0;
    start_flags   = '0;
    rd_valid      = '0;
    rd_id         = '0;
    rd_data       = '0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;

    for (cycle = 0; cycle < 200000 && commits < WINDOWS_RUN; cycle++) begin
      bit header_seen;
      @(negedge clk);
      header_seen = 1'b0;

      // EVENT BUFFER WRITE
      if (write_valid) begin
        int window;
        window = -1;
        for (int n = 0; n < started; n++) begin
          if (!window_header[n] && write_address == 9'(window_base[n] % RING)
              && write_data[HDR_EVENT_MSB:HDR_EVENT_LSB] == 16'(n)) begin
            window = n;
          end
        end
        if (window >= 0) begin
          int build;
          header_seen           = 1'b1;
          window_header[window] = 1'b1;
          build = (window_written[window] == 0) ? 1 : cycle - window_first_write[window] + 1;
          if (window_total[window] > 0 && cycle != window_due[window] + 1) begin
            fail($sformatf("header of window %0d %0d cycles after its last word", window, cycle - window_due[window]));
          end
          if (window_written[window] != window_total[window]) begin
            fail($sformatf("header of window %0d after %0d of %0d words", window, window_written[window],
                           window_total[window]));
          end
          if (write_data[HDR_TRIGGER_MSB:HDR_TRIGGER_LSB] != 12'(window_trigger[window])
              || write_data[HDR_WORDS_MSB:HDR_WORDS_LSB] != 9'(window_total[window])
              || write_data[HDR_HITS_MSB:HDR_HITS_LSB] != 10'(window_hits[window])
              || write_data[HDR_OVERFLOW:HDR_STALE] != 4'(window_flags[window])) begin
            fail($sformatf("header of window %0d is %h", window, write_data));
          end
          if (write_data[HDR_BUILD_MSB:HDR_BUILD_LSB] != 13'(build)) begin
            fail($sformatf("build time of window %0d is %0d, expected %0d", window,
                           write_data[HDR_BUILD_MSB:HDR_BUILD_LSB], build));
          end
          if (!release_valid || int'(release_id) != window_context[window]) begin
            fail($sformatf("no release of context %0d with the header of window %0d", window_context[window],
                           window));
          end else begin
            context_busy[release_id] = 1'b0;
          end
        end else if (!expected_valid[write_address] || write_data != expected[write_address]) begin
          fail($sformatf("address %0d written with %h", write_address, write_data));
        end else begin
          int n;
          int t;
          n = int'(write_data[63:48]);
          t = int'(write_data[47:40]);
          expected_valid[write_address] = 1'b0;
          if (window_written[n] == 0) begin
            window_first_write[n] = cycle;
          end
          window_written[n]++;
          if (window_written[n] == window_total[n]) begin
            window_due[n] = cycle;
          end
          if (queue_window[t].size() == 0 || queue_window[t][0] != n) begin
            fail($sformatf("word of window %0d from tile %0d written out of its tile's order", n, t));
          end else begin
            void'(queue_window[t].pop_front());
            void'(queue_cycle[t].pop_front());
          end
          for (int k = 0; k < TILES; k++) begin
            if (decision_heads[k] >= 0 && decision_heads[k] < n) begin
              fail($sformatf("word of window %0d written before a head of window %0d", n, decision_heads[k]));
            end
          end
        end
      end else begin
        for (int t = 0; t < TILES; t++) begin
          if (decision_heads[t] >= 0 && !decision_header_due) begin
            fail($sformatf("the merge idled with a word of window %0d waiting", decision_heads[t]));
            break;
          end
        end
        if (decision_header_due) begin
          fail("the merge idled with a header due");
        end
      end
      if (release_valid && !header_seen) begin
        fail("release without a header");
      end

      // COMMIT
      if (commit_event) begin
        if (!window_header[commits]) begin
          fail($sformatf("commit of window %0d before its header", commits));
        end
        if (int'(commit_point) != (window_base[commits] + 1 + window_total[commits]) % 1024) begin
          fail($sformatf("commit point %0d for window %0d", commit_point, commits));
        end
        committed = int'(commit_point);
        commits++;
      end

      // LINK DRAIN
      if ($urandom_range(0, 3) != 0 && link_read != committed) begin
        link_read = (link_read + 1) % 1024;
      end

      // CREDITS
      for (int t = 0; t < TILES; t++) begin
        if (rd_credit[t]) begin
          credit_delay[t].push_back(cycle + 2);
        end
        while (credit_delay[t].size() > 0 && credit_delay[t][0] <= cycle) begin
          void'(credit_delay[t].pop_front());
          credits[t]++;
        end
      end

      // HEADS AT THIS CYCLE'S DECISION
      // A word sent in cycle n is in its head register from cycle n + 1.
      decision_header_due = 1'b0;
      for (int t = 0; t < TILES; t++) begin
        decision_heads[t] = -1;
        if (queue_window[t].size() > 0 && queue_cycle[t][0] < cycle) begin
          decision_heads[t] = queue_window[t][0];
        end
      end
      for (int n = 0; n < started; n++) begin
        if (!window_header[n] && window_written[n] == window_total[n] && window_due[n] <= cycle) begin
          decision_header_due = 1'b1;
        end
      end

      // TILE WORDS
      // A tile sends the words of its started windows in order within each
      // window, and picks among its windows at random.
      rd_valid = '0;
      for (int t = 0; t < TILES; t++) begin
        int choices [$];
        choices = {};
        for (int n = 0; n < started; n++) begin
          if (sent[n][t] < window_words[n][t] && cycle >= window_start_cycle[n] + 6) begin
            choices.push_back(n);
          end
        end
        if (credits[t] > 0 && choices.size() > 0 && $urandom_range(0, 9) < 8) begin
          int n;
          int index;
          n     = ($urandom_range(0, 1) == 0) ? choices[0] : choices[$urandom_range(0, choices.size() - 1)];
          index = sent[n][t];
          rd_valid[t] = 1'b1;
          rd_id[t]    = WIN_BITS'(window_context[n]);
          rd_data[t]  = word_of(n, t, index);
          expected[(part_start(n, t) + index) % RING]       = word_of(n, t, index);
          expected_valid[(part_start(n, t) + index) % RING] = 1'b1;
          sent[n][t]++;
          credits[t]--;
          queue_window[t].push_back(n);
          queue_cycle[t].push_back(cycle);
          if ($test$plusargs("trace")) $display("cycle %0d tile %0d sends window %0d context %0d word %0d of %0d", cycle, t, n, window_context[n], index, window_words[n][t]);
        end else if (overrun_test && !overrun_done && credits[t] > 0 && started > 3 && window_words[1][t] > 0
                     && sent[1][t] == window_words[1][t] && !window_header[1]) begin
          // One word too many for window 1 must trip the region check.
          rd_valid[t]  = 1'b1;
          rd_id[t]     = WIN_BITS'(window_context[1]);
          rd_data[t]   = '0;
          overrun_done = 1'b1;
        end
      end

      // STARTS
      start_valid = 1'b0;
      if (started < WINDOWS_RUN && start_ready && $urandom_range(0, 3) == 0) begin
        int free_context;
        int words [TILES];
        int total;
        bit empty;
        free_context = -1;
        for (int w = WINDOWS - 1; w >= 0; w--) begin
          if (!context_busy[w]) begin
            free_context = w;
          end
        end
        total = 0;
        empty = $urandom_range(0, 5) == 0;
        for (int t = 0; t < TILES; t++) begin
          case (empty ? 0 : $urandom_range(0, 9))
            0, 1:    words[t] = 0;
            2:       words[t] = 64;
            default: words[t] = $urandom_range(1, 12);
          endcase
          total += words[t];
        end
        if (free_context >= 0 && RING - ((allocated - link_read) & 1023) >= total + 1) begin
          int n;
          n = started;
          window_context[n]     = free_context;
          window_base[n]        = allocated;
          window_total[n]       = total;
          window_hits[n]        = $urandom_range(0, 512);
          window_trigger[n]     = $urandom_range(0, 4095);
          window_flags[n]       = $urandom_range(0, 15);
          window_start_cycle[n] = cycle;
          window_written[n]     = 0;
          window_header[n]      = 1'b0;
          window_due[n]         = cycle + 1;
          for (int t = 0; t < TILES; t++) begin
            window_words[n][t] = words[t];
            sent[n][t]         = 0;
          end
          context_busy[free_context]   = 1'b1;
          context_window[free_context] = n;
          allocated     = (allocated + 1 + total) % 1024;
          start_valid   = 1'b1;
          start_id      = WIN_BITS'(free_context);
          start_base    = 10'(window_base[n]);
          start_total   = 9'(total);
          start_hits    = 10'(window_hits[n]);
          start_trigger = 12'(window_trigger[n]);
          start_flags   = 4'(window_flags[n]);
          for (int t = 0; t < TILES; t++) begin
            start_words[t] = 7'(words[t]);
          end
          started++;
          if ($test$plusargs("trace")) $display("cycle %0d start window %0d context %0d words %0d %0d %0d %0d", cycle, n, free_context, words[0], words[1], words[2], words[3]);
        end
      end
    end

    $display("merge: %0d windows committed in %0d cycles", commits, cycle);
    if (commits < WINDOWS_RUN) begin
      fail("not every window was committed");
    end
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
