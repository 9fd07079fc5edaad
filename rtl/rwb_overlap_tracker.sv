// Reference count of the windows that hold each bin of the ring.
module rwb_overlap_tracker
  import rwb_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic [BIN_BITS-1:0] claim_first,
  input  logic [3:0]          claim_width,    // width - 1
  input  logic                claim_valid,

  input  logic                release_valid,
  input  logic [BIN_BITS-1:0] release_first,
  input  logic [3:0]          release_width,  // width - 1

  output logic [BINS-1:0]     bin_idle
);

  localparam int GROUPS      = 16;
  localparam int GROUP_BINS  = BINS / GROUPS;
  localparam int REF_BITS    = 3;

  function automatic logic [BINS-1:0] range_mask(input logic [BIN_BITS-1:0] first,
                                                 input logic [3:0]          width);
    logic [BINS-1:0]     mask;
    logic [BIN_BITS-1:0] distance;
    for (int b = 0; b < BINS; b++) begin
      distance = BIN_BITS'(b) - first;
      mask[b]  = (distance[BIN_BITS-1:4] == '0) && (distance[3:0] <= width);
    end
    return mask;
  endfunction

  // CLAIM RANGE
  // The candidate range is decoded while it waits, so a claim only adds the
  // stored mask. A claim must therefore see its range for one cycle first.
  logic [BIN_BITS-1:0] claim_first_q;
  logic [3:0]          claim_width_q;
  logic [BINS-1:0]     claim_mask_q;
  logic                claim_range_new;

  logic                clk_claim;

  assign claim_range_new = (claim_first != claim_first_q) || (claim_width != claim_width_q);

  rwb_clock_gate u_claim_gate (
    .clk         (clk),
    .enable      (claim_range_new),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gated_clk   (clk_claim)
  );

  always_ff @(posedge clk_claim or negedge rst_n) begin
    if (!rst_n) begin
      claim_first_q <= '0;
      claim_width_q <= '0;
      claim_mask_q  <= BINS'(1);
    end else if (claim_range_new) begin
      claim_first_q <= claim_first;
      claim_width_q <= claim_width;
      claim_mask_q  <= range_mask(claim_first, claim_width);
    end
  end

  // RELEASE RANGE
  // A release is applied one cycle late from its registered mask. The delay
  // only holds bins longer, and a context freed by the release cannot be
  // claimed again before the count has dropped.
  logic                release_pending_q;
  logic [BINS-1:0]     release_mask_q;
  logic                clk_release;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_pending_q <= 1'b0;
    end else begin
      release_pending_q <= release_valid;
    end
  end

  rwb_clock_gate u_release_gate (
    .clk         (clk),
    .enable      (release_valid),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gated_clk   (clk_release)
  );

  always_ff @(posedge clk_release or negedge rst_n) begin
    if (!rst_n) begin
      release_mask_q <= '0;
    end else if (release_valid) begin
      release_mask_q <= range_mask(release_first, release_width);
    end
  end

  // REFERENCE COUNTS
  logic [BINS-1:0]               claim_hit;
  logic [BINS-1:0]               release_hit;
  logic [BINS-1:0][REF_BITS-1:0] count_q;
  logic [BINS-1:0][REF_BITS-1:0] count_next;
  logic [GROUPS-1:0]             group_active;

  assign claim_hit   = claim_valid ? claim_mask_q : '0;
  assign release_hit = release_pending_q ? release_mask_q : '0;

  always_comb begin
    for (int b = 0; b < BINS; b++) begin
      if (claim_hit[b] && !release_hit[b]) begin
        count_next[b] = count_q[b] + REF_BITS'(1);
      end else if (release_hit[b] && !claim_hit[b]) begin
        count_next[b] = count_q[b] - REF_BITS'(1);
      end else begin
        count_next[b] = count_q[b];
      end
    end
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_active[g] = |(claim_hit[g*GROUP_BINS +: GROUP_BINS] | release_hit[g*GROUP_BINS +: GROUP_BINS]);
    end
  end

  // Each group of 16 bins has a separate clock gate, open for a claim or release
  // that touches the group.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic                                clk_group;
    logic [GROUP_BINS-1:0][REF_BITS-1:0] count_group_q;

    rwb_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_active[g]),
      .test_enable (scan_en),
      .reset_n     (rst_n),
      .gated_clk   (clk_group)
    );

    always_ff @(posedge clk_group or negedge rst_n) begin
      if (!rst_n) begin
        count_group_q <= '0;
      end else if (group_active[g]) begin
        count_group_q <= count_next[g*GROUP_BINS +: GROUP_BINS];
      end
    end

    assign count_q[g*GROUP_BINS +: GROUP_BINS] = count_group_q;
  end

  // IDLE BINS
  // A bin claimed in this cycle is already held, so the reclaimer never
  // frees it in the cycle the tiles are told of the claim.
  always_comb begin
    for (int b = 0; b < BINS; b++) begin
      bin_idle[b] = (count_q[b] == '0) && !claim_hit[b];
    end
  end

  // CHECKS
  function automatic logic count_wraps(input logic [BINS-1:0][REF_BITS-1:0] count,
                                       input logic [BINS-1:0]               up,
                                       input logic [BINS-1:0]               down);
    logic wraps;
    wraps = 1'b0;
    for (int b = 0; b < BINS; b++) begin
      if (up[b] && !down[b] && count[b] == '1) begin
        wraps = 1'b1;
      end
      if (down[b] && !up[b] && count[b] == '0) begin
        wraps = 1'b1;
      end
    end
    return wraps;
  endfunction

  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) !count_wraps(count_q, claim_hit, release_hit))
    else $error("reference count wraps");

  assert property (@(posedge clk) disable iff (!rst_n) !(claim_valid && claim_range_new))
    else $error("claim range was not held for a cycle before the claim");
  /* verilator lint_on SYNCASYNCNET */

endmodule
