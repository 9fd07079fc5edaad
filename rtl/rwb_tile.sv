// Hardened tile: two lanes, the bin writer, four banks and the bin reader behind one entry gate.
module rwb_tile
  import rwb_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   clk_hit,
  /* verilator lint_off SYNCASYNCNET */      // the check below is disabled in reset
  input  logic                   rst_core_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                   rst_hit_n,
  input  logic                   scan_en,
  input  logic                   test_mode,
  /* verilator lint_off UNUSEDSIGNAL */      // scan_in is used once the chains are stitched
  input  logic [TILE_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TILE_CHAINS-1:0] scan_out,
  input  logic [1:0]             tile_id,

  input  logic [LANES-1:0]       hit_valid,
  input  logic [LANES*32-1:0]    hit_data,

  /* verilator lint_off UNUSEDSIGNAL */      // the tile judges hits on crossing bits [11:0]
  input  logic [COUNT_BITS-1:0]  bin_crossing,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   bin_restart,
  input  logic                   bin_free_valid,
  input  logic [BIN_BITS-1:0]    bin_free_index,
  input  logic [TURN_BITS-1:0]   bin_free_turn,
  input  logic [3:0]             cfg_accept,
  input  logic [3:0]             cfg_pileup,

  input  logic                   win_claim_valid,
  input  logic [WIN_BITS-1:0]    win_claim_id,
  input  logic [11:0]            win_claim_first,
  input  logic [3:0]             win_claim_width,
  output logic                   win_size_valid,
  output logic [WIN_BITS-1:0]    win_size_id,
  output logic [7:0]             win_size_hits,
  output logic [2:0]             win_size_flags,
  input  logic                   win_start_valid,
  input  logic [WIN_BITS-1:0]    win_start_id,

  output logic                   rd_valid,
  output logic [WIN_BITS-1:0]    rd_id,
  output logic [63:0]            rd_data,
  input  logic                   rd_credit,

  input  logic [2:0]             stat_sel,
  output logic [15:0]            stat_data
);

  // RESET STAGE
  // The tile's registers leave reset from a register inside the tile, so that the release path from the top ends at
  // one flop beside the pin.
  logic core_reset_stage;
  logic core_reset_n;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_reset_stage <= 1'b0;
    end else begin
      core_reset_stage <= 1'b1;
    end
  end

  assign core_reset_n = test_mode ? rst_core_n : core_reset_stage;

  // ===========================================================================
  // INPUT REGISTERS
  // ===========================================================================

  logic [11:0]           crossing_q;
  logic                  restart_q;
  logic                  free_valid_q;
  logic [BIN_BITS-1:0]   free_index_q;
  logic [TURN_BITS-1:0]  free_turn_q;
  logic [3:0]            accept_q;
  logic [3:0]            pileup_q;
  logic                  claim_valid_q;
  logic [WIN_BITS-1:0]   claim_id_q;
  logic [11:0]           claim_first_q;
  logic [3:0]            claim_width_q;
  logic                  start_valid_q;
  logic [WIN_BITS-1:0]   start_id_q;
  logic                  credit_q;
  logic [2:0]            stat_sel_q;

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      crossing_q    <= '0;
      restart_q     <= 1'b0;
      free_valid_q  <= 1'b0;
      free_index_q  <= '0;
      free_turn_q   <= '0;
      accept_q      <= '0;
      pileup_q      <= '0;
      claim_valid_q <= 1'b0;
      claim_id_q    <= '0;
      claim_first_q <= '0;
      claim_width_q <= '0;
      start_valid_q <= 1'b0;
      start_id_q    <= '0;
      credit_q      <= 1'b0;
      stat_sel_q    <= '0;
    end else begin
      crossing_q    <= bin_crossing[11:0];
      restart_q     <= bin_restart;
      free_valid_q  <= bin_free_valid;
      free_index_q  <= bin_free_index;
      free_turn_q   <= bin_free_turn;
      accept_q      <= cfg_accept;
      pileup_q      <= cfg_pileup;
      claim_valid_q <= win_claim_valid;
      claim_id_q    <= win_claim_id;
      claim_first_q <= win_claim_first;
      claim_width_q <= win_claim_width;
      start_valid_q <= win_start_valid;
      start_id_q    <= win_start_id;
      credit_q      <= rd_credit;
      stat_sel_q    <= stat_sel;
    end
  end

  // CLAIM DELAY
  // A claim reaches the reader two cycles after its input register. A hit judged just
  // before the claim's crossing reached the tile is in bin_count by then.
  logic                  claim_wait_valid;
  logic [WIN_BITS-1:0]   claim_wait_id;
  logic [11:0]           claim_wait_first;
  logic [3:0]            claim_wait_width;
  logic                  claim_valid;
  logic [WIN_BITS-1:0]   claim_id;
  logic [11:0]           claim_first;
  logic [3:0]            claim_width;

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      claim_wait_valid <= 1'b0;
      claim_wait_id    <= '0;
      claim_wait_first <= '0;
      claim_wait_width <= '0;
      claim_valid      <= 1'b0;
      claim_id         <= '0;
      claim_first      <= '0;
      claim_width      <= '0;
    end else begin
      claim_wait_valid <= claim_valid_q;
      claim_wait_id    <= claim_id_q;
      claim_wait_first <= claim_first_q;
      claim_wait_width <= claim_width_q;
      claim_valid      <= claim_wait_valid;
      claim_id         <= claim_wait_id;
      claim_first      <= claim_wait_first;
      claim_width      <= claim_wait_width;
    end
  end

  // ===========================================================================
  // TILE ENTRY GATE
  // ===========================================================================

  logic [LANES-1:0] lane_wake;
  logic             writer_busy;
  logic [BANKS-1:0] bank_busy;
  logic             window_busy;
  logic             size_valid_q;
  logic             rd_valid_q;
  logic             enable_next;
  logic             gate_enable;
  logic             awake;                   // logic copy of the gate enable
  logic             clk_tile;

  // Port strobes wake the tile directly because their input registers are read by
  // gated logic in the very next cycle.
  assign enable_next = (|lane_wake) || win_claim_valid || claim_valid_q || claim_wait_valid
                       || claim_valid || win_start_valid || bin_free_valid || rd_credit
                       || writer_busy || (|bank_busy) || window_busy || size_valid_q || rd_valid_q;

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      gate_enable <= 1'b0;
      awake       <= 1'b0;
    end else begin
      gate_enable <= enable_next;
      awake       <= enable_next;
    end
  end

  rwb_clock_gate u_entry_gate (
    .clk         (clk_core),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .reset_n     (core_reset_n),
    .gated_clk   (clk_tile)
  );

  // WINDOW TRACKING
  // A window keeps the tile awake from its claim until its last word has left.
  logic [WINDOWS-1:0] window_open;
  logic [6:0]         words_left [WINDOWS];
  logic [WIN_BITS-1:0] size_id_q;
  logic [7:0]         size_hits_q;
  logic [WIN_BITS-1:0] rd_id_q;

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      window_open <= '0;
      for (int w = 0; w < WINDOWS; w++) begin
        words_left[w] <= 7'd0;
      end
    end else begin
      for (int w = 0; w < WINDOWS; w++) begin
        if (claim_valid && (claim_id == WIN_BITS'(w))) begin
          window_open[w] <= 1'b1;
        end else if (size_valid_q && (size_id_q == WIN_BITS'(w))) begin
          words_left[w]  <= size_hits_q[7:1] + {6'd0, size_hits_q[0]};
          window_open[w] <= size_hits_q != 8'd0;
        end else if (rd_valid_q && (rd_id_q == WIN_BITS'(w))) begin
          words_left[w]  <= words_left[w] - 7'd1;
          window_open[w] <= words_left[w] != 7'd1;
        end
      end
    end
  end

  assign window_busy = |window_open;

  // ===========================================================================
  // LANES
  // ===========================================================================

  logic [LANES-1:0]    lane_valid;
  logic [LANES*32-1:0] lane_hit;
  logic [LANES-1:0]    lane_take;
  logic [LANES-1:0]    writer_take;
  logic [LANES-1:0]    channel_error;
  logic [LANES-1:0]    fifo_drop;

  // The lanes run on the ungated clock, so a take only counts while the writer is clocked.
  assign lane_take = writer_take & {LANES{awake}};

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    rwb_lane_rx #(.LANE(l[0])) u_lane (
      .clk_hit       (clk_hit),
      .scan_en       (scan_en),
      .rst_hit_n     (rst_hit_n),
      .tile_id       (tile_id),
      .hit_valid     (hit_valid[l]),
      .hit_data      (hit_data[32*l +: 32]),
      .clk_core      (clk_core),
      .rst_core_n    (core_reset_n),
      .out_valid     (lane_valid[l]),
      .out_hit       (lane_hit[32*l +: 32]),
      .out_take      (lane_take[l]),
      .channel_error (channel_error[l]),
      .fifo_drop     (fifo_drop[l]),
      .wake          (lane_wake[l])
    );
  end

  // ===========================================================================
  // BIN WRITER
  // ===========================================================================

  logic [BANKS-1:0]       wq_valid;
  logic [BANKS*8-1:0]     wq_addr;
  logic [BANKS-1:0]       wq_half;
  logic [BANKS*32-1:0]    wq_data;
  logic [BANKS-1:0]       wq_room;
  logic [BINS*4-1:0]      bin_count;
  logic [BINS-1:0]        bin_overflow;
  logic [BINS-1:0]        bin_lost;
  logic [BINS*TURN_BITS-1:0] bin_turn;
  logic [1:0]             late_count;
  logic [1:0]             overflow_count;
  logic [1:0]             lost_count;
  logic [1:0]             stored_count;

  rwb_bin_writer u_writer (
    .clk            (clk_tile),
    .rst_n          (core_reset_n),
    .hit_valid      (lane_valid),
    .hit_data       (lane_hit),
    .hit_take       (writer_take),
    .crossing       (crossing_q),
    .restart        (restart_q),
    .accept         (accept_q),
    .free_valid     (free_valid_q),
    .free_index     (free_index_q),
    .free_turn      (free_turn_q),
    .wq_valid       (wq_valid),
    .wq_addr        (wq_addr),
    .wq_half        (wq_half),
    .wq_data        (wq_data),
    .wq_room        (wq_room),
    .bin_count      (bin_count),
    .bin_overflow   (bin_overflow),
    .bin_lost       (bin_lost),
    .bin_turn       (bin_turn),
    .late_count     (late_count),
    .overflow_count (overflow_count),
    .lost_count     (lost_count),
    .stored_count   (stored_count),
    .busy           (writer_busy)
  );

  // ===========================================================================
  // BANKS
  // ===========================================================================

  logic                 read_request;
  logic [7:0]           read_addr;
  logic [BANKS-1:0]     bank_ready;
  logic                 read_all;
  logic [BANKS-1:0]     bank_grant;
  logic [BANKS*64-1:0]  bank_data;
  logic [BANKS-1:0]     bank_data_valid;

  // A read goes to all four banks or to none, so their data stay in step.
  assign read_all = read_request && (&bank_ready);

  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    rwb_bank u_bank (
      .clk           (clk_tile),
      .rst_n         (core_reset_n),
      .scan_en       (scan_en),
      .wake          (window_busy || read_request),
      .wq_valid      (wq_valid[k]),
      .wq_addr       (wq_addr[8*k +: 8]),
      .wq_half       (wq_half[k]),
      .wq_data       (wq_data[32*k +: 32]),
      .wq_room       (wq_room[k]),
      .rd_req        (read_all),
      .rd_addr       (read_addr),
      .rd_ready      (bank_ready[k]),
      .rd_grant      (bank_grant[k]),
      .rd_data       (bank_data[64*k +: 64]),
      .rd_data_valid (bank_data_valid[k]),
      .busy          (bank_busy[k])
    );
  end

  assert property (@(posedge clk_core) disable iff (!core_reset_n)
                   bank_data_valid == {BANKS{bank_data_valid[0]}})
    else $error("bank reads out of step");

  // ===========================================================================
  // BIN READER
  // ===========================================================================

  logic                reader_size_valid;
  logic [WIN_BITS-1:0] reader_size_id;
  logic [7:0]          reader_size_hits;
  logic [2:0]          reader_size_flags;
  logic                reader_rd_valid;
  logic [WIN_BITS-1:0] reader_rd_id;
  logic [63:0]         reader_rd_data;
  logic                bins_read;

  rwb_bin_reader u_reader (
    .clk                (clk_tile),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .cfg_pileup         (pileup_q),
    .bin_count          (bin_count),
    .bin_overflow       (bin_overflow),
    .bin_lost           (bin_lost),
    .bin_turn           (bin_turn),
    .bank_rd_req        (read_request),
    .bank_rd_addr       (read_addr),
    .bank_rd_grant      (bank_grant),
    .bank_rd_data       (bank_data),
    .bank_rd_data_valid (bank_data_valid[0]),
    .win_claim_valid    (claim_valid),
    .win_claim_id       (claim_id),
    .win_claim_first    (claim_first),
    .win_claim_width    (claim_width),
    .win_size_valid     (reader_size_valid),
    .win_size_id        (reader_size_id),
    .win_size_hits      (reader_size_hits),
    .win_size_flags     (reader_size_flags),
    .win_start_valid    (start_valid_q),
    .win_start_id       (start_id_q),
    .rd_valid           (reader_rd_valid),
    .rd_id              (reader_rd_id),
    .rd_data            (reader_rd_data),
    .rd_credit          (credit_q),
    .stat_bins_read     (bins_read)
  );

  // ===========================================================================
  // OUTPUT REGISTERS
  // ===========================================================================

  logic [2:0]  size_flags_q;
  logic [63:0] rd_data_q;

  always_ff @(posedge clk_tile or negedge core_reset_n) begin
    if (!core_reset_n) begin
      size_valid_q <= 1'b0;
      size_id_q    <= '0;
      size_hits_q  <= '0;
      size_flags_q <= '0;
      rd_valid_q   <= 1'b0;
      rd_id_q      <= '0;
      rd_data_q    <= '0;
    end else begin
      size_valid_q <= reader_size_valid;
      size_id_q    <= reader_size_id;
      size_hits_q  <= reader_size_hits;
      size_flags_q <= reader_size_flags;
      rd_valid_q   <= reader_rd_valid;
      rd_id_q      <= reader_rd_id;
      rd_data_q    <= reader_rd_data;
    end
  end

  assign win_size_valid = size_valid_q;
  assign win_size_id    = size_id_q;
  assign win_size_hits  = size_hits_q;
  assign win_size_flags = size_flags_q;
  assign rd_valid       = rd_valid_q;
  assign rd_id          = rd_id_q;
  assign rd_data        = rd_data_q;

  // ===========================================================================
  // COUNTERS
  // ===========================================================================

  logic [15:0] counter   [8];
  logic [1:0]  increment [8];

  assign increment[STAT_CHANNEL_LANE0] = {1'b0, channel_error[0]};
  assign increment[STAT_CHANNEL_LANE1] = {1'b0, channel_error[1]};
  assign increment[STAT_FIFO_DROP]     = {1'b0, fifo_drop[0]} + {1'b0, fifo_drop[1]};
  assign increment[STAT_LATE]          = late_count;
  assign increment[STAT_OVERFLOW]      = overflow_count;
  assign increment[STAT_LOST]          = lost_count;
  assign increment[STAT_STORED]        = stored_count;
  assign increment[STAT_BINS_READ]     = {1'b0, bins_read};

  always_ff @(posedge clk_tile or negedge core_reset_n) begin
    if (!core_reset_n) begin
      for (int i = 0; i < 8; i++) begin
        counter[i] <= 16'd0;
      end
    end else begin
      for (int i = 0; i < 8; i++) begin
        if ({1'b0, counter[i]} + {15'd0, increment[i]} > 17'h0FFFF) begin
          counter[i] <= 16'hFFFF;
        end else begin
          counter[i] <= counter[i] + {14'd0, increment[i]};
        end
      end
    end
  end

  // The select register and this one run on the ungated clock, so a read needs no wake.
  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      stat_data <= 16'd0;
    end else begin
      stat_data <= counter[stat_sel_q];
    end
  end

  // ===========================================================================
  // SCAN
  // ===========================================================================

  assign scan_out = '0;

endmodule
