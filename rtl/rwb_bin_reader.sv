// Bin reader: sizes each claim, reads every bin once for the windows waiting on it, and streams packed hits.
module rwb_bin_reader
  import rwb_pkg::*;
(
  input  logic                      clk,
  /* verilator lint_off SYNCASYNCNET */    // the checks below are disabled in reset
  input  logic                      rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                      scan_en,
  input  logic [3:0]                cfg_pileup,

  input  logic [BINS*4-1:0]         bin_count,
  input  logic [BINS-1:0]           bin_overflow,
  input  logic [BINS-1:0]           bin_lost,
  input  logic [BINS*TURN_BITS-1:0] bin_turn,

  output logic                      bank_rd_req,
  output logic [7:0]                bank_rd_addr,
  input  logic [BANKS-1:0]          bank_rd_grant,
  input  logic [BANKS*64-1:0]       bank_rd_data,
  input  logic                      bank_rd_data_valid,

  input  logic                      win_claim_valid,
  input  logic [WIN_BITS-1:0]       win_claim_id,
  input  logic [11:0]               win_claim_first,
  input  logic [3:0]                win_claim_width,
  output logic                      win_size_valid,
  output logic [WIN_BITS-1:0]       win_size_id,
  output logic [7:0]                win_size_hits,
  output logic [2:0]                win_size_flags,
  input  logic                      win_start_valid,
  input  logic [WIN_BITS-1:0]       win_start_id,

  output logic                      rd_valid,
  output logic [WIN_BITS-1:0]       rd_id,
  output logic [63:0]               rd_data,
  input  logic                      rd_credit,

  output logic                      stat_bins_read
);

  // Eight words per window. A read's first word reaches the read-ahead four cycles after
  // the request, and room is checked a cycle before it, so four words drain meanwhile and
  // a full bin reserves four more. After a credit stall the eight waiting words also
  // outlast the five cycles that a new read takes.
  localparam int DEPTH     = 8;
  localparam int SPAN      = 16;                 // bins in a window and in a sizing group
  localparam int HIT_BITS  = 29;                 // output hit without its valid bit and zero field
  localparam int WORD_BITS = 2*HIT_BITS + 1;     // second valid bit, second hit, first hit

  typedef logic [HIT_BITS-1:0] hit_t;

  function automatic logic [WINDOWS-1:0] oldest(input logic [WINDOWS-1:0] set,
                                                input logic [WINDOWS-1:0][WINDOWS-1:0] order);
    for (int a = 0; a < WINDOWS; a++) begin
      oldest[a] = set[a] && !(|(set & order[a]));
    end
  endfunction

  function automatic logic [WIN_BITS-1:0] encode(input logic [WINDOWS-1:0] select);
    encode = '0;
    for (int a = 0; a < WINDOWS; a++) begin
      if (select[a]) begin
        encode = encode | WIN_BITS'(a);
      end
    end
  endfunction

  // Words a delivery adds: the last bin of a window flushes an odd hit.
  function automatic logic [2:0] words_of(input logic [3:0] count, input logic odd, input logic last);
    logic [4:0] hits;
    hits = {1'b0, count} + {4'd0, odd};
    if (last) begin
      words_of = 3'((hits + 5'd1) >> 1);
    end else begin
      words_of = 3'(hits >> 1);
    end
  endfunction

  function automatic logic [31:0] output_hit(input logic valid, input hit_t hit);
    output_hit = {valid, hit[28], 2'b00, hit[27:0]};
  endfunction

  // ===========================================================================
  // CLAIMS AND WINDOW ORDER
  // ===========================================================================

  logic                claim_valid_q;
  logic [WIN_BITS-1:0] claim_id_q;
  logic [11:0]         claim_first_q;
  logic [3:0]          claim_width_q;
  logic [WINDOWS-1:0]  claim_in;
  logic [WINDOWS-1:0]  claim_here;
  logic [WINDOWS-1:0]  start_here;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claim_valid_q <= 1'b0;
      claim_id_q    <= '0;
      claim_first_q <= '0;
      claim_width_q <= '0;
    end else begin
      claim_valid_q <= win_claim_valid;
      claim_id_q    <= win_claim_id;
      claim_first_q <= win_claim_first;
      claim_width_q <= win_claim_width;
    end
  end

  always_comb begin
    for (int w = 0; w < WINDOWS; w++) begin
      claim_in[w]   = win_claim_valid && (win_claim_id == WIN_BITS'(w));
      claim_here[w] = claim_valid_q && (claim_id_q == WIN_BITS'(w));
      start_here[w] = win_start_valid && (win_start_id == WIN_BITS'(w));
    end
  end

  // older[a] holds the windows claimed before window a
  logic [WINDOWS-1:0][WINDOWS-1:0] older;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      older <= '0;
    end else if (claim_valid_q) begin
      for (int a = 0; a < WINDOWS; a++) begin
        for (int b = 0; b < WINDOWS; b++) begin
          if (claim_here[a]) begin
            older[a][b] <= b != a;
          end else if (claim_here[b]) begin
            older[a][b] <= 1'b0;
          end
        end
      end
    end
  end

  // ===========================================================================
  // PER WINDOW VIEWS
  // ===========================================================================

  logic [7:0]           window_first [WINDOWS];
  logic [TURN_BITS-1:0] window_turn  [WINDOWS];
  logic [3:0]           window_width [WINDOWS];
  logic [WINDOWS-1:0]   next_has;
  logic [7:0]           next_bin     [WINDOWS];
  logic [3:0]           next_count   [WINDOWS];
  logic [WINDOWS-1:0]   next_last;
  logic [WINDOWS-1:0]   after_has;
  logic [7:0]           after_bin    [WINDOWS];
  logic [3:0]           after_count  [WINDOWS];
  logic [WINDOWS-1:0]   after_last;
  logic [WINDOWS-1:0]   odd_reserved;              // hits reserved so far are odd
  logic [3:0]           reserved     [WINDOWS];
  logic [3:0]           fifo_count   [WINDOWS];
  logic [WINDOWS-1:0]   fifo_empty;
  logic [WORD_BITS-1:0] fifo_head    [WINDOWS];
  logic [WINDOWS-1:0]   pileup_a;
  logic [WINDOWS-1:0]   pileup_b;
  logic [WINDOWS-1:0]   window_update;             // some state of the window changes this cycle

  logic [WINDOWS-1:0]   started;
  logic [WINDOWS-1:0]   prepare;                   // from claim until the next bins are found
  logic [WINDOWS-1:0]   size_pending;
  logic [6:0]           words_left   [WINDOWS];
  logic [WINDOWS-1:0]   enable_next;
  logic [WINDOWS-1:0]   awake;                     // logic copies of the gate enables

  always_comb begin
    for (int w = 0; w < WINDOWS; w++) begin
      enable_next[w] = claim_in[w] || claim_here[w] || prepare[w]
                       || (started[w] && (words_left[w] != 7'd0));
    end
  end

  // ===========================================================================
  // SIZING
  // ===========================================================================

  // Strip stage: the oldest claim still to size takes one aligned strip of 8 bins per
  // cycle. A window of up to 16 bins covers at most three strips, and only the wrap from
  // strip 31 to strip 0 moves it into the next turn. A strip rather than a whole group of
  // 16 keeps the selection from the 256 bin states half as wide.
  localparam int STRIP = 8;

  logic [WINDOWS-1:0]          size_select;
  logic [7:0]                  size_first;
  logic [TURN_BITS-1:0]        size_turn;
  logic [3:0]                  size_width;
  logic [1:0]                  size_step;        // strips of the claim already sized
  logic [5:0]                  strip;            // strip index, bit 5 the wrap
  logic [TURN_BITS-1:0]        strip_expected;
  logic [STRIP*4-1:0]          strip_count;
  logic [STRIP*TURN_BITS-1:0]  strip_turn;
  logic [STRIP-1:0]            strip_overflow;
  logic [STRIP-1:0]            strip_lost;
  logic [STRIP*4-1:0]          strip_matched;
  logic                        strip_stale;
  logic                        strip_lost_any;
  logic                        strip_overflow_any;
  logic                        size_last;

  always_comb begin
    size_select = oldest(size_pending, older);
    size_first  = '0;
    size_turn   = '0;
    size_width  = '0;
    for (int w = 0; w < WINDOWS; w++) begin
      if (size_select[w]) begin
        size_first = size_first | window_first[w];
        size_turn  = size_turn | window_turn[w];
        size_width = size_width | window_width[w];
      end
    end

    strip          = {1'b0, size_first[7:3]} + {4'd0, size_step};
    strip_expected = size_turn + {{(TURN_BITS-1){1'b0}}, strip[5]};
    strip_count    = bin_count[STRIP*4*int'(strip[4:0]) +: STRIP*4];
    strip_turn     = bin_turn[STRIP*TURN_BITS*int'(strip[4:0]) +: STRIP*TURN_BITS];
    strip_overflow = bin_overflow[STRIP*int'(strip[4:0]) +: STRIP];
    strip_lost     = bin_lost[STRIP*int'(strip[4:0]) +: STRIP];

    strip_stale        = 1'b0;
    strip_lost_any     = 1'b0;
    strip_overflow_any = 1'b0;
    for (int j = 0; j < STRIP; j++) begin
      logic [5:0] offset;
      logic       covered;
      logic       match;
      offset  = {1'b0, size_step, 3'(j)} - {3'd0, size_first[2:0]};
      covered = !offset[5] && (offset[4:0] <= {1'b0, size_width});
      match   = strip_turn[TURN_BITS*j +: TURN_BITS] == strip_expected;
      strip_matched[4*j +: 4] = (covered && match) ? strip_count[4*j +: 4] : 4'd0;
      strip_stale        = strip_stale || (covered && !match);
      strip_lost_any     = strip_lost_any || (covered && match && strip_lost[j]);
      strip_overflow_any = strip_overflow_any || (covered && match && strip_overflow[j]);
    end

    size_last = ({2'd0, size_first[2:0]} + {1'b0, size_width}) < {size_step + 2'd1, 3'd0};
  end

  logic                size2_valid;
  logic [WIN_BITS-1:0] size2_id;
  logic                size2_opening;            // first strip of its claim
  logic                size2_last;
  logic [1:0]          size2_step;
  logic [2:0]          size2_shift;
  logic [STRIP*4-1:0]  size2_counts;
  logic [2:0]          size2_flags;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      size_step     <= 2'd0;
      size2_valid   <= 1'b0;
      size2_id      <= '0;
      size2_opening <= 1'b0;
      size2_last    <= 1'b0;
      size2_step    <= '0;
      size2_shift   <= '0;
      size2_counts  <= '0;
      size2_flags   <= '0;
    end else begin
      size2_valid <= |size_select;
      if (|size_select) begin
        size_step     <= size_last ? 2'd0 : size_step + 2'd1;
        size2_id      <= encode(size_select);
        size2_opening <= size_step == 2'd0;
        size2_last    <= size_last;
        size2_step    <= size_step;
        size2_shift   <= size_first[2:0];
        size2_counts  <= strip_matched;
        size2_flags   <= {strip_stale, strip_lost_any, strip_overflow_any};
      end
    end
  end

  // Sum stage: the strip's counts are added, and they are also moved to the window's
  // offsets, which keeps a count per offset for the reads.
  logic [7:0]        size_sum;
  logic [7:0]        size_total;
  logic [2:0]        flags_total;
  logic [7:0]        size_accumulator;
  logic [2:0]        flags_accumulator;
  logic [SPAN*4-1:0] size2_rotated;

  always_comb begin
    size_sum = '0;
    for (int j = 0; j < STRIP; j++) begin
      size_sum = size_sum + {4'd0, size2_counts[4*j +: 4]};
    end
    size_total  = (size2_opening ? 8'd0 : size_accumulator) + size_sum;
    flags_total = (size2_opening ? 3'd0 : flags_accumulator) | size2_flags;
    for (int o = 0; o < SPAN; o++) begin
      logic [4:0] place;                         // bin of offset o, counted from the first strip
      place = {1'b0, 4'(o)} + {2'd0, size2_shift};
      if (place[4:3] == size2_step) begin
        size2_rotated[4*o +: 4] = size2_counts[4*place[2:0] +: 4];
      end else begin
        size2_rotated[4*o +: 4] = 4'd0;
      end
    end
  end

  // Two steps after the sum find a window's first and second bins to read.
  logic                init_first_valid;
  logic [WIN_BITS-1:0] init_first_id;
  logic                init_second_valid;
  logic [WIN_BITS-1:0] init_second_id;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      size_accumulator  <= '0;
      flags_accumulator <= '0;
      win_size_valid    <= 1'b0;
      win_size_id       <= '0;
      win_size_hits     <= '0;
      win_size_flags    <= '0;
      init_first_valid  <= 1'b0;
      init_first_id     <= '0;
      init_second_valid <= 1'b0;
      init_second_id    <= '0;
    end else begin
      win_size_valid    <= size2_valid && size2_last;
      init_first_valid  <= size2_valid && size2_last;
      init_second_valid <= init_first_valid;
      init_second_id    <= init_first_id;
      if (size2_valid) begin
        size_accumulator  <= size_total;
        flags_accumulator <= flags_total;
        if (size2_last) begin
          win_size_id    <= size2_id;
          win_size_hits  <= size_total;
          win_size_flags <= flags_total;
          init_first_id  <= size2_id;
        end
      end
    end
  end

  // ===========================================================================
  // OUTPUT AND CREDITS
  // ===========================================================================

  logic [3:0]           words_out;             // words sent and not yet credited back
  logic [WINDOWS-1:0]   fifo_ready;
  logic [WINDOWS-1:0]   output_select;
  logic [WINDOWS-1:0]   pop;
  logic [WORD_BITS-1:0] output_word;

  always_comb begin
    for (int w = 0; w < WINDOWS; w++) begin
      fifo_ready[w] = !fifo_empty[w];
    end
    output_select = oldest(fifo_ready, older);
    pop           = (words_out != 4'(RD_CREDITS)) ? output_select : '0;
    output_word   = '0;
    for (int w = 0; w < WINDOWS; w++) begin
      if (output_select[w]) begin
        output_word = output_word | fifo_head[w];
      end
    end
  end

  assign rd_valid = |pop;
  assign rd_id    = encode(output_select);
  assign rd_data  = {output_hit(output_word[WORD_BITS-1], output_word[2*HIT_BITS-1:HIT_BITS]),
                     output_hit(1'b1, output_word[HIT_BITS-1:0])};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_out <= 4'd0;
    end else begin
      words_out <= words_out + {3'd0, rd_valid} - {3'd0, rd_credit};
    end
  end

  // ===========================================================================
  // WINDOW CONTROL
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started      <= '0;
      prepare      <= '0;
      size_pending <= '0;
      for (int w = 0; w < WINDOWS; w++) begin
        words_left[w] <= 7'd0;
      end
    end else begin
      for (int w = 0; w < WINDOWS; w++) begin
        if (claim_here[w]) begin
          started[w]      <= 1'b0;
          prepare[w]      <= 1'b1;
          size_pending[w] <= 1'b1;
          words_left[w]   <= 7'd0;
        end else begin
          if (start_here[w]) begin
            started[w] <= 1'b1;
          end
          if (init_second_valid && (init_second_id == WIN_BITS'(w))) begin
            prepare[w] <= 1'b0;
          end
          if (size_select[w] && size_last) begin
            size_pending[w] <= 1'b0;
          end
          if (size2_valid && size2_last && (size2_id == WIN_BITS'(w))) begin
            words_left[w] <= 7'((size_total + 8'd1) >> 1);
          end else if (pop[w]) begin
            words_left[w] <= words_left[w] - 7'd1;
          end
        end
      end
    end
  end

  // ===========================================================================
  // READ REQUEST
  // ===========================================================================

  // The request to the banks comes from registers. Its successor is chosen one cycle
  // ahead for both outcomes of the request now at the banks, and the late grant only
  // picks one, so the grant path holds no choice logic.
  localparam int OUTCOMES = 2;                   // 0 refused or idle, 1 granted

  logic                request_valid;
  logic [7:0]          request_bin;
  logic [3:0]          request_count;
  logic [WINDOWS-1:0]  request_deliver;
  logic [1:0]          busy;                     // cycles before the unpacker takes a read
  logic                grant;
  logic [WINDOWS-1:0]  advance;
  logic [2:0]          words_now [WINDOWS];

  logic [WINDOWS-1:0]   post_has       [OUTCOMES];
  logic [7:0]           post_bin       [OUTCOMES][WINDOWS];
  logic [3:0]           post_count     [OUTCOMES][WINDOWS];
  logic [4:0]           post_fill      [OUTCOMES][WINDOWS];
  logic [1:0]           post_busy      [OUTCOMES];
  logic [WINDOWS-1:0]   candidate      [OUTCOMES];
  logic [WINDOWS-1:0]   choice         [OUTCOMES];
  logic [7:0]           choice_bin     [OUTCOMES];
  logic [3:0]           choice_count   [OUTCOMES];
  logic [WINDOWS-1:0]   choice_deliver [OUTCOMES];

  assign grant   = request_valid && (&bank_rd_grant);
  assign advance = grant ? request_deliver : '0;

  always_comb begin
    for (int w = 0; w < WINDOWS; w++) begin
      words_now[w] = words_of(next_count[w], odd_reserved[w], next_last[w]);
    end

    post_busy[0] = busy - {1'b0, busy != 2'd0};
    post_busy[1] = 2'((request_count - 4'd1) >> 1);

    for (int o = 0; o < OUTCOMES; o++) begin
      for (int w = 0; w < WINDOWS; w++) begin
        logic       moved;
        logic [3:0] fill;
        logic [2:0] words;
        moved = (o == 1) && request_deliver[w];
        fill  = reserved[w] + (moved ? {1'b0, words_now[w]} : 4'd0);
        if (moved) begin
          post_has[o][w]   = after_has[w];
          post_bin[o][w]   = after_bin[w];
          post_count[o][w] = after_count[w];
          words            = words_of(after_count[w], odd_reserved[w] ^ next_count[w][0], after_last[w]);
        end else begin
          post_has[o][w]   = next_has[w];
          post_bin[o][w]   = next_bin[w];
          post_count[o][w] = next_count[w];
          words            = words_now[w];
        end
        // The word sent this cycle frees its place late in the cycle, so it only picks
        // between two bounds, both compared ahead of it.
        post_fill[o][w]    = {1'b0, fill} + {2'd0, words};
        candidate[o][w]    = started[w] && !prepare[w] && post_has[o][w]
                             && (pop[w] ? (post_fill[o][w] <= 5'(DEPTH + 1)) : (post_fill[o][w] <= 5'(DEPTH)));
      end

      choice[o]       = (post_busy[o] == 2'd0) ? oldest(candidate[o], older) : '0;
      choice_bin[o]   = '0;
      choice_count[o] = '0;
      for (int w = 0; w < WINDOWS; w++) begin
        if (choice[o][w]) begin
          choice_bin[o]   = choice_bin[o] | post_bin[o][w];
          choice_count[o] = choice_count[o] | post_count[o][w];
        end
      end

      // Every started window waiting on the same bin takes the read. No turn compare is
      // needed, because a window counts a bin only if it held the window's turn at sizing,
      // and such a bin stays held, so windows that wait on one bin wait on one turn. The
      // bins are compared in pairs beside the choice, not with the chosen bin after it.
      for (int w = 0; w < WINDOWS; w++) begin
        logic shared;
        shared = 1'b0;
        for (int v = 0; v < WINDOWS; v++) begin
          shared = shared || (choice[o][v] && (post_bin[o][v] == post_bin[o][w]));
        end
        choice_deliver[o][w] = candidate[o][w] && shared;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid   <= 1'b0;
      request_bin     <= '0;
      request_count   <= '0;
      request_deliver <= '0;
      busy            <= 2'd0;
      stat_bins_read  <= 1'b0;
    end else begin
      request_valid   <= |choice[grant];
      request_bin     <= choice_bin[grant];
      request_count   <= choice_count[grant];
      request_deliver <= choice_deliver[grant];
      busy            <= post_busy[grant];
      stat_bins_read  <= grant;
    end
  end

  assign bank_rd_req  = request_valid;
  assign bank_rd_addr = request_bin;

  // ===========================================================================
  // UNPACK AND PILEUP
  // ===========================================================================

  logic               issue_valid;
  logic [3:0]         issue_bin;
  logic [3:0]         issue_count;
  logic [WINDOWS-1:0] issue_deliver;
  logic [WINDOWS-1:0] issue_flush;               // the bin is the window's last to read
  logic               arrive_valid;
  logic [3:0]         arrive_bin;
  logic [3:0]         arrive_count;
  logic [WINDOWS-1:0] arrive_deliver;
  logic [WINDOWS-1:0] arrive_flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid    <= 1'b0;
      issue_bin      <= '0;
      issue_count    <= '0;
      issue_deliver  <= '0;
      issue_flush    <= '0;
      arrive_valid   <= 1'b0;
      arrive_bin     <= '0;
      arrive_count   <= '0;
      arrive_deliver <= '0;
      arrive_flush   <= '0;
    end else begin
      issue_valid    <= grant;
      issue_bin      <= request_bin[3:0];
      issue_count    <= request_count;
      issue_deliver  <= advance;
      issue_flush    <= advance & next_last;
      arrive_valid   <= issue_valid;
      arrive_bin     <= issue_bin;
      arrive_count   <= issue_count;
      arrive_deliver <= issue_deliver;
      arrive_flush   <= issue_flush;
    end
  end

  // Slots 0 and 1 are taken from the bank register as it arrives. The other six are held
  // here, since the bank register may change in the next cycle.
  logic                 unpack_active;
  logic [1:0]           unpack_pair;
  logic [3:0]           unpack_bin;
  logic [3:0]           unpack_count;
  logic [WINDOWS-1:0]   unpack_deliver;
  logic [WINDOWS-1:0]   unpack_flush;
  logic [3*64-1:0]      hold;

  logic                 pair_valid;
  logic [1:0]           pair_index;
  logic [3:0]           pair_bin;
  logic [3:0]           pair_count;
  logic [WINDOWS-1:0]   pair_deliver;
  logic [WINDOWS-1:0]   pair_flush;
  /* verilator lint_off UNUSEDSIGNAL */    // the stored crossing gives way to the window offset
  logic [63:0]          pair_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                 pair_second;             // slot 2k+1 holds a hit
  logic                 pair_final;              // last pair of the bin
  logic [23:0]          hit_a;
  logic [23:0]          hit_b;

  always_comb begin
    pair_valid   = arrive_valid || unpack_active;
    pair_index   = arrive_valid ? 2'd0 : unpack_pair;
    pair_bin     = arrive_valid ? arrive_bin : unpack_bin;
    pair_count   = arrive_valid ? arrive_count : unpack_count;
    pair_deliver = arrive_valid ? arrive_deliver : unpack_deliver;
    pair_flush   = arrive_valid ? arrive_flush : unpack_flush;
    case (pair_index)
      2'd1:    pair_data = hold[63:0];
      2'd2:    pair_data = hold[127:64];
      2'd3:    pair_data = hold[191:128];
      default: pair_data = bank_rd_data[63:0];
    endcase
    pair_second = {1'b0, pair_index, 1'b1} < pair_count;
    pair_final  = {1'b0, pair_index, 1'b0} + 4'd2 >= pair_count;
    hit_a       = {pair_data[31:24], pair_data[15:0]};
    hit_b       = {pair_data[63:56], pair_data[47:32]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unpack_active  <= 1'b0;
      unpack_pair    <= 2'd0;
      unpack_bin     <= '0;
      unpack_count   <= '0;
      unpack_deliver <= '0;
      unpack_flush   <= '0;
    end else if (arrive_valid) begin
      unpack_active  <= !pair_final;
      unpack_pair    <= 2'd1;
      unpack_bin     <= arrive_bin;
      unpack_count   <= arrive_count;
      unpack_deliver <= arrive_deliver;
      unpack_flush   <= arrive_flush;
    end else if (unpack_active) begin
      unpack_active <= !pair_final;
      unpack_pair   <= unpack_pair + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (arrive_valid && !pair_final) begin
      hold <= bank_rd_data[255:64];
    end
  end

  // PACK STAGE REGISTER
  logic [3:0]         pack_bin;
  logic [23:0]        pack_hit_a;
  logic [23:0]        pack_hit_b;
  logic               pack_second;
  logic [WINDOWS-1:0] pack_deliver;
  logic [WINDOWS-1:0] pack_flush;
  logic [WINDOWS-1:0] pack_pileup_a;
  logic [WINDOWS-1:0] pack_pileup_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_deliver  <= '0;
      pack_flush    <= '0;
      pack_pileup_a <= '0;
      pack_pileup_b <= '0;
      pack_second   <= 1'b0;
    end else begin
      pack_deliver  <= pair_valid ? pair_deliver : '0;
      pack_flush    <= (pair_valid && pair_final) ? pair_flush : '0;
      pack_pileup_a <= pileup_a;
      pack_pileup_b <= pileup_b;
      pack_second   <= pair_second;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      pack_bin   <= pair_bin;
      pack_hit_a <= hit_a;
      pack_hit_b <= hit_b;
    end
  end

  // ===========================================================================
  // WINDOW CONTEXTS
  // ===========================================================================

  for (genvar w = 0; w < WINDOWS; w++) begin : g_window

    // CLOCK GATE
    logic gate_enable;
    logic window_clk;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        gate_enable <= 1'b0;
        awake[w]    <= 1'b0;
      end else begin
        gate_enable <= enable_next[w];
        awake[w]    <= enable_next[w];
      end
    end

    rwb_clock_gate u_gate (
      .clk         (clk),
      .enable      (gate_enable),
      .test_enable (scan_en),
      .reset_n     (rst_n),
      .gated_clk   (window_clk)
    );

    // CONTEXT
    logic [7:0]           first_bin;
    logic [TURN_BITS-1:0] turn;
    logic [3:0]           width;
    logic [3:0]           counts [SPAN];         // hits to read at each offset, 0 when stale
    logic                 size_write;
    logic                 init_first;
    logic                 init_second;

    assign size_write  = size2_valid && (size2_id == WIN_BITS'(w));
    assign init_first  = init_first_valid && (init_first_id == WIN_BITS'(w));
    assign init_second = init_second_valid && (init_second_id == WIN_BITS'(w));

    always_ff @(posedge window_clk) begin
      if (claim_here[w]) begin
        first_bin <= claim_first_q[7:0];
        turn      <= claim_first_q[11:8];
        width     <= claim_width_q;
        for (int o = 0; o < SPAN; o++) begin
          counts[o] <= 4'd0;
        end
      end else if (size_write) begin
        for (int o = 0; o < SPAN; o++) begin
          counts[o] <= counts[o] | size2_rotated[4*o +: 4];
        end
      end
    end

    assign window_first[w] = first_bin;
    assign window_turn[w]  = turn;
    assign window_width[w] = width;

    // NEXT BINS
    // The window keeps its next bin to read and the one after it, so a granted read can
    // be followed at once by the next without a search on the request path.
    logic                 next_has_q;
    logic [7:0]           next_bin_q;
    logic [3:0]           next_count_q;
    logic                 next_last_q;
    logic                 after_has_q;
    logic [7:0]           after_bin_q;
    logic [3:0]           after_count_q;
    logic                 after_last_q;
    logic                 odd_reserved_q;
    logic [3:0]           reserved_q;
    logic [SPAN-1:0]      beyond_q;              // offsets not yet found, all of them until the first seek
    logic [SPAN-1:0]      need;
    logic [SPAN/4-1:0]    seek_any;
    logic [SPAN-1:0]      seek_pick;
    logic [3:0]           low_column   [SPAN];
    logic [SPAN-1:0]      carry_column;
    logic [SPAN-1:0]      seek_rest;
    logic [3:0]           seek_low;
    logic                 seek_carry;
    logic [3:0]           seek_count;
    logic [7:0]           seek_bin;
    logic                 step;

    // The offsets still to read are kept as a mask, loaded with every offset that holds hits as the
    // size is written. A seek takes the lowest offset of the mask and clears it, and the bin is put
    // together from one-hot selections of values that depend on first_bin alone.
    always_comb begin
      for (int o = 0; o < SPAN; o++) begin
        need[o] = (counts[o] | size2_rotated[4*o +: 4]) != 4'd0;
      end

      // lowest offset in two levels of four
      for (int g = 0; g < SPAN/4; g++) begin
        seek_any[g] = |beyond_q[4*g +: 4];
      end
      for (int o = 0; o < SPAN; o++) begin
        logic [3:0] group_mask;
        logic [3:0] lane_mask;
        group_mask   = 4'((5'd1 << (o / 4)) - 5'd1);
        lane_mask    = 4'((5'd1 << (o % 4)) - 5'd1);
        seek_pick[o] = beyond_q[o] && ((seek_any & group_mask) == 4'd0)
                       && ((beyond_q[4*(o/4) +: 4] & lane_mask) == 4'd0);
      end
      seek_rest = beyond_q & ~seek_pick;

      for (int o = 0; o < SPAN; o++) begin
        logic [4:0] sum;
        sum             = {1'b0, first_bin[3:0]} + 5'(o);
        low_column[o]   = sum[3:0];
        carry_column[o] = sum[4];
      end
      for (int k = 0; k < 4; k++) begin
        logic [SPAN-1:0] column;
        logic [SPAN-1:0] count_column;
        for (int o = 0; o < SPAN; o++) begin
          column[o]       = low_column[o][k];
          count_column[o] = counts[o][k];
        end
        seek_low[k]   = |(seek_pick & column);
        seek_count[k] = |(seek_pick & count_column);
      end
      seek_carry = |(seek_pick & carry_column);
      seek_bin   = {first_bin[7:4] + {3'd0, seek_carry}, seek_low};
    end

    assign step = init_second || advance[w];

    always_ff @(posedge window_clk or negedge rst_n) begin
      if (!rst_n) begin
        next_has_q     <= 1'b0;
        next_bin_q     <= '0;
        next_count_q   <= '0;
        next_last_q    <= 1'b0;
        after_has_q    <= 1'b0;
        beyond_q       <= '0;
        after_bin_q    <= '0;
        after_count_q  <= '0;
        after_last_q   <= 1'b0;
        odd_reserved_q <= 1'b0;
        reserved_q     <= '0;
      end else begin
        if (claim_here[w]) begin
          next_has_q  <= 1'b0;
          after_has_q <= 1'b0;
          beyond_q    <= '0;
        end else if (size_write) begin
          beyond_q <= need;
        end else if (init_first || step) begin
          if (step) begin
            next_has_q   <= after_has_q;
            next_bin_q   <= after_bin_q;
            next_count_q <= after_count_q;
            next_last_q  <= after_last_q;
          end
          after_has_q   <= beyond_q != '0;
          beyond_q      <= seek_rest;
          after_bin_q   <= seek_bin;
          after_count_q <= seek_count;
          after_last_q  <= seek_rest == '0;
        end

        if (claim_here[w]) begin
          odd_reserved_q <= 1'b0;
          reserved_q     <= '0;
        end else begin
          if (advance[w]) begin
            odd_reserved_q <= odd_reserved_q ^ next_count_q[0];
          end
          reserved_q <= reserved_q - {3'd0, pop[w]} + (advance[w] ? {1'b0, words_now[w]} : 4'd0);
        end
      end
    end

    assign next_has[w]     = next_has_q;
    assign next_bin[w]     = next_bin_q;
    assign next_count[w]   = next_count_q;
    assign next_last[w]    = next_last_q;
    assign after_has[w]    = after_has_q;
    assign after_bin[w]    = after_bin_q;
    assign after_count[w]  = after_count_q;
    assign after_last[w]   = after_last_q;
    assign odd_reserved[w] = odd_reserved_q;
    assign reserved[w]     = reserved_q;

    // PILEUP TABLE
    logic [63:0]          table_valid;
    logic [3:0]           table_offset [64];
    logic [3:0]           pair_offset;
    logic [5:0]           channel_a;
    logic [5:0]           channel_b;
    logic [3:0]           distance_a;
    logic [3:0]           distance_b;
    logic                 table_write;

    assign pair_offset = pair_bin - first_bin[3:0];
    assign channel_a   = hit_a[21:16];
    assign channel_b   = hit_b[21:16];
    assign distance_a  = pair_offset - table_offset[channel_a];
    assign distance_b  = pair_offset - table_offset[channel_b];
    assign table_write = pair_valid && pair_deliver[w];

    // A second hit on one channel in the same pair is at distance 0.
    assign pileup_a[w] = table_valid[channel_a] && (distance_a <= cfg_pileup);
    assign pileup_b[w] = pair_second && ((channel_a == channel_b)
                         || (table_valid[channel_b] && (distance_b <= cfg_pileup)));

    always_ff @(posedge window_clk or negedge rst_n) begin
      if (!rst_n) begin
        table_valid <= '0;
      end else if (claim_here[w]) begin
        table_valid <= '0;
      end else if (table_write) begin
        table_valid[channel_a] <= 1'b1;
        if (pair_second) begin
          table_valid[channel_b] <= 1'b1;
        end
      end
    end

    always_ff @(posedge window_clk) begin
      if (table_write) begin
        table_offset[channel_a] <= pair_offset;
        if (pair_second) begin
          table_offset[channel_b] <= pair_offset;
        end
      end
    end

    // PACKER
    logic                 odd_valid;
    hit_t                 odd_hit;
    logic                 flush_pending;         // a flush that met a full pair waits a cycle
    logic [3:0]           pack_offset;
    hit_t                 packed_a;
    hit_t                 packed_b;
    logic                 fifo_write;
    logic [WORD_BITS-1:0] fifo_data;
    logic                 odd_valid_next;
    hit_t                 odd_hit_next;
    logic                 flush_next;

    assign pack_offset = pack_bin - first_bin[3:0];
    assign packed_a    = {pack_pileup_a[w], pack_offset, pack_hit_a};
    assign packed_b    = {pack_pileup_b[w], pack_offset, pack_hit_b};

    always_comb begin
      fifo_write     = 1'b0;
      fifo_data      = '0;
      odd_valid_next = odd_valid;
      odd_hit_next   = odd_hit;
      flush_next     = flush_pending;
      if (pack_deliver[w]) begin
        if (!odd_valid) begin
          if (pack_second) begin
            fifo_write = 1'b1;
            fifo_data  = {1'b1, packed_b, packed_a};
          end else if (pack_flush[w]) begin
            fifo_write = 1'b1;
            fifo_data  = {1'b0, hit_t'(0), packed_a};
          end else begin
            odd_valid_next = 1'b1;
            odd_hit_next   = packed_a;
          end
        end else begin
          fifo_write = 1'b1;
          fifo_data  = {1'b1, packed_a, odd_hit};
          if (pack_second) begin
            odd_hit_next = packed_b;
            flush_next   = pack_flush[w];
          end else begin
            odd_valid_next = 1'b0;
          end
        end
      end else if (flush_pending) begin
        fifo_write     = 1'b1;
        fifo_data      = {1'b0, hit_t'(0), odd_hit};
        odd_valid_next = 1'b0;
        flush_next     = 1'b0;
      end
    end

    always_ff @(posedge window_clk or negedge rst_n) begin
      if (!rst_n) begin
        odd_valid     <= 1'b0;
        flush_pending <= 1'b0;
      end else if (claim_here[w]) begin
        odd_valid     <= 1'b0;
        flush_pending <= 1'b0;
      end else begin
        odd_valid     <= odd_valid_next;
        flush_pending <= flush_next;
      end
    end

    always_ff @(posedge window_clk) begin
      odd_hit <= odd_hit_next;
    end

    // READ-AHEAD
    logic [WORD_BITS-1:0] fifo [DEPTH];
    logic [3:0]           write_pointer;
    logic [3:0]           read_pointer;

    always_ff @(posedge window_clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer  <= '0;
      end else if (claim_here[w]) begin
        write_pointer <= '0;
        read_pointer  <= '0;
      end else begin
        if (fifo_write) begin
          write_pointer <= write_pointer + 4'd1;
        end
        if (pop[w]) begin
          read_pointer <= read_pointer + 4'd1;
        end
      end
    end

    always_ff @(posedge window_clk) begin
      if (fifo_write) begin
        fifo[write_pointer[2:0]] <= fifo_data;
      end
    end

    assign fifo_count[w] = write_pointer - read_pointer;
    assign fifo_empty[w] = write_pointer == read_pointer;
    assign fifo_head[w]  = fifo[read_pointer[2:0]];

    assign window_update[w] = claim_here[w] || size_write || init_first || step
                              || table_write || pack_deliver[w] || flush_pending || pop[w];

    // ASSERTIONS
    assert property (@(posedge clk) disable iff (!rst_n) !window_update[w] || awake[w])
      else $error("window %0d changes with its clock stopped", w);

    assert property (@(posedge clk) disable iff (!rst_n)
                     (fifo_count[w] <= reserved[w]) && (reserved[w] <= 4'(DEPTH)))
      else $error("read-ahead of window %0d overflows its reservation", w);

    assert property (@(posedge clk) disable iff (!rst_n) !pop[w] || (words_left[w] != 7'd0))
      else $error("window %0d sends more words than its size report", w);

  end

  // ===========================================================================
  // ASSERTIONS
  // ===========================================================================

  // More credits back than words sent wraps the count above RD_CREDITS too.
  assert property (@(posedge clk) disable iff (!rst_n) words_out <= 4'(RD_CREDITS))
    else $error("read credits out of range");

  assert property (@(posedge clk) disable iff (!rst_n) bank_rd_data_valid == arrive_valid)
    else $error("bank read data out of step with the reads");

  assert property (@(posedge clk) disable iff (!rst_n) !(arrive_valid && unpack_active))
    else $error("bin data arrived while the last bin was still unpacked");

  assert property (@(posedge clk) disable iff (!rst_n) (&bank_rd_grant) || (bank_rd_grant == '0))
    else $error("banks granted a read in part");

endmodule
