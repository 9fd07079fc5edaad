// One hit lane: capture in clk_hit, channel check and an 8-entry Gray-pointer FIFO into clk_core.
module rwb_lane_rx #(
  parameter bit LANE = 1'b0                  // tile lane index
) (
  input  logic        clk_hit,
  input  logic        scan_en,
  // The handshake and pointer flops read the reset level as data on purpose, and
  // the checks are disabled in reset.
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_hit_n,
  input  logic [1:0]  tile_id,
  input  logic        hit_valid,
  input  logic [31:0] hit_data,

  input  logic        clk_core,
  input  logic        rst_core_n,
  /* verilator lint_on SYNCASYNCNET */
  output logic        out_valid,
  output logic [31:0] out_hit,
  input  logic        out_take,
  output logic        channel_error,         // one pulse per bad-channel entry
  output logic        fifo_drop,             // one pulse per dropped hit
  output logic        wake                   // core side has work next cycle
);

  localparam int HOLD_CYCLES    = 12;        // flush_m low time after a flush
  localparam int REQUEST_CYCLES = 15;        // flush_m high without req_s before a retry

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  // The 2-bit Gray mapping is its own inverse.
  function automatic logic [1:0] gray2(input logic [1:0] value);
    return {value[1], value[1] ^ value[0]};
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] value);
    logic [3:0] result;
    result[3] = value[3];
    for (int i = 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // ===========================================================================
  // HIT SIDE
  // ===========================================================================

  logic        capture_valid;
  logic [31:0] capture_hit;

  always_ff @(posedge clk_hit or negedge rst_hit_n) begin
    if (!rst_hit_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= hit_valid;
    end
  end

  // The word is read only under capture_valid, so it loads with hit_valid alone.
  logic capture_clk;

  rwb_clock_gate u_capture_gate (
    .clk         (clk_hit),
    .enable      (hit_valid),
    .test_enable (scan_en),
    .reset_n     (1'b1),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_hit <= hit_data;
  end

  // HANDSHAKE AND POINTERS
  // These flops have no asynchronous reset. They follow a registered copy of the
  // reset level, so an asynchronous assert can never move a pointer.
  logic       hit_in_reset;
  logic       request;                       // req_s
  logic       request_done;                  // req_s dropped, waiting for flush_m low
  logic       flush_seen;                    // flush_m as seen in clk_hit
  logic [1:0] request_before;                // req_s of the last two cycles
  logic [3:0] write_gray;
  logic [1:0] drop_gray;
  logic [3:0] read_gray_seen;

  logic       flush;                         // flush_m, core side
  logic [3:0] read_gray;

  rwb_sync #(.WIDTH(1)) u_flush_sync (
    .clk   (clk_hit),
    .rst_n (1'b1),
    .d     (flush),
    .q     (flush_seen)
  );

  rwb_sync #(.WIDTH(4)) u_read_sync (
    .clk   (clk_hit),
    .rst_n (1'b1),
    .d     (read_gray),
    .q     (read_gray_seen)
  );

  // Only the Gray pointers are registered, so a pointer from any start state is a
  // valid code and always moves by one step.
  logic [3:0] write_bin;
  logic [1:0] drop_bin;

  assign write_bin = from_gray(write_gray);
  assign drop_bin  = gray2(drop_gray);

  logic running;
  logic request_held;
  logic request_leave;
  logic pointer_clear;
  logic full;
  logic channel_bad;
  logic write;
  logic drop;

  // req_s is held for two cycles before the pointers clear or req_s drops, which is
  // longer than clk_core takes to see it. A pointer cleared under an old flush_m
  // therefore always reaches clk_core after req_s has stopped its reads.
  assign running       = !request && !request_done && !hit_in_reset && !flush_seen;
  assign request_held  = request && (&request_before);
  assign request_leave = request_held && flush_seen;
  assign pointer_clear = request_held && hit_in_reset && flush_seen;
  assign full          = write_gray == {~read_gray_seen[3:2], read_gray_seen[1:0]};
  assign channel_bad   = capture_hit[31:29] != {tile_id, LANE};
  assign write         = capture_valid && running && !full;
  assign drop          = capture_valid && running && full;

  always_ff @(posedge clk_hit) begin
    hit_in_reset <= !rst_hit_n;

    request_before <= {request_before[0], request};

    if (hit_in_reset) begin
      request      <= 1'b1;
      request_done <= 1'b0;
    end else if (request) begin
      request      <= !request_leave;
      request_done <= request_leave;
    end else if (request_done) begin
      request_done <= flush_seen;
    end else begin
      request <= flush_seen;
    end

    if (pointer_clear) begin
      write_gray <= 4'd0;
      drop_gray  <= 2'd0;
    end else begin
      if (write) begin
        write_gray <= to_gray(write_bin + 4'd1);
      end
      if (drop) begin
        drop_gray <= gray2(drop_bin + 2'd1);
      end
    end
  end

  // FIFO STORAGE
  logic [32:0] entries [8];
  logic [7:0]  entry_clk;

  // The entries have no reset and the core side may read them while clk_hit is in reset, so their gates, unlike
  // the others, stay closed during a reset.
  for (genvar e = 0; e < 8; e++) begin : g_entry
    rwb_clock_gate u_gate (
      .clk         (clk_hit),
      .enable      (write && (write_bin[2:0] == 3'(e))),
      .test_enable (scan_en),
      .reset_n     (1'b1),
      .gated_clk   (entry_clk[e])
    );

    // Each entry is a separate register on a separate gated clock, so that the array is read as wires and not
    // as one memory with eight write clocks.
    logic [32:0] entry_q;

    always_ff @(posedge entry_clk[e]) begin
      entry_q <= {channel_bad, capture_hit};
    end

    assign entries[e] = entry_q;
  end

  // ===========================================================================
  // CORE SIDE
  // ===========================================================================

  logic       core_in_reset;
  logic       request_seen;
  logic [3:0] write_gray_core;
  logic [1:0] drop_gray_core;

  rwb_sync #(.WIDTH(1)) u_request_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_seen)
  );

  rwb_sync #(.WIDTH(4)) u_write_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (write_gray),
    .q     (write_gray_core)
  );

  rwb_sync #(.WIDTH(2)) u_drop_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (drop_gray),
    .q     (drop_gray_core)
  );

  // FLUSH MASTER
  logic       flush_due;                     // a retry waits for the hold to end
  logic       request_high;                  // req_s seen high during this flush
  logic       leave_ready;
  logic [3:0] timer;
  logic [3:0] read_bin;
  logic [1:0] drop_seen;                     // drops counted, in binary
  logic [4:0] drops_owed;

  logic       blocked;
  logic       flush_raise;
  logic       leave;
  logic       retry;
  logic [3:0] write_bin_core;
  logic [1:0] drop_bin_core;
  logic [3:0] occupancy;
  logic [1:0] drops_pending;

  assign blocked        = flush || request_seen || core_in_reset || flush_due;
  assign flush_raise    = !flush && (timer == 4'd0) && (request_seen || flush_due);
  assign leave          = request_high && !request_seen;
  assign retry          = !request_high && !request_seen && (timer == 4'(REQUEST_CYCLES));
  assign read_bin       = from_gray(read_gray);
  assign write_bin_core = from_gray(write_gray_core);
  assign drop_bin_core  = gray2(drop_gray_core);
  assign occupancy      = write_bin_core - read_bin;
  assign drops_pending  = drop_bin_core - drop_seen;

  // READ PORT
  logic [32:0] head;
  logic        nonempty;
  logic        pop;
  logic        drop_step;

  assign head      = entries[read_bin[2:0]];
  assign nonempty  = read_gray != write_gray_core;
  assign pop       = !blocked && nonempty && (head[32] || !out_valid || out_take);
  assign drop_step = !blocked && (drop_bin_core != drop_seen);

  always_ff @(posedge clk_core) begin
    core_in_reset <= !rst_core_n;

    if (core_in_reset) begin
      flush        <= 1'b1;
      request_high <= 1'b0;
      leave_ready  <= 1'b0;
      timer        <= 4'd0;
      flush_due    <= 1'b0;
    end else if (!flush) begin
      if (timer != 4'd0) begin
        timer <= timer - 4'd1;
      end else if (flush_raise) begin
        flush        <= 1'b1;
        request_high <= 1'b0;
        leave_ready  <= 1'b0;
        flush_due    <= 1'b0;
      end
    end else begin
      request_high <= request_high || request_seen;
      leave_ready  <= leave && !leave_ready;
      if (leave && leave_ready) begin
        flush <= 1'b0;
        timer <= 4'(HOLD_CYCLES);
      end else if (retry) begin
        // No req_s came back, so the hit side was caught waiting for an old flush_m
        // to fall. Dropping flush_m lets it finish, and the flush is raised again.
        flush     <= 1'b0;
        timer     <= 4'(HOLD_CYCLES);
        flush_due <= 1'b1;
      end else if (request_high || request_seen) begin
        timer <= 4'd0;
      end else begin
        timer <= timer + 4'd1;
      end
    end

    // The reader takes the writer's pointers while flushing. Copying stops a cycle
    // before flush_m falls so that clk_hit never sees the read pointer move after it.
    if (flush && !leave_ready) begin
      read_gray <= write_gray_core;
      drop_seen <= drop_bin_core;
    end else begin
      read_gray <= to_gray(read_bin + {3'd0, pop});
      if (drop_step) begin
        drop_seen <= drop_seen + 2'd1;
      end
    end

    // Entries in flight at a hit-side flush are counted once, when the flush is raised.
    if (core_in_reset) begin
      drops_owed <= 5'd0;
    end else if (flush_raise && !flush_due) begin
      drops_owed <= drops_owed + {1'b0, occupancy} + {3'd0, drops_pending} - {4'd0, drops_owed != 5'd0};
    end else begin
      drops_owed <= drops_owed + {4'd0, drop_step} - {4'd0, drops_owed != 5'd0};
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      out_valid     <= 1'b0;
      channel_error <= 1'b0;
      fifo_drop     <= 1'b0;
    end else begin
      if (pop && !head[32]) begin
        out_valid <= 1'b1;
      end else if (out_take) begin
        out_valid <= 1'b0;
      end
      channel_error <= pop && head[32];
      fifo_drop     <= drops_owed != 5'd0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (pop && !head[32]) begin
      out_hit <= head[31:0];
    end
  end

  assign wake = nonempty || out_valid || (drops_owed != 5'd0);

  // ===========================================================================
  // ASSERTIONS
  // ===========================================================================

  // Copies of the previous cycle, read only by the checks below.
  logic       running_before;
  logic [3:0] write_gray_before;
  logic [1:0] drop_gray_before;
  logic       flush_before;
  logic [3:0] read_gray_before;

  always_ff @(posedge clk_hit) begin
    running_before    <= running;
    write_gray_before <= write_gray;
    drop_gray_before  <= drop_gray;
  end

  always_ff @(posedge clk_core) begin
    flush_before     <= flush;
    read_gray_before <= read_gray;
  end

  assert property (@(posedge clk_hit) disable iff (!rst_hit_n) !running_before || $countones(write_gray ^ write_gray_before) <= 1)
    else $error("write pointer moved by more than one step");

  assert property (@(posedge clk_hit) disable iff (!rst_hit_n) !running_before || $countones(drop_gray ^ drop_gray_before) <= 1)
    else $error("drop pointer moved by more than one step");

  assert property (@(posedge clk_core) disable iff (!rst_core_n) flush_before || $countones(read_gray ^ read_gray_before) <= 1)
    else $error("read pointer moved by more than one step");

  assert property (@(posedge clk_core) disable iff (!rst_core_n) !out_take || out_valid)
    else $error("hit taken from an empty output register");

endmodule
