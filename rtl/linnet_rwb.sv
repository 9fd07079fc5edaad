// Readout-window buffer: four hardened tiles under the shared window, merge and link logic.
module linnet_rwb
  import rwb_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   clk_hit,
  input  logic                   clk_link,
  input  logic                   clk_bx,
  input  logic                   clk_cfg,
  input  logic                   rst_core_n,
  input  logic                   rst_hit_n,
  input  logic                   rst_link_n,
  input  logic                   rst_bx_n,
  input  logic                   rst_cfg_n,

  input  logic [7:0]             hit_valid,
  input  logic [255:0]           hit_data,

  output logic                   link_valid,
  output logic                   link_first,
  output logic [63:0]            link_data,

  input  logic                   trg_accept,
  input  logic                   trg_bcr,

  input  logic                   cfg_req,
  input  logic                   cfg_write,
  input  logic [7:0]             cfg_addr,
  input  logic [31:0]            cfg_wdata,
  output logic                   cfg_ack,
  output logic [31:0]            cfg_rdata,

  input  logic                   scan_en,
  input  logic                   test_mode,
  /* verilator lint_off UNUSEDSIGNAL */      // the top's chains are stitched in the flow
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int TILES = 4;

  assign scan_out = '0;

  // ===========================================================================
  // RESET SYNCHRONIZERS
  // ===========================================================================

  logic core_sync_n;
  logic core_reset_n;
  logic hit_reset_n;
  logic link_reset_n;
  logic bx_reset_n;
  logic cfg_reset_n;

  rwb_reset_sync u_reset_core (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (core_sync_n)
  );

  // CORE RESET STAGES
  // The core reset is released through two more stages on every path. Each tile takes one stage placed beside its
  // pins and one inside the tile, and the band takes two, so that no release path crosses the die and a reset tree in
  // one cycle, and every clk_core register leaves reset in the same cycle.
  logic [1:0]       band_reset_stage;
  logic [TILES-1:0] tile_reset_stage;
  logic [TILES-1:0] tile_core_reset_n;

  always_ff @(posedge clk_core or negedge core_sync_n) begin
    if (!core_sync_n) begin
      band_reset_stage <= '0;
      tile_reset_stage <= '0;
    end else begin
      band_reset_stage <= {band_reset_stage[0], 1'b1};
      tile_reset_stage <= '1;
    end
  end

  assign core_reset_n      = test_mode ? core_sync_n : band_reset_stage[1];
  assign tile_core_reset_n = test_mode ? {TILES{core_sync_n}} : tile_reset_stage;

  rwb_reset_sync u_reset_hit (
    .clk       (clk_hit),
    .rst_n_in  (rst_hit_n),
    .test_mode (test_mode),
    .rst_n_out (hit_reset_n)
  );

  rwb_reset_sync u_reset_link (
    .clk       (clk_link),
    .rst_n_in  (rst_link_n),
    .test_mode (test_mode),
    .rst_n_out (link_reset_n)
  );

  rwb_reset_sync u_reset_bx (
    .clk       (clk_bx),
    .rst_n_in  (rst_bx_n),
    .test_mode (test_mode),
    .rst_n_out (bx_reset_n)
  );

  rwb_reset_sync u_reset_cfg (
    .clk       (clk_cfg),
    .rst_n_in  (rst_cfg_n),
    .test_mode (test_mode),
    .rst_n_out (cfg_reset_n)
  );

  // ===========================================================================
  // CORE SIGNALS
  // ===========================================================================

  // configuration and status
  logic                        trigger_enable;
  logic                        arm_set;
  logic [15:0]                 bcr_preset;
  logic [7:0]                  cfg_offset;
  logic [3:0]                  cfg_width;
  logic [3:0]                  cfg_accept;
  logic [3:0]                  cfg_pileup;
  logic                        armed;
  logic                        trigger_busy;
  logic                        window_busy;
  logic                        count_trigger;
  logic [3:0]                  count_lost;
  logic                        count_bcr;
  logic [2:0]                  stat_sel;
  logic [TILES-1:0][15:0]      stat_data;

  // trigger entries
  logic                        entry_valid;
  logic [COUNT_BITS-1:0]       entry_count;
  logic                        entry_accept;
  logic                        entry_bcr;
  logic                        entry_load;
  logic                        entry_dropped;

  // ring
  logic [COUNT_BITS-1:0]       crossing;
  logic                        hold_valid;
  logic [COUNT_BITS-1:0]       hold_crossing;
  logic                        restart_request;
  logic                        restart_busy;
  logic [COUNT_BITS-1:0]       horizon;
  logic [BINS-1:0]             bin_idle;
  logic                        free_valid;
  logic [BIN_BITS-1:0]         free_index;
  logic [TURN_BITS-1:0]        free_turn;
  logic [BIN_BITS-1:0]         claim_first;
  logic [3:0]                  claim_width;
  logic                        claim_valid;
  logic                        release_bins_valid;
  logic [BIN_BITS-1:0]         release_first;
  logic [3:0]                  release_width;

  // windows to the tiles
  logic                        claim_out_valid;
  logic [WIN_BITS-1:0]         claim_out_id;
  logic [11:0]                 claim_out_first;
  logic [3:0]                  claim_out_width;
  logic                        start_out_valid;
  logic [WIN_BITS-1:0]         start_out_id;

  // tile reports and words, from the registers beside the tiles
  logic [TILES-1:0]                size_valid;
  logic [TILES-1:0][WIN_BITS-1:0]  size_id;
  logic [TILES-1:0][7:0]           size_hits;
  logic [TILES-1:0][2:0]           size_flags;
  logic [TILES-1:0]                word_valid;
  logic [TILES-1:0][WIN_BITS-1:0]  word_id;
  logic [TILES-1:0][63:0]          word_data;
  logic [TILES-1:0]                word_credit;

  // merge and event buffer
  logic                        start_valid;
  logic [WIN_BITS-1:0]         start_id;
  logic [9:0]                  start_base;
  logic [TILES-1:0][6:0]       start_words;
  logic [8:0]                  start_total;
  logic [9:0]                  start_hits;
  logic [11:0]                 start_trigger;
  logic [3:0]                  start_flags;
  logic                        start_ready;
  logic                        write_valid;
  logic [8:0]                  write_address;
  logic [63:0]                 write_data;
  logic [9:0]                  commit_point;
  logic                        commit_event;
  logic                        release_valid;
  logic [WIN_BITS-1:0]         release_id;
  logic [9:0]                  link_pointer;
  /* verilator lint_off UNUSEDSIGNAL */      // allocation works from link_pointer
  logic [9:0]                  words_free;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [9:0]                  dropped_words;

  // link side
  logic                        read_ready;
  logic                        read_enable;
  logic [63:0]                 read_data;
  logic                        read_stop;
  logic                        word_sent;

  // ===========================================================================
  // TRIGGERS AND WINDOWS
  // ===========================================================================

  rwb_trigger_rx u_trigger (
    .clk_bx         (clk_bx),
    .rst_bx_n       (bx_reset_n),
    .clk_core       (clk_core),
    .rst_core_n     (core_reset_n),
    .scan_en        (scan_en),
    .trg_accept     (trg_accept),
    .trg_bcr        (trg_bcr),
    .trigger_enable (trigger_enable),
    .arm_set        (arm_set),
    .bcr_preset     (bcr_preset),
    .armed          (armed),
    .trigger_busy   (trigger_busy),
    .entry_valid    (entry_valid),
    .entry_count    (entry_count),
    .entry_accept   (entry_accept),
    .entry_bcr      (entry_bcr),
    .entry_load     (entry_load),
    /* verilator lint_off PINCONNECTEMPTY */  // the trigger receiver uses the enable bit for its busy flag
    .entry_enabled  (),
    /* verilator lint_on PINCONNECTEMPTY */
    .entry_dropped  (entry_dropped)
  );

  rwb_window_ctrl u_window (
    .clk             (clk_core),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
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
    .release_bins    (release_bins_valid),
    .release_first   (release_first),
    .release_width   (release_width),
    .win_claim_valid (claim_out_valid),
    .win_claim_id    (claim_out_id),
    .win_claim_first (claim_out_first),
    .win_claim_width (claim_out_width),
    .win_size_valid  (size_valid),
    .win_size_id     (size_id),
    .win_size_hits   (size_hits),
    .win_size_flags  (size_flags),
    .win_start_valid (start_out_valid),
    .win_start_id    (start_out_id),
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

  rwb_overlap_tracker u_tracker (
    .clk           (clk_core),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .claim_first   (claim_first),
    .claim_width   (claim_width),
    .claim_valid   (claim_valid),
    .release_valid (release_bins_valid),
    .release_first (release_first),
    .release_width (release_width),
    .bin_idle      (bin_idle)
  );

  rwb_reclaimer u_reclaimer (
    .clk             (clk_core),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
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

  // ===========================================================================
  // MERGE, EVENT BUFFER AND LINK
  // ===========================================================================

  rwb_merge u_merge (
    .clk           (clk_core),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .start_valid   (start_valid),
    .start_id      (start_id),
    .start_base    (start_base),
    .start_words   (start_words),
    .start_total   (start_total),
    .start_hits    (start_hits),
    .start_trigger (start_trigger),
    .start_flags   (start_flags),
    .start_ready   (start_ready),
    .rd_valid      (word_valid),
    .rd_id         (word_id),
    .rd_data       (word_data),
    .rd_credit     (word_credit),
    .write_valid   (write_valid),
    .write_address (write_address),
    .write_data    (write_data),
    .commit_point  (commit_point),
    .commit_event  (commit_event),
    .release_valid (release_valid),
    .release_id    (release_id)
  );

  rwb_event_buffer u_event_buffer (
    .clk_core       (clk_core),
    .rst_core_n     (core_reset_n),
    .clk_link       (clk_link),
    .rst_link_n     (link_reset_n),
    .scan_en        (scan_en),
    .write_valid    (write_valid),
    .write_address  (write_address),
    .write_data     (write_data),
    .commit_pointer (commit_point),
    .link_pointer   (link_pointer),
    .words_free     (words_free),
    .dropped_words  (dropped_words),
    .read_ready     (read_ready),
    .read_enable    (read_enable),
    .read_data      (read_data),
    .read_stop      (read_stop),
    .word_sent      (word_sent)
  );

  rwb_link_tx u_link (
    .clk_link    (clk_link),
    .rst_link_n  (link_reset_n),
    .scan_en     (scan_en),
    .read_ready  (read_ready),
    .read_enable (read_enable),
    .read_data   (read_data),
    .read_stop   (read_stop),
    .word_sent   (word_sent),
    .link_valid  (link_valid),
    .link_first  (link_first),
    .link_data   (link_data)
  );

  // ===========================================================================
  // REGISTERS
  // ===========================================================================

  rwb_regs u_regs (
    .clk_cfg        (clk_cfg),
    .rst_cfg_n      (cfg_reset_n),
    .clk_core       (clk_core),
    .rst_core_n     (core_reset_n),
    .scan_en        (scan_en),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .trigger_enable (trigger_enable),
    .arm_set        (arm_set),
    .bcr_preset     (bcr_preset),
    .cfg_offset     (cfg_offset),
    .cfg_width      (cfg_width),
    .cfg_accept     (cfg_accept),
    .cfg_pileup     (cfg_pileup),
    .armed          (armed),
    .trigger_busy   (trigger_busy),
    .window_busy    (window_busy),
    .restart_active (restart_busy),
    .crossing       (crossing),
    .count_trigger  (count_trigger),
    .count_lost     (count_lost),
    .count_event    (commit_event),
    .count_bcr      (count_bcr),
    .count_dropped  (dropped_words),
    .stat_sel       (stat_sel),
    .stat_data      (stat_data)
  );

  // ===========================================================================
  // TILE PORT REGISTERS
  // ===========================================================================

  // Every clk_core port of a tile has a register on the top side placed
  // beside the tile, so that each side of the edge takes half of the period.
  // Each tile has a separate copy.
  logic [TILES-1:0][COUNT_BITS-1:0]  tile_crossing;
  logic [TILES-1:0]                  tile_restart;
  logic [TILES-1:0]                  tile_free_valid;
  logic [TILES-1:0][BIN_BITS-1:0]    tile_free_index;
  logic [TILES-1:0][TURN_BITS-1:0]   tile_free_turn;
  logic [TILES-1:0][3:0]             tile_accept;
  logic [TILES-1:0][3:0]             tile_pileup;
  logic [TILES-1:0]                  tile_claim_valid;
  logic [TILES-1:0][WIN_BITS-1:0]    tile_claim_id;
  logic [TILES-1:0][11:0]            tile_claim_first;
  logic [TILES-1:0][3:0]             tile_claim_width;
  logic [TILES-1:0]                  tile_start_valid;
  logic [TILES-1:0][WIN_BITS-1:0]    tile_start_id;
  logic [TILES-1:0]                  tile_credit;
  logic [TILES-1:0][2:0]             tile_stat_sel;

  logic [TILES-1:0]                  tile_size_valid;
  logic [TILES-1:0][WIN_BITS-1:0]    tile_size_id;
  logic [TILES-1:0][7:0]             tile_size_hits;
  logic [TILES-1:0][2:0]             tile_size_flags;
  logic [TILES-1:0]                  tile_rd_valid;
  logic [TILES-1:0][WIN_BITS-1:0]    tile_rd_id;
  logic [TILES-1:0][63:0]            tile_rd_data;
  logic [TILES-1:0][15:0]            tile_stat_data;
  /* verilator lint_off UNUSEDSIGNAL */      // the tiles' chains are stitched in the flow
  logic [TILES-1:0][TILE_CHAINS-1:0] tile_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar tile = 0; tile < TILES; tile++) begin : g_port

    // TOWARD THE TILE
    always_ff @(posedge clk_core or negedge core_reset_n) begin
      if (!core_reset_n) begin
        tile_restart[tile]     <= 1'b1;
        tile_free_valid[tile]  <= 1'b0;
        tile_claim_valid[tile] <= 1'b0;
        tile_start_valid[tile] <= 1'b0;
        tile_credit[tile]      <= 1'b0;
        tile_stat_sel[tile]    <= '0;
      end else begin
        tile_restart[tile]     <= restart_busy;
        tile_free_valid[tile]  <= free_valid;
        tile_claim_valid[tile] <= claim_out_valid;
        tile_start_valid[tile] <= start_out_valid;
        tile_credit[tile]      <= word_credit[tile];
        tile_stat_sel[tile]    <= stat_sel;
      end
    end

    // The crossing count, the accept range and the pileup limit are loaded only when they change.
    logic count_enable;
    logic count_clk;

    assign count_enable = (crossing != tile_crossing[tile]) || (cfg_accept != tile_accept[tile])
                          || (cfg_pileup != tile_pileup[tile]);

    rwb_clock_gate u_count_gate (
      .clk         (clk_core),
      .enable      (count_enable),
      .test_enable (scan_en),
      .reset_n     (core_reset_n),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk or negedge core_reset_n) begin
      if (!core_reset_n) begin
        tile_crossing[tile] <= '0;
        tile_accept[tile]   <= '0;
        tile_pileup[tile]   <= '0;
      end else begin
        tile_crossing[tile] <= crossing;
        tile_accept[tile]   <= cfg_accept;
        tile_pileup[tile]   <= cfg_pileup;
      end
    end

    logic toward_enable;
    logic toward_clk;

    assign toward_enable = free_valid || claim_out_valid || start_out_valid;

    rwb_clock_gate u_toward_gate (
      .clk         (clk_core),
      .enable      (toward_enable),
      .test_enable (scan_en),
      .reset_n     (core_reset_n),
      .gated_clk   (toward_clk)
    );

    always_ff @(posedge toward_clk) begin
      if (free_valid) begin
        tile_free_index[tile] <= free_index;
        tile_free_turn[tile]  <= free_turn;
      end
      if (claim_out_valid) begin
        tile_claim_id[tile]    <= claim_out_id;
        tile_claim_first[tile] <= claim_out_first;
        tile_claim_width[tile] <= claim_out_width;
      end
      if (start_out_valid) begin
        tile_start_id[tile] <= start_out_id;
      end
    end

    // FROM THE TILE
    always_ff @(posedge clk_core or negedge core_reset_n) begin
      if (!core_reset_n) begin
        size_valid[tile] <= 1'b0;
        word_valid[tile] <= 1'b0;
      end else begin
        size_valid[tile] <= tile_size_valid[tile];
        word_valid[tile] <= tile_rd_valid[tile];
      end
    end

    // The selected counter is loaded only when it changes.
    logic stat_enable;
    logic stat_clk;

    assign stat_enable = tile_stat_data[tile] != stat_data[tile];

    rwb_clock_gate u_stat_gate (
      .clk         (clk_core),
      .enable      (stat_enable),
      .test_enable (scan_en),
      .reset_n     (core_reset_n),
      .gated_clk   (stat_clk)
    );

    always_ff @(posedge stat_clk or negedge core_reset_n) begin
      if (!core_reset_n) begin
        stat_data[tile] <= '0;
      end else begin
        stat_data[tile] <= tile_stat_data[tile];
      end
    end

    logic from_enable;
    logic from_clk;

    assign from_enable = tile_size_valid[tile] || tile_rd_valid[tile];

    rwb_clock_gate u_from_gate (
      .clk         (clk_core),
      .enable      (from_enable),
      .test_enable (scan_en),
      .reset_n     (core_reset_n),
      .gated_clk   (from_clk)
    );

    always_ff @(posedge from_clk) begin
      if (tile_size_valid[tile]) begin
        size_id[tile]    <= tile_size_id[tile];
        size_hits[tile]  <= tile_size_hits[tile];
        size_flags[tile] <= tile_size_flags[tile];
      end
      if (tile_rd_valid[tile]) begin
        word_id[tile]   <= tile_rd_id[tile];
        word_data[tile] <= tile_rd_data[tile];
      end
    end
  end

  // ===========================================================================
  // TILES
  // ===========================================================================

  rwb_tile u_tile0 (
    .clk_core        (clk_core),
    .clk_hit         (clk_hit),
    .rst_core_n      (tile_core_reset_n[0]),
    .rst_hit_n       (hit_reset_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[10:7]),
    .scan_out        (tile_scan_out[0]),
    .tile_id         (2'd0),
    .hit_valid       (hit_valid[1:0]),
    .hit_data        (hit_data[63:0]),
    .bin_crossing    (tile_crossing[0]),
    .bin_restart     (tile_restart[0]),
    .bin_free_valid  (tile_free_valid[0]),
    .bin_free_index  (tile_free_index[0]),
    .bin_free_turn   (tile_free_turn[0]),
    .cfg_accept      (tile_accept[0]),
    .cfg_pileup      (tile_pileup[0]),
    .win_claim_valid (tile_claim_valid[0]),
    .win_claim_id    (tile_claim_id[0]),
    .win_claim_first (tile_claim_first[0]),
    .win_claim_width (tile_claim_width[0]),
    .win_size_valid  (tile_size_valid[0]),
    .win_size_id     (tile_size_id[0]),
    .win_size_hits   (tile_size_hits[0]),
    .win_size_flags  (tile_size_flags[0]),
    .win_start_valid (tile_start_valid[0]),
    .win_start_id    (tile_start_id[0]),
    .rd_valid        (tile_rd_valid[0]),
    .rd_id           (tile_rd_id[0]),
    .rd_data         (tile_rd_data[0]),
    .rd_credit       (tile_credit[0]),
    .stat_sel        (tile_stat_sel[0]),
    .stat_data       (tile_stat_data[0])
  );

  rwb_tile u_tile1 (
    .clk_core        (clk_core),
    .clk_hit         (clk_hit),
    .rst_core_n      (tile_core_reset_n[1]),
    .rst_hit_n       (hit_reset_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[14:11]),
    .scan_out        (tile_scan_out[1]),
    .tile_id         (2'd1),
    .hit_valid       (hit_valid[3:2]),
    .hit_data        (hit_data[127:64]),
    .bin_crossing    (tile_crossing[1]),
    .bin_restart     (tile_restart[1]),
    .bin_free_valid  (tile_free_valid[1]),
    .bin_free_index  (tile_free_index[1]),
    .bin_free_turn   (tile_free_turn[1]),
    .cfg_accept      (tile_accept[1]),
    .cfg_pileup      (tile_pileup[1]),
    .win_claim_valid (tile_claim_valid[1]),
    .win_claim_id    (tile_claim_id[1]),
    .win_claim_first (tile_claim_first[1]),
    .win_claim_width (tile_claim_width[1]),
    .win_size_valid  (tile_size_valid[1]),
    .win_size_id     (tile_size_id[1]),
    .win_size_hits   (tile_size_hits[1]),
    .win_size_flags  (tile_size_flags[1]),
    .win_start_valid (tile_start_valid[1]),
    .win_start_id    (tile_start_id[1]),
    .rd_valid        (tile_rd_valid[1]),
    .rd_id           (tile_rd_id[1]),
    .rd_data         (tile_rd_data[1]),
    .rd_credit       (tile_credit[1]),
    .stat_sel        (tile_stat_sel[1]),
    .stat_data       (tile_stat_data[1])
  );

  rwb_tile u_tile2 (
    .clk_core        (clk_core),
    .clk_hit         (clk_hit),
    .rst_core_n      (tile_core_reset_n[2]),
    .rst_hit_n       (hit_reset_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[18:15]),
    .scan_out        (tile_scan_out[2]),
    .tile_id         (2'd2),
    .hit_valid       (hit_valid[5:4]),
    .hit_data        (hit_data[191:128]),
    .bin_crossing    (tile_crossing[2]),
    .bin_restart     (tile_restart[2]),
    .bin_free_valid  (tile_free_valid[2]),
    .bin_free_index  (tile_free_index[2]),
    .bin_free_turn   (tile_free_turn[2]),
    .cfg_accept      (tile_accept[2]),
    .cfg_pileup      (tile_pileup[2]),
    .win_claim_valid (tile_claim_valid[2]),
    .win_claim_id    (tile_claim_id[2]),
    .win_claim_first (tile_claim_first[2]),
    .win_claim_width (tile_claim_width[2]),
    .win_size_valid  (tile_size_valid[2]),
    .win_size_id     (tile_size_id[2]),
    .win_size_hits   (tile_size_hits[2]),
    .win_size_flags  (tile_size_flags[2]),
    .win_start_valid (tile_start_valid[2]),
    .win_start_id    (tile_start_id[2]),
    .rd_valid        (tile_rd_valid[2]),
    .rd_id           (tile_rd_id[2]),
    .rd_data         (tile_rd_data[2]),
    .rd_credit       (tile_credit[2]),
    .stat_sel        (tile_stat_sel[2]),
    .stat_data       (tile_stat_data[2])
  );

  rwb_tile u_tile3 (
    .clk_core        (clk_core),
    .clk_hit         (clk_hit),
    .rst_core_n      (tile_core_reset_n[3]),
    .rst_hit_n       (hit_reset_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[22:19]),
    .scan_out        (tile_scan_out[3]),
    .tile_id         (2'd3),
    .hit_valid       (hit_valid[7:6]),
    .hit_data        (hit_data[255:192]),
    .bin_crossing    (tile_crossing[3]),
    .bin_restart     (tile_restart[3]),
    .bin_free_valid  (tile_free_valid[3]),
    .bin_free_index  (tile_free_index[3]),
    .bin_free_turn   (tile_free_turn[3]),
    .cfg_accept      (tile_accept[3]),
    .cfg_pileup      (tile_pileup[3]),
    .win_claim_valid (tile_claim_valid[3]),
    .win_claim_id    (tile_claim_id[3]),
    .win_claim_first (tile_claim_first[3]),
    .win_claim_width (tile_claim_width[3]),
    .win_size_valid  (tile_size_valid[3]),
    .win_size_id     (tile_size_id[3]),
    .win_size_hits   (tile_size_hits[3]),
    .win_size_flags  (tile_size_flags[3]),
    .win_start_valid (tile_start_valid[3]),
    .win_start_id    (tile_start_id[3]),
    .rd_valid        (tile_rd_valid[3]),
    .rd_id           (tile_rd_id[3]),
    .rd_data         (tile_rd_data[3]),
    .rd_credit       (tile_credit[3]),
    .stat_sel        (tile_stat_sel[3]),
    .stat_data       (tile_stat_data[3])
  );

endmodule
