// Merges the tiles' words and the headers into the event buffer and commits events in claim order.
module rwb_merge
  import rwb_pkg::*;
#(
  localparam int TILES        = 4,
  localparam int PART_BITS    = 7,    // 0..64 words of one tile part
  localparam int EVENT_BITS   = 9,    // 0..256 data words
  localparam int HITS_BITS    = 10,   // 0..512 hits
  localparam int ADDRESS_BITS = 9,
  localparam int POINTER_BITS = ADDRESS_BITS + 1
)
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          start_valid,
  input  logic [WIN_BITS-1:0]           start_id,
  input  logic [POINTER_BITS-1:0]       start_base,
  input  logic [TILES-1:0][PART_BITS-1:0] start_words,
  input  logic [EVENT_BITS-1:0]         start_total,
  input  logic [HITS_BITS-1:0]          start_hits,
  input  logic [11:0]                   start_trigger,
  input  logic [3:0]                    start_flags,    // overflow, lost trigger, bin lost, stale
  output logic                          start_ready,

  input  logic [TILES-1:0]              rd_valid,
  input  logic [TILES-1:0][WIN_BITS-1:0] rd_id,
  input  logic [TILES-1:0][63:0]        rd_data,
  output logic [TILES-1:0]              rd_credit,

  output logic                          write_valid,
  output logic [ADDRESS_BITS-1:0]       write_address,
  output logic [63:0]                   write_data,
  output logic [POINTER_BITS-1:0]       commit_point,
  output logic                          commit_event,

  output logic                          release_valid,
  output logic [WIN_BITS-1:0]           release_id
);

  localparam int BUFFER_BITS  = $clog2(RD_CREDITS);
  localparam int QUEUE_DEPTH  = 8;
  localparam int QUEUE_BITS   = 3;
  localparam int BUILD_BITS   = 13;
  localparam int CONTEXTS     = 1 << WIN_BITS;   // contexts a WIN_BITS id can name

  // WORD ADDRESSES
  // A word gets its address as it arrives, from its window's next address in
  // its tile part. The arbitration then never waits on that sum.
  logic [WINDOWS-1:0][TILES-1:0][ADDRESS_BITS-1:0] next_address_q;
  logic [WINDOWS-1:0][TILES-1:0][PART_BITS-1:0]    arrivals_left_q;
  logic [CONTEXTS-1:0][TILES-1:0][ADDRESS_BITS-1:0] next_address_view;
  logic [TILES-1:0][ADDRESS_BITS-1:0]              arrival_address;
  logic [TILES-1:0][ADDRESS_BITS-1:0]              start_address;
  logic                                            place_valid_q;
  logic [WIN_BITS-1:0]                             place_id_q;
  logic [ADDRESS_BITS-1:0]                         place_base_q;
  logic [TILES-2:0][PART_BITS-1:0]                 place_words_q;

  // Ids beyond WINDOWS read as 0 here and in the other views, so no read
  // goes past the end of an array.
  assign next_address_view = (CONTEXTS*TILES*ADDRESS_BITS)'(next_address_q);

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      arrival_address[t] = next_address_view[rd_id[t]][t];
    end
  end

  // The part addresses are summed one cycle after the start, from registers.
  // The first word of the window cannot reach the merge that early.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      place_valid_q <= 1'b0;
    end else begin
      place_valid_q <= start_valid;
    end
  end

  // Where a gate's enable is the whole load condition of its registers, they
  // carry no enable of their own and load on every edge of the gated clock.
  logic start_clk;

  rwb_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (start_valid),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk) begin
    place_id_q    <= start_id;
    place_base_q  <= start_base[ADDRESS_BITS-1:0] + ADDRESS_BITS'(1);
    place_words_q <= start_words[TILES-2:0];
  end

  always_comb begin
    start_address[0] = place_base_q;
    start_address[1] = place_base_q + ADDRESS_BITS'(place_words_q[0]);
    start_address[2] = place_base_q + ADDRESS_BITS'(place_words_q[0]) + ADDRESS_BITS'(place_words_q[1]);
    start_address[3] = place_base_q + ADDRESS_BITS'(place_words_q[0]) + ADDRESS_BITS'(place_words_q[1])
                     + ADDRESS_BITS'(place_words_q[2]);
  end

  for (genvar w = 0; w < WINDOWS; w++) begin : g_address
    logic             address_clk;
    logic             place_match;
    logic [TILES-1:0] arrival_match;

    assign place_match = place_valid_q && place_id_q == WIN_BITS'(w);

    for (genvar t = 0; t < TILES; t++) begin : g_match
      assign arrival_match[t] = rd_valid[t] && rd_id[t] == WIN_BITS'(w);
    end

    rwb_clock_gate u_gate (
      .clk         (clk),
      .enable      (place_match || arrival_match != '0),
      .test_enable (scan_en),
      .reset_n     (rst_n),
      .gated_clk   (address_clk)
    );

    for (genvar t = 0; t < TILES; t++) begin : g_part
      logic [ADDRESS_BITS-1:0] address_q;

      always_ff @(posedge address_clk) begin
        if (place_match) begin
          address_q <= start_address[t];
        end else if (arrival_match[t]) begin
          address_q <= address_q + ADDRESS_BITS'(1);
        end
      end

      assign next_address_q[w][t] = address_q;

      // Kept for the region check only, so synthesis removes it and it needs no gate.
      always_ff @(posedge clk) begin
        if (start_valid && start_id == WIN_BITS'(w)) begin
          arrivals_left_q[w][t] <= start_words[t];
        end else if (rd_valid[t] && rd_id[t] == WIN_BITS'(w)) begin
          arrivals_left_q[w][t] <= arrivals_left_q[w][t] - PART_BITS'(1);
        end
      end
    end
  end

  // INPUT BUFFERS
  // Each tile's words wait in a small ring behind a head register, so the
  // arbitration starts from flops. The head counts against the credits.
  logic [TILES-1:0]                                  head_valid_q;
  logic [TILES-1:0][WIN_BITS-1:0]                    head_id_q;
  logic [TILES-1:0][QUEUE_BITS-1:0]                  head_slot_q;
  logic [TILES-1:0][ADDRESS_BITS-1:0]                head_address_q;
  logic [TILES-1:0][63:0]                            head_data_q;
  logic [TILES-1:0]                                  pop;
  logic [WINDOWS-1:0][QUEUE_BITS-1:0]                window_slot_q;
  logic [CONTEXTS-1:0][QUEUE_BITS-1:0]               window_slot_view;

  assign window_slot_view = (CONTEXTS*QUEUE_BITS)'(window_slot_q);

  for (genvar t = 0; t < TILES; t++) begin : g_buffer
    logic [RD_CREDITS-1:0][WIN_BITS-1:0]     store_id_q;
    logic [RD_CREDITS-1:0][ADDRESS_BITS-1:0] store_address_q;
    logic [RD_CREDITS-1:0][63:0]             store_data_q;
    logic [WIN_BITS-1:0]                     id_q;        // head register
    logic [QUEUE_BITS-1:0]                   slot_q;
    logic [ADDRESS_BITS-1:0]                 address_q;
    logic [63:0]                             data_q;
    logic                                    head_clk;
    logic [BUFFER_BITS-1:0]                  write_pointer_q;
    logic [BUFFER_BITS-1:0]                  read_pointer_q;
    logic [BUFFER_BITS:0]                    stored_q;
    logic                                    head_q;
    logic                                    head_load;
    logic                                    from_store;
    logic                                    bypass;
    logic                                    store_write;
    logic [WIN_BITS-1:0]                     load_id;

    assign head_load   = !head_q || pop[t];
    assign from_store  = head_load && (stored_q != '0);
    assign bypass      = head_load && (stored_q == '0) && rd_valid[t];
    assign store_write = rd_valid[t] && !bypass;
    assign load_id     = from_store ? store_id_q[read_pointer_q] : rd_id[t];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer_q <= '0;
        read_pointer_q  <= '0;
        stored_q        <= '0;
        head_q          <= 1'b0;
      end else begin
        if (store_write) begin
          write_pointer_q <= write_pointer_q + BUFFER_BITS'(1);
        end
        if (from_store) begin
          read_pointer_q <= read_pointer_q + BUFFER_BITS'(1);
        end
        if (store_write && !from_store) begin
          stored_q <= stored_q + (BUFFER_BITS+1)'(1);
        end else if (from_store && !store_write) begin
          stored_q <= stored_q - (BUFFER_BITS+1)'(1);
        end
        if (head_load) begin
          head_q <= from_store || bypass;
        end
      end
    end

    // STORE ENTRIES
    for (genvar e = 0; e < RD_CREDITS; e++) begin : g_entry
      logic                    entry_clk;
      logic [WIN_BITS-1:0]     entry_id_q;
      logic [ADDRESS_BITS-1:0] entry_address_q;
      logic [63:0]             entry_data_q;

      rwb_clock_gate u_gate (
        .clk         (clk),
        .enable      (store_write && write_pointer_q == BUFFER_BITS'(e)),
        .test_enable (scan_en),
        .reset_n     (rst_n),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_id_q      <= rd_id[t];
        entry_address_q <= arrival_address[t];
        entry_data_q    <= rd_data[t];
      end

      assign store_id_q[e]      = entry_id_q;
      assign store_address_q[e] = entry_address_q;
      assign store_data_q[e]    = entry_data_q;
    end

    // HEAD REGISTER
    rwb_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (from_store || bypass),
      .test_enable (scan_en),
      .reset_n     (rst_n),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
      if (from_store) begin
        id_q      <= store_id_q[read_pointer_q];
        address_q <= store_address_q[read_pointer_q];
        data_q    <= store_data_q[read_pointer_q];
      end else begin
        id_q      <= rd_id[t];
        address_q <= arrival_address[t];
        data_q    <= rd_data[t];
      end
      slot_q <= window_slot_view[load_id];
    end

    assign head_valid_q[t]   = head_q;
    assign head_id_q[t]      = id_q;
    assign head_slot_q[t]    = slot_q;
    assign head_address_q[t] = address_q;
    assign head_data_q[t]    = data_q;

    /* verilator lint_off SYNCASYNCNET */
    assert property (@(posedge clk) disable iff (!rst_n)
                     !(rd_valid[t] && stored_q + (BUFFER_BITS+1)'(head_q) == (BUFFER_BITS+1)'(RD_CREDITS)))
      else $error("tile %0d sent a word without a credit", t);

    assert property (@(posedge clk) disable iff (!rst_n)
                     !(rd_valid[t] && arrivals_left_q[rd_id[t]][t] == '0))
      else $error("tile %0d sent more words than it reported for window %0d", t, rd_id[t]);
    /* verilator lint_on SYNCASYNCNET */
  end

  // COMMIT QUEUE
  logic [QUEUE_DEPTH-1:0][POINTER_BITS-1:0] queue_end_q;
  logic [QUEUE_DEPTH-1:0]                   queue_done_q;
  logic [QUEUE_BITS:0]                      queue_head_q;
  logic [QUEUE_BITS:0]                      queue_tail_q;
  logic                                     commit;

  assign start_ready = (queue_tail_q - queue_head_q) < (QUEUE_BITS+1)'(QUEUE_DEPTH);
  assign commit      = (queue_head_q != queue_tail_q) && queue_done_q[queue_head_q[QUEUE_BITS-1:0]];

  // ARBITRATION
  // The oldest window wins, told by its place in the commit queue. Headers
  // go first, because a header is due only in the cycle after its window's
  // last data word and so never waits behind data.
  logic [TILES-1:0][QUEUE_BITS-1:0] head_age;
  logic [TILES-1:0]                 winner;
  logic [WINDOWS-1:0]               due_q;
  logic [WINDOWS-1:0]               written_q;
  logic                             header_go;
  logic [WIN_BITS-1:0]              header_id;
  logic                             data_go;

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      head_age[t] = head_slot_q[t] - queue_head_q[QUEUE_BITS-1:0];
    end
  end

  always_comb begin
    for (int i = 0; i < TILES; i++) begin
      winner[i] = head_valid_q[i];
      for (int j = 0; j < TILES; j++) begin
        if (j < i && head_valid_q[j] && head_age[j] <= head_age[i]) begin
          winner[i] = 1'b0;
        end
        if (j > i && head_valid_q[j] && head_age[j] < head_age[i]) begin
          winner[i] = 1'b0;
        end
      end
    end
  end

  // A window with data words is preferred over one without, so that its
  // header lands right after its last word and its build time stays exact.
  always_comb begin
    header_id = '0;
    for (int w = WINDOWS - 1; w >= 0; w--) begin
      if (due_q[w]) begin
        header_id = WIN_BITS'(w);
      end
    end
    for (int w = WINDOWS - 1; w >= 0; w--) begin
      if (due_q[w] && written_q[w]) begin
        header_id = WIN_BITS'(w);
      end
    end
  end

  assign header_go = |due_q;
  assign data_go   = !header_go && |head_valid_q;
  assign pop       = data_go ? winner : '0;

  // WINDOW STATE
  // A window is done when its last data word is written, which the count of
  // words still to write tells without looking at the tiles.
  logic [WINDOWS-1:0]                                active_q;
  logic [CONTEXTS-1:0]                               active_view;
  logic [CONTEXTS-1:0]                               written_view;
  logic [WINDOWS-1:0][EVENT_BITS-1:0]                unwritten_q;
  logic [WINDOWS-1:0][ADDRESS_BITS-1:0]              header_address_q;
  logic [WINDOWS-1:0][15:0]                          event_number_q;
  logic [WINDOWS-1:0][11:0]                          trigger_q;
  logic [WINDOWS-1:0][EVENT_BITS-1:0]                total_q;
  logic [WINDOWS-1:0][HITS_BITS-1:0]                 hits_q;
  logic [WINDOWS-1:0][3:0]                           flags_q;
  logic [WINDOWS-1:0][BUILD_BITS-1:0]                build_q;
  logic [15:0]                                       event_counter_q;

  logic [WIN_BITS-1:0]                               data_id;
  logic [ADDRESS_BITS-1:0]                           data_address;
  logic [63:0]                                       data_word;
  logic [CONTEXTS-1:0]                               last_word;
  logic                                              data_last;

  always_comb begin
    data_id      = '0;
    data_address = '0;
    data_word    = '0;
    for (int t = 0; t < TILES; t++) begin
      if (winner[t]) begin
        data_id      = head_id_q[t];
        data_address = head_address_q[t];
        data_word    = head_data_q[t];
      end
    end
  end

  always_comb begin
    last_word = '0;
    for (int w = 0; w < WINDOWS; w++) begin
      last_word[w] = unwritten_q[w] == EVENT_BITS'(1);
    end
  end

  assign data_last    = last_word[data_id];
  assign active_view  = CONTEXTS'(active_q);
  assign written_view = CONTEXTS'(written_q);

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      event_counter_q <= '0;
    end else begin
      event_counter_q <= event_counter_q + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q  <= '0;
      due_q     <= '0;
      written_q <= '0;
    end else begin
      for (int w = 0; w < WINDOWS; w++) begin
        if (start_valid && (start_id == WIN_BITS'(w))) begin
          active_q[w]  <= 1'b1;
          due_q[w]     <= (start_total == '0);
          written_q[w] <= 1'b0;
        end
        if (data_go && (data_id == WIN_BITS'(w))) begin
          written_q[w] <= 1'b1;
          if (data_last) begin
            due_q[w] <= 1'b1;
          end
        end
        if (header_go && (header_id == WIN_BITS'(w))) begin
          active_q[w] <= 1'b0;
          due_q[w]    <= 1'b0;
        end
      end
    end
  end

  // WINDOW RECORD
  for (genvar w = 0; w < WINDOWS; w++) begin : g_record
    logic                    record_clk;
    logic [QUEUE_BITS-1:0]   slot_q;
    logic [ADDRESS_BITS-1:0] address_q;
    logic [15:0]             number_q;
    logic [11:0]             trigger_word_q;
    logic [EVENT_BITS-1:0]   words_q;
    logic [HITS_BITS-1:0]    hit_count_q;
    logic [3:0]              flag_bits_q;

    rwb_clock_gate u_gate (
      .clk         (clk),
      .enable      (start_valid && start_id == WIN_BITS'(w)),
      .test_enable (scan_en),
      .reset_n     (rst_n),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
      slot_q         <= queue_tail_q[QUEUE_BITS-1:0];
      address_q      <= start_base[ADDRESS_BITS-1:0];
      number_q       <= event_counter_q;
      trigger_word_q <= start_trigger;
      words_q        <= start_total;
      hit_count_q    <= start_hits;
      flag_bits_q    <= start_flags;
    end

    assign window_slot_q[w]    = slot_q;
    assign header_address_q[w] = address_q;
    assign event_number_q[w]   = number_q;
    assign trigger_q[w]        = trigger_word_q;
    assign total_q[w]          = words_q;
    assign hits_q[w]           = hit_count_q;
    assign flags_q[w]          = flag_bits_q;
  end

  // WORD COUNT AND BUILD TIME
  // The gate opens while the window is active or any head holds a word, which
  // covers every write below without waiting on the arbitration. The counter
  // reads 2 in the cycle after the first data word, so at the header it holds
  // the cycles from the first write to the header inclusive.
  for (genvar w = 0; w < WINDOWS; w++) begin : g_build
    logic                  build_clk;
    logic                  start_match;
    logic                  data_match;
    logic [EVENT_BITS-1:0] unwritten_count_q;
    logic [BUILD_BITS-1:0] build_count_q;

    assign start_match = start_valid && start_id == WIN_BITS'(w);
    assign data_match  = data_go && data_id == WIN_BITS'(w);

    rwb_clock_gate u_gate (
      .clk         (clk),
      .enable      (start_match || active_q[w] || head_valid_q != '0),
      .test_enable (scan_en),
      .reset_n     (rst_n),
      .gated_clk   (build_clk)
    );

    always_ff @(posedge build_clk) begin
      if (start_match) begin
        unwritten_count_q <= start_total;
      end else if (data_match) begin
        unwritten_count_q <= unwritten_count_q - EVENT_BITS'(1);
      end
    end

    always_ff @(posedge build_clk or negedge rst_n) begin
      if (!rst_n) begin
        build_count_q <= '0;
      end else if (data_match && !written_q[w]) begin
        build_count_q <= BUILD_BITS'(2);
      end else if (written_q[w] && active_q[w] && build_count_q != '1) begin
        build_count_q <= build_count_q + BUILD_BITS'(1);
      end
    end

    assign unwritten_q[w] = unwritten_count_q;
    assign build_q[w]     = build_count_q;
  end

  // HEADER
  logic [63:0] header_word;

  always_comb begin
    header_word = '0;
    header_word[HDR_EVENT_MSB:HDR_EVENT_LSB]     = event_number_q[header_id];
    header_word[HDR_TRIGGER_MSB:HDR_TRIGGER_LSB] = trigger_q[header_id];
    header_word[HDR_WORDS_MSB:HDR_WORDS_LSB]     = total_q[header_id];
    header_word[HDR_HITS_MSB:HDR_HITS_LSB]       = hits_q[header_id];
    header_word[HDR_OVERFLOW]                    = flags_q[header_id][3];
    header_word[HDR_LOST_TRIGGER]                = flags_q[header_id][2];
    header_word[HDR_BIN_LOST]                    = flags_q[header_id][1];
    header_word[HDR_STALE]                       = flags_q[header_id][0];
    header_word[HDR_BUILD_MSB:HDR_BUILD_LSB]     = written_view[header_id] ? build_q[header_id] : BUILD_BITS'(1);
  end

  // EVENT BUFFER WRITE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= header_go || data_go;
    end
  end

  logic write_clk;

  rwb_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (header_go || data_go),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (header_go) begin
      write_address <= header_address_q[header_id];
      write_data    <= header_word;
    end else begin
      write_address <= data_address;
      write_data    <= data_word;
    end
  end

  // CREDITS AND RELEASE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_credit     <= '0;
      release_valid <= 1'b0;
      release_id    <= '0;
    end else begin
      rd_credit     <= pop;
      release_valid <= header_go;
      if (header_go) begin
        release_id <= header_id;
      end
    end
  end

  // COMMIT
  logic commit_clk;

  rwb_clock_gate u_commit_gate (
    .clk         (clk),
    .enable      (commit),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gated_clk   (commit_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_done_q <= '0;
      commit_event <= 1'b0;
    end else begin
      if (start_valid) begin
        queue_done_q[queue_tail_q[QUEUE_BITS-1:0]] <= 1'b0;
      end
      if (header_go) begin
        queue_done_q[window_slot_view[header_id]] <= 1'b1;
      end
      commit_event <= commit;
    end
  end

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_tail_q <= '0;
    end else begin
      queue_tail_q <= queue_tail_q + (QUEUE_BITS+1)'(1);
    end
  end

  always_ff @(posedge commit_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head_q <= '0;
      commit_point <= '0;
    end else begin
      queue_head_q <= queue_head_q + (QUEUE_BITS+1)'(1);
      commit_point <= queue_end_q[queue_head_q[QUEUE_BITS-1:0]];
    end
  end

  always_ff @(posedge start_clk) begin
    queue_end_q[queue_tail_q[QUEUE_BITS-1:0]] <= start_base + POINTER_BITS'(1) + POINTER_BITS'(start_total);
  end

  // CHECKS
  logic [ADDRESS_BITS-1:0]                   data_offset;
  logic [CONTEXTS-1:0][ADDRESS_BITS-1:0]     header_address_view;

  assign header_address_view = (CONTEXTS*ADDRESS_BITS)'(header_address_q);
  assign data_offset         = data_address - header_address_view[data_id];

  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(data_go && (!active_view[data_id] || unwritten_q[data_id] == '0
                                 || data_offset == '0 || data_offset > ADDRESS_BITS'(total_q[data_id]))))
    else $error("merge write of window %0d leaves its region", data_id);

  assert property (@(posedge clk) disable iff (!rst_n) !(start_valid && (active_view[start_id] || !start_ready)))
    else $error("window %0d started while its context or the commit queue is busy", start_id);
  /* verilator lint_on SYNCASYNCNET */

endmodule
