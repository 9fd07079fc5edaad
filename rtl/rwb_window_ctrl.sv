// Turns trigger accepts into windows: pending queue, claims, sizing, allocation, start and restart.
module rwb_window_ctrl
  import rwb_pkg::*;
#(
  localparam int TILES        = 4,
  localparam int PART_BITS    = 7,    // 0..64 words of one tile part
  localparam int EVENT_BITS   = 9,    // 0..256 data words
  localparam int HITS_BITS    = 10,   // 0..512 hits
  localparam int POINTER_BITS = 10
)
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic                            entry_valid,
  input  logic [COUNT_BITS-1:0]           entry_count,
  input  logic                            entry_accept,
  input  logic                            entry_bcr,
  input  logic                            entry_load,
  input  logic                            entry_dropped,

  input  logic [7:0]                      cfg_offset,
  input  logic [3:0]                      cfg_width,      // width - 1

  output logic [COUNT_BITS-1:0]           crossing,
  output logic                            window_busy,
  output logic                            count_trigger,
  output logic [3:0]                      count_lost,
  output logic                            count_bcr,

  output logic                            hold_valid,
  output logic [COUNT_BITS-1:0]           hold_crossing,
  output logic                            restart_request,
  input  logic                            restart_busy,
  input  logic [COUNT_BITS-1:0]           horizon,

  output logic [BIN_BITS-1:0]             claim_first,
  output logic [3:0]                      claim_width,
  output logic                            claim_valid,
  output logic                            release_bins,
  output logic [BIN_BITS-1:0]             release_first,
  output logic [3:0]                      release_width,

  output logic                            win_claim_valid,
  output logic [WIN_BITS-1:0]             win_claim_id,
  output logic [11:0]                     win_claim_first,
  output logic [3:0]                      win_claim_width,
  input  logic [TILES-1:0]                win_size_valid,
  input  logic [TILES-1:0][WIN_BITS-1:0]  win_size_id,
  input  logic [TILES-1:0][7:0]           win_size_hits,
  input  logic [TILES-1:0][2:0]           win_size_flags,  // stale, lost, overflow
  output logic                            win_start_valid,
  output logic [WIN_BITS-1:0]             win_start_id,

  input  logic [POINTER_BITS-1:0]         link_pointer,
  output logic                            start_valid,
  output logic [WIN_BITS-1:0]             start_id,
  output logic [POINTER_BITS-1:0]         start_base,
  output logic [TILES-1:0][PART_BITS-1:0] start_words,
  output logic [EVENT_BITS-1:0]           start_total,
  output logic [HITS_BITS-1:0]            start_hits,
  output logic [11:0]                     start_trigger,
  output logic [3:0]                      start_flags,    // overflow, lost trigger, bin lost, stale
  input  logic                            start_ready,
  input  logic                            release_valid,
  input  logic [WIN_BITS-1:0]             release_id
);

  localparam int DEPTH       = WINDOWS + 2;
  localparam int DEPTH_BITS  = $clog2(DEPTH + 1);
  localparam int INDEX_BITS  = $clog2(DEPTH);
  localparam int ORDER_BITS  = $clog2(WINDOWS);
  localparam int CONTEXTS    = 1 << WIN_BITS;   // contexts a WIN_BITS id can name
  localparam int ORDERS      = 1 << ORDER_BITS;
  localparam int EVENT_ROOM  = 512;

  function automatic logic [INDEX_BITS-1:0] next_index(input logic [INDEX_BITS-1:0] index);
    return (index == INDEX_BITS'(DEPTH - 1)) ? '0 : index + INDEX_BITS'(1);
  endfunction

  function automatic logic [ORDER_BITS-1:0] next_order(input logic [ORDER_BITS-1:0] index);
    return (index == ORDER_BITS'(WINDOWS - 1)) ? '0 : index + ORDER_BITS'(1);
  endfunction

  // ===========================================================================
  // ENTRIES AND RESTART
  // ===========================================================================

  // The first entry after a core reset and every entry after a count load
  // restart the ring. An accept in that entry waits like any other.
  logic seen_entry_q;
  logic restart_cause;
  logic restarting;

  assign restart_cause   = entry_valid && (entry_load || !seen_entry_q);
  assign restart_request = restart_cause;
  assign restarting      = restart_cause || restart_busy;

  logic clk_entry;

  rwb_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (entry_valid),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gated_clk   (clk_entry)
  );

  always_ff @(posedge clk_entry or negedge rst_n) begin
    if (!rst_n) begin
      seen_entry_q <= 1'b0;
      crossing     <= '0;
    end else if (entry_valid) begin
      seen_entry_q <= 1'b1;
      crossing     <= entry_count;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_trigger <= 1'b0;
      count_bcr     <= 1'b0;
    end else begin
      count_trigger <= entry_valid && entry_accept;
      count_bcr     <= entry_valid && entry_bcr;
    end
  end

  // ===========================================================================
  // PENDING QUEUE AND WINDOW CALCULATOR
  // ===========================================================================

  logic [DEPTH-1:0][COUNT_BITS-1:0] queue_crossing_q;
  logic [DEPTH-1:0]                 queue_stale_q;
  logic [INDEX_BITS-1:0]            queue_head_q;
  logic [INDEX_BITS-1:0]            queue_tail_q;
  logic [DEPTH_BITS-1:0]            queue_count_q;

  logic                             candidate_valid_q;
  logic                             candidate_stale_q;
  logic [COUNT_BITS-1:0]            candidate_crossing_q;
  logic [COUNT_BITS-1:0]            candidate_first_q;

  logic                             claim_valid_q;
  logic                             queue_pop;
  logic                             queue_push;
  logic                             accept_lost;
  logic [DEPTH_BITS:0]              dropped;
  logic [COUNT_BITS-1:0]            pop_first;
  logic [COUNT_BITS-1:0]            head_crossing;
  logic                             head_stale;

  // HEAD ENTRY
  // A head past the last entry never occurs after reset. It reads entry 0 rather than the x of an index out of
  // range, so that the netlist can be proved against the RTL without treating that x as a don't-care.
  always_comb begin
    head_crossing = queue_crossing_q[0];
    head_stale    = queue_stale_q[0];
    for (int entry = 1; entry < DEPTH; entry++) begin
      if (queue_head_q == INDEX_BITS'(entry)) begin
        head_crossing = queue_crossing_q[entry];
        head_stale    = queue_stale_q[entry];
      end
    end
  end

  // A restart drops every waiting trigger but one being claimed in the same
  // cycle. The queue pops into the calculator as the calculator empties, so
  // a full queue still takes an accept in the cycle of a claim.
  assign queue_pop   = !restart_cause && (queue_count_q != '0) && (!candidate_valid_q || claim_valid_q);
  assign accept_lost = entry_valid && entry_accept && !restart_cause
                    && (queue_count_q == DEPTH_BITS'(DEPTH)) && !queue_pop;
  assign queue_push  = entry_valid && entry_accept && !accept_lost;
  assign dropped     = restart_cause
                     ? (DEPTH_BITS+1)'(queue_count_q) + (DEPTH_BITS+1)'(candidate_valid_q && !claim_valid_q)
                     : '0;
  assign pop_first   = head_crossing - COUNT_BITS'(cfg_offset);

  // The pointers, the count and the stale count move only on a restart, a
  // push or a pop.
  logic queue_enable;
  logic clk_queue;
  logic clk_store;
  logic clk_candidate;

  assign queue_enable = restart_cause || queue_push || queue_pop;

  rwb_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_enable),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gated_clk   (clk_queue)
  );

  rwb_clock_gate u_store_gate (
    .clk         (clk),
    .enable      (queue_push),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gated_clk   (clk_store)
  );

  rwb_clock_gate u_candidate_gate (
    .clk         (clk),
    .enable      (queue_pop),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gated_clk   (clk_candidate)
  );

  always_ff @(posedge clk_queue or negedge rst_n) begin
    if (!rst_n) begin
      queue_head_q  <= '0;
      queue_tail_q  <= '0;
      queue_count_q <= '0;
    end else if (restart_cause) begin
      queue_head_q  <= '0;
      queue_tail_q  <= INDEX_BITS'(queue_push);
      queue_count_q <= DEPTH_BITS'(queue_push);
    end else begin
      if (queue_pop) begin
        queue_head_q <= next_index(queue_head_q);
      end
      if (queue_push) begin
        queue_tail_q <= next_index(queue_tail_q);
      end
      if (queue_push && !queue_pop) begin
        queue_count_q <= queue_count_q + DEPTH_BITS'(1);
      end else if (queue_pop && !queue_push) begin
        queue_count_q <= queue_count_q - DEPTH_BITS'(1);
      end
    end
  end

  always_ff @(posedge clk_store) begin
    if (queue_push) begin
      queue_crossing_q[restart_cause ? '0 : queue_tail_q] <= entry_count;
      queue_stale_q[restart_cause ? '0 : queue_tail_q]    <= restarting;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid_q <= 1'b0;
    end else if (restart_cause) begin
      candidate_valid_q <= 1'b0;
    end else if (queue_pop) begin
      candidate_valid_q <= 1'b1;
    end else if (claim_valid_q) begin
      candidate_valid_q <= 1'b0;
    end
  end

  // Reset, so that the claim's bin and crossing are known before the first trigger.
  always_ff @(posedge clk_candidate or negedge rst_n) begin
    if (!rst_n) begin
      candidate_stale_q    <= 1'b0;
      candidate_crossing_q <= '0;
      candidate_first_q    <= '0;
    end else if (queue_pop) begin
      candidate_stale_q    <= head_stale;
      candidate_crossing_q <= head_crossing;
      candidate_first_q    <= pop_first;
    end
  end

  // HOLD
  // The oldest trigger not yet claimed holds the reclaimer's pass. Triggers
  // taken during a restart are left out. They stand at the front, and their
  // windows end before the restart's end less ACCEPT, so the restart has
  // already cleared or dropped every hit they could read. Counting them keeps
  // the hold one multiplexer deep.
  logic [DEPTH_BITS-1:0] stale_count_q;
  logic [DEPTH_BITS:0]   live_sum;
  logic [INDEX_BITS-1:0] live_index;

  always_ff @(posedge clk_queue or negedge rst_n) begin
    if (!rst_n) begin
      stale_count_q <= '0;
    end else if (restart_cause) begin
      stale_count_q <= DEPTH_BITS'(queue_push);
    end else if (queue_push && restarting && !(queue_pop && head_stale)) begin
      stale_count_q <= stale_count_q + DEPTH_BITS'(1);
    end else if (queue_pop && head_stale && !(queue_push && restarting)) begin
      stale_count_q <= stale_count_q - DEPTH_BITS'(1);
    end
  end

  assign live_sum   = (DEPTH_BITS+1)'(queue_head_q) + (DEPTH_BITS+1)'(stale_count_q);
  assign live_index = (live_sum >= (DEPTH_BITS+1)'(DEPTH)) ? INDEX_BITS'(live_sum - (DEPTH_BITS+1)'(DEPTH))
                                                          : INDEX_BITS'(live_sum);

  always_comb begin
    if (candidate_valid_q && !candidate_stale_q) begin
      hold_valid    = 1'b1;
      hold_crossing = candidate_crossing_q;
    end else begin
      hold_valid    = queue_count_q > stale_count_q;
      hold_crossing = queue_crossing_q[0];
      for (int entry = 1; entry < DEPTH; entry++) begin
        if (live_index == INDEX_BITS'(entry)) begin
          hold_crossing = queue_crossing_q[entry];
        end
      end
    end
  end

  // LOST TRIGGERS
  // A loss flags the next window claimed after it. A loss in the cycle of a
  // claim goes to the window after that one.
  logic lost_flag_q;
  logic loss;

  assign loss = accept_lost || (dropped != '0) || (entry_valid && entry_dropped);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_flag_q <= 1'b0;
      count_lost  <= '0;
    end else begin
      lost_flag_q <= (lost_flag_q && !claim_valid_q) || loss;
      count_lost  <= 4'(dropped) + 4'(accept_lost);
    end
  end

  // ===========================================================================
  // CLAIM
  // ===========================================================================

  // The tracker decodes the candidate's range while it waits, so the claim
  // comes from a register one cycle after the candidate shows. The claim goes
  // to the tiles one register later than to the tracker, which makes it pass
  // as many registers as a free from the reclaimer and keeps their order.
  logic [WINDOWS-1:0]  busy_q;
  logic [CONTEXTS-1:0] busy_view;
  logic [WIN_BITS-1:0] claim_id_q;
  logic                claim_go;
  logic [WIN_BITS-1:0] free_context;
  logic                clk_claim;      // claim_valid_q, for the tiles' claim and the claim order

  always_comb begin
    free_context = '0;
    for (int w = WINDOWS - 1; w >= 0; w--) begin
      if (!busy_q[w]) begin
        free_context = WIN_BITS'(w);
      end
    end
  end

  assign busy_view = CONTEXTS'(busy_q);
  assign claim_go  = candidate_valid_q && !claim_valid_q && !(&busy_q) && !restarting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claim_valid_q <= 1'b0;
      claim_id_q    <= '0;
      busy_q        <= '0;
    end else begin
      claim_valid_q <= claim_go;
      if (claim_go) begin
        claim_id_q <= free_context;
      end
      for (int w = 0; w < WINDOWS; w++) begin
        if (claim_go && (free_context == WIN_BITS'(w))) begin
          busy_q[w] <= 1'b1;
        end
        if (release_valid && (release_id == WIN_BITS'(w))) begin
          busy_q[w] <= 1'b0;
        end
      end
    end
  end

  assign claim_valid = claim_valid_q;
  assign claim_first = candidate_first_q[BIN_BITS-1:0];
  assign claim_width = cfg_width;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_claim_valid <= 1'b0;
    end else begin
      win_claim_valid <= claim_valid_q;
    end
  end

  rwb_clock_gate u_claim_gate (
    .clk         (clk),
    .enable      (claim_valid_q),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gated_clk   (clk_claim)
  );

  always_ff @(posedge clk_claim) begin
    if (claim_valid_q) begin
      win_claim_id    <= claim_id_q;
      win_claim_first <= candidate_first_q[11:0];
      win_claim_width <= cfg_width;
    end
  end

  // ===========================================================================
  // SIZE REPORTS
  // ===========================================================================

  // Reports are staged one cycle so that the context gate can open for them.
  logic [TILES-1:0]                report_valid_q;
  logic [TILES-1:0][WIN_BITS-1:0]  report_id_q;
  logic [TILES-1:0][7:0]           report_hits_q;
  logic [TILES-1:0][2:0]           report_flags_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_valid_q <= '0;
    end else begin
      report_valid_q <= win_size_valid;
    end
  end

  logic clk_report;

  rwb_clock_gate u_report_gate (
    .clk         (clk),
    .enable      (win_size_valid != '0),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gated_clk   (clk_report)
  );

  for (genvar tile = 0; tile < TILES; tile++) begin : g_report
    always_ff @(posedge clk_report) begin
      if (win_size_valid[tile]) begin
        report_id_q[tile]    <= win_size_id[tile];
        report_hits_q[tile]  <= win_size_hits[tile];
        report_flags_q[tile] <= win_size_flags[tile];
      end
    end
  end

  // ===========================================================================
  // CLAIM ORDER
  // ===========================================================================

  // Contexts in claim order. Allocation and start both take them from here,
  // so events keep the order of their triggers.
  logic [WINDOWS-1:0][WIN_BITS-1:0] order_q;
  logic [ORDERS-1:0][WIN_BITS-1:0]  order_view;
  logic [ORDER_BITS-1:0]            order_start_q;
  logic [ORDER_BITS-1:0]            order_allocate_q;
  logic [ORDER_BITS-1:0]            order_tail_q;
  logic [ORDER_BITS:0]              unallocated_q;
  logic [ORDER_BITS:0]              unstarted_q;
  logic                             allocate_go;
  logic                             start_go;
  logic                             clk_order;

  // The allocation pointer shares this gate, as it moves with allocate_go.
  rwb_clock_gate u_order_gate (
    .clk         (clk),
    .enable      (claim_valid_q || allocate_go || start_go),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gated_clk   (clk_order)
  );

  always_ff @(posedge clk_order or negedge rst_n) begin
    if (!rst_n) begin
      order_start_q    <= '0;
      order_allocate_q <= '0;
      order_tail_q     <= '0;
      unallocated_q    <= '0;
      unstarted_q      <= '0;
    end else begin
      if (claim_valid_q) begin
        order_tail_q <= next_order(order_tail_q);
      end
      if (allocate_go) begin
        order_allocate_q <= next_order(order_allocate_q);
      end
      if (start_go) begin
        order_start_q <= next_order(order_start_q);
      end
      if (claim_valid_q && !allocate_go) begin
        unallocated_q <= unallocated_q + (ORDER_BITS+1)'(1);
      end else if (allocate_go && !claim_valid_q) begin
        unallocated_q <= unallocated_q - (ORDER_BITS+1)'(1);
      end
      if (claim_valid_q && !start_go) begin
        unstarted_q <= unstarted_q + (ORDER_BITS+1)'(1);
      end else if (start_go && !claim_valid_q) begin
        unstarted_q <= unstarted_q - (ORDER_BITS+1)'(1);
      end
    end
  end

  always_ff @(posedge clk_claim) begin
    if (claim_valid_q) begin
      order_q[order_tail_q] <= claim_id_q;
    end
  end

  assign order_view = (ORDERS*WIN_BITS)'(order_q);

  // ===========================================================================
  // WINDOW CONTEXTS
  // ===========================================================================

  logic [CONTEXTS-1:0][COUNT_BITS-1:0]            context_first;
  logic [CONTEXTS-1:0][COUNT_BITS-1:0]            context_last;
  logic [CONTEXTS-1:0][11:0]                      context_trigger;
  logic [CONTEXTS-1:0]                            context_lost;
  logic [CONTEXTS-1:0][TILES-1:0][7:0]            context_hits;
  logic [CONTEXTS-1:0][TILES-1:0]                 context_reported;
  logic [CONTEXTS-1:0][2:0]                       context_flags;
  logic [CONTEXTS-1:0][POINTER_BITS-1:0]          context_base;
  logic [CONTEXTS-1:0][TILES-1:0][PART_BITS-1:0]  context_words;
  logic [CONTEXTS-1:0][EVENT_BITS-1:0]            context_total;
  logic [CONTEXTS-1:0][HITS_BITS-1:0]             context_hit_sum;
  logic [WINDOWS-1:0][TILES-1:0]                  report_match;
  logic [WINDOWS-1:0][2:0]                        report_flags;

  logic                                           place_valid_q;
  logic [WIN_BITS-1:0]                            place_id_q;
  logic [POINTER_BITS-1:0]                        place_base_q;
  logic [TILES-1:0][PART_BITS-1:0]                place_words_q;
  logic [EVENT_BITS-1:0]                          place_total_q;
  logic [HITS_BITS-1:0]                           place_hit_sum_q;

  logic [WINDOWS-1:0]                             gate_enable_q;
  logic [WINDOWS-1:0]                             gate_enable_next;
  logic [WIN_BITS-1:0]                            allocate_id;

  always_comb begin
    for (int w = 0; w < WINDOWS; w++) begin
      report_flags[w] = '0;
      for (int tile = 0; tile < TILES; tile++) begin
        report_match[w][tile] = report_valid_q[tile] && report_id_q[tile] == WIN_BITS'(w);
        if (report_match[w][tile]) begin
          report_flags[w] = report_flags[w] | report_flags_q[tile];
        end
      end
    end
  end

  // Each context has a separate clock gate. Its enable register is set in the
  // cycle before every write to the context, which is why the reports and
  // the allocation are staged one cycle.
  always_comb begin
    for (int w = 0; w < WINDOWS; w++) begin
      gate_enable_next[w] = (claim_go && free_context == WIN_BITS'(w))
                         || (allocate_go && allocate_id == WIN_BITS'(w));
      for (int tile = 0; tile < TILES; tile++) begin
        if (win_size_valid[tile] && win_size_id[tile] == WIN_BITS'(w)) begin
          gate_enable_next[w] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable_q <= '0;
    end else begin
      gate_enable_q <= gate_enable_next;
    end
  end

  for (genvar w = 0; w < WINDOWS; w++) begin : g_context
    logic                            clk_context;
    logic                            claim_write;
    logic                            place_write;
    logic [COUNT_BITS-1:0]           first_q;
    logic [COUNT_BITS-1:0]           last_q;
    logic [11:0]                     trigger_q;
    logic                            lost_q;
    logic [TILES-1:0][7:0]           hits_q;
    logic [TILES-1:0]                reported_q;
    logic [2:0]                      flags_q;
    logic [POINTER_BITS-1:0]         base_q;
    logic [TILES-1:0][PART_BITS-1:0] words_q;
    logic [EVENT_BITS-1:0]           total_q;
    logic [HITS_BITS-1:0]            hit_sum_q;

    rwb_clock_gate u_gate (
      .clk         (clk),
      .enable      (gate_enable_q[w]),
      .test_enable (scan_en),
      .reset_n     (rst_n),
      .gated_clk   (clk_context)
    );

    assign claim_write = claim_valid_q && claim_id_q == WIN_BITS'(w);
    assign place_write = place_valid_q && place_id_q == WIN_BITS'(w);

    always_ff @(posedge clk_context or negedge rst_n) begin
      if (!rst_n) begin
        first_q    <= '0;
        last_q     <= '0;
        trigger_q  <= '0;
        lost_q     <= 1'b0;
        hits_q     <= '0;
        reported_q <= '0;
        flags_q    <= '0;
        base_q     <= '0;
        words_q    <= '0;
        total_q    <= '0;
        hit_sum_q  <= '0;
      end else begin
        if (claim_write) begin
          first_q    <= candidate_first_q;
          last_q     <= candidate_first_q + COUNT_BITS'(cfg_width);
          trigger_q  <= candidate_crossing_q[11:0];
          lost_q     <= lost_flag_q;
          reported_q <= '0;
          flags_q    <= '0;
        end
        for (int tile = 0; tile < TILES; tile++) begin
          if (report_match[w][tile]) begin
            hits_q[tile]     <= report_hits_q[tile];
            reported_q[tile] <= 1'b1;
          end
        end
        if (report_match[w] != '0) begin
          flags_q <= flags_q | report_flags[w];
        end
        if (place_write) begin
          base_q    <= place_base_q;
          words_q   <= place_words_q;
          total_q   <= place_total_q;
          hit_sum_q <= place_hit_sum_q;
        end
      end
    end

    assign context_first[w]    = first_q;
    assign context_last[w]     = last_q;
    assign context_trigger[w]  = trigger_q;
    assign context_lost[w]     = lost_q;
    assign context_hits[w]     = hits_q;
    assign context_reported[w] = reported_q;
    assign context_flags[w]    = flags_q;
    assign context_base[w]     = base_q;
    assign context_words[w]    = words_q;
    assign context_total[w]    = total_q;
    assign context_hit_sum[w]  = hit_sum_q;

    /* verilator lint_off SYNCASYNCNET */
    assert property (@(posedge clk) disable iff (!rst_n)
                     !((claim_write || place_write || report_match[w] != '0) && !gate_enable_q[w]))
      else $error("context %0d written with its clock gate closed", w);
    /* verilator lint_on SYNCASYNCNET */
  end

  // Ids beyond WINDOWS read as empty contexts, so no read of a context goes
  // past the end of its array.
  for (genvar w = WINDOWS; w < CONTEXTS; w++) begin : g_spare
    assign context_first[w]    = '0;
    assign context_last[w]     = '0;
    assign context_trigger[w]  = '0;
    assign context_lost[w]     = 1'b0;
    assign context_hits[w]     = '0;
    assign context_reported[w] = '0;
    assign context_flags[w]    = '0;
    assign context_base[w]     = '0;
    assign context_words[w]    = '0;
    assign context_total[w]    = '0;
    assign context_hit_sum[w]  = '0;
  end

  // ===========================================================================
  // ALLOCATION
  // ===========================================================================

  // The parts of the oldest unallocated window are registered first, then
  // their sums, and the room is checked against those in the next cycle.
  logic                            parts_valid_q;
  logic [TILES-1:0][PART_BITS-1:0] parts_words_q;
  logic [TILES-1:0][7:0]           parts_hits_q;
  logic                            sized_q;
  logic [TILES-1:0][PART_BITS-1:0] sized_words_q;
  logic [EVENT_BITS-1:0]           sized_total_q;
  logic [HITS_BITS-1:0]            sized_hit_sum_q;
  logic [POINTER_BITS-1:0]         allocate_pointer_q;
  logic [POINTER_BITS:0]           room_q;
  logic [TILES-1:0][PART_BITS-1:0] part_words;
  logic                            parts_load_q;
  logic                            sized_load_q;
  logic                            clk_parts;
  logic                            clk_sized;
  logic                            clk_place;

  assign allocate_id = order_view[order_allocate_q];

  always_comb begin
    for (int tile = 0; tile < TILES; tile++) begin
      part_words[tile] = PART_BITS'((9'(context_hits[allocate_id][tile]) + 9'd1) >> 1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parts_valid_q <= 1'b0;
      sized_q       <= 1'b0;
    end else begin
      parts_valid_q <= (unallocated_q != '0) && (&context_reported[allocate_id]) && !allocate_go;
      sized_q       <= parts_valid_q && !allocate_go;
    end
  end

  // PIPELINE GATES
  // The parts stage reads the contexts and the claim order, which change only
  // at an edge where a context gate, a claim or an allocation was enabled. It
  // loads in the cycle after such an edge, and the sums one cycle later, so
  // every stage holds the same values as one loaded every cycle. Both flags
  // reset high so that the stages load through and after a reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parts_load_q <= 1'b1;
      sized_load_q <= 1'b1;
    end else begin
      parts_load_q <= (gate_enable_q != '0) || claim_valid_q || allocate_go;
      sized_load_q <= parts_load_q;
    end
  end

  rwb_clock_gate u_parts_gate (
    .clk         (clk),
    .enable      (parts_load_q),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gated_clk   (clk_parts)
  );

  rwb_clock_gate u_sized_gate (
    .clk         (clk),
    .enable      (sized_load_q),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gated_clk   (clk_sized)
  );

  always_ff @(posedge clk_parts) begin
    parts_words_q <= part_words;
    parts_hits_q  <= context_hits[allocate_id];
  end

  always_ff @(posedge clk_sized) begin
    sized_words_q   <= parts_words_q;
    sized_total_q   <= EVENT_BITS'(parts_words_q[0]) + EVENT_BITS'(parts_words_q[1])
                     + EVENT_BITS'(parts_words_q[2]) + EVENT_BITS'(parts_words_q[3]);
    sized_hit_sum_q <= HITS_BITS'(parts_hits_q[0]) + HITS_BITS'(parts_hits_q[1])
                     + HITS_BITS'(parts_hits_q[2]) + HITS_BITS'(parts_hits_q[3]);
  end

  // The room is registered too. It is stale in the cycle after an
  // allocation, when sized_q is low anyway, and the link pointer only grows.
  assign allocate_go = sized_q && ((POINTER_BITS+1)'(sized_total_q) < room_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      place_valid_q <= 1'b0;
      room_q        <= '0;
    end else begin
      room_q        <= (POINTER_BITS+1)'(EVENT_ROOM) - (POINTER_BITS+1)'(POINTER_BITS'(allocate_pointer_q - link_pointer));
      place_valid_q <= allocate_go;
    end
  end

  always_ff @(posedge clk_order or negedge rst_n) begin
    if (!rst_n) begin
      allocate_pointer_q <= '0;
    end else if (allocate_go) begin
      allocate_pointer_q <= allocate_pointer_q + POINTER_BITS'(sized_total_q) + POINTER_BITS'(1);
    end
  end

  rwb_clock_gate u_place_gate (
    .clk         (clk),
    .enable      (allocate_go),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gated_clk   (clk_place)
  );

  always_ff @(posedge clk_place) begin
    if (allocate_go) begin
      place_id_q      <= allocate_id;
      place_base_q    <= allocate_pointer_q;
      place_words_q   <= sized_words_q;
      place_total_q   <= sized_total_q;
      place_hit_sum_q <= sized_hit_sum_q;
    end
  end

  // ===========================================================================
  // START
  // ===========================================================================

  // Windows start in claim order once their last bin is past the latency, or
  // at once during a restart. One start per two cycles keeps the merge's
  // ready from counting a start still in flight.
  // Each context's last crossing is compared with the horizon every cycle,
  // one cycle ahead of its use.
  logic [WIN_BITS-1:0]   start_context;
  logic [WINDOWS-1:0]    placed_q;
  logic [WINDOWS-1:0]    past_q;
  logic [CONTEXTS-1:0]   placed_view;
  logic [CONTEXTS-1:0]   past_view;
  logic                  clk_start;

  assign placed_view = CONTEXTS'(placed_q);
  assign past_view   = CONTEXTS'(past_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      past_q <= '0;
    end else begin
      for (int w = 0; w < WINDOWS; w++) begin
        logic [COUNT_BITS-1:0] margin;
        margin    = horizon - context_last[w];
        past_q[w] <= restart_busy || !margin[COUNT_BITS-1];
      end
    end
  end

  assign start_context = order_view[order_start_q];
  assign start_go      = (unstarted_q != '0) && placed_view[start_context] && past_view[start_context]
                       && start_ready && !start_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      placed_q <= '0;
    end else begin
      for (int w = 0; w < WINDOWS; w++) begin
        if (place_valid_q && (place_id_q == WIN_BITS'(w))) begin
          placed_q[w] <= 1'b1;
        end
        if (start_go && (start_context == WIN_BITS'(w))) begin
          placed_q[w] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_valid <= 1'b0;
    end else begin
      start_valid <= start_go;
    end
  end

  rwb_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (start_go),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gated_clk   (clk_start)
  );

  always_ff @(posedge clk_start) begin
    if (start_go) begin
      start_id      <= start_context;
      start_base    <= context_base[start_context];
      start_words   <= context_words[start_context];
      start_total   <= context_total[start_context];
      start_hits    <= context_hit_sum[start_context];
      start_trigger <= context_trigger[start_context];
      start_flags   <= {context_flags[start_context][0], context_lost[start_context],
                        context_flags[start_context][1], context_flags[start_context][2]};
    end
  end

  assign win_start_valid = start_valid;
  assign win_start_id    = start_id;

  // ===========================================================================
  // RELEASE AND STATUS
  // ===========================================================================

  assign release_bins  = release_valid;
  assign release_first = context_first[release_id][BIN_BITS-1:0];
  assign release_width = cfg_width;

  assign window_busy = (queue_count_q != '0) || candidate_valid_q || (busy_q != '0);

  // CHECKS
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) !(release_valid && !busy_view[release_id]))
    else $error("release of context %0d, which holds no window", release_id);

  assert property (@(posedge clk) disable iff (!rst_n) !(claim_valid_q && restart_busy))
    else $error("claim during a restart");

  assert property (@(posedge clk) disable iff (!rst_n) !(stale_count_q > queue_count_q))
    else $error("more triggers marked stale than wait in the queue");

  assert property (@(posedge clk) disable iff (!rst_n)
                   POINTER_BITS'(allocate_pointer_q - link_pointer) <= POINTER_BITS'(EVENT_ROOM))
    else $error("allocation more than the event buffer ahead of the link pointer");
  /* verilator lint_on SYNCASYNCNET */

endmodule
