// Random claims and releases against a reference count per bin.
module rwb_overlap_tracker_tb;
  import rwb_pkg::*;

  localparam int CYCLES    = 20000;
  localparam int MAX_LIVE  = 7;

  logic                clk;
  logic                rst_n;
  logic [BIN_BITS-1:0] claim_first;
  logic [3:0]          claim_width;
  logic                claim_valid;
  logic                release_valid;
  logic [BIN_BITS-1:0] release_first;
  logic [3:0]          release_width;
  logic [BINS-1:0]     bin_idle;

  rwb_overlap_tracker dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .claim_first   (claim_first),
    .claim_width   (claim_width),
    .claim_valid   (claim_valid),
    .release_valid (release_valid),
    .release_first (release_first),
    .release_width (release_width),
    .bin_idle      (bin_idle)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // REFERENCE
  int              count [BINS];
  logic [BINS-1:0] pending_release;
  int              live_first [$];
  int              live_width [$];
  int              errors;
  int              claims;
  int              releases;
  int              overlaps;
  int              highest;
  bit              overflow_test;

  function automatic logic [BINS-1:0] range_of(input int first, input int width);
    logic [BINS-1:0] mask;
    mask = '0;
    for (int k = 0; k <= width; k++) begin
      mask[(first + k) % BINS] = 1'b1;
    end
    return mask;
  endfunction

  // STIMULUS
  logic [BIN_BITS-1:0] held_first;
  logic [3:0]          held_width;
  bit                  held_once;

  initial begin
    overflow_test = $test$plusargs("overflow");
    errors          = 0;
    claims          = 0;
    releases        = 0;
    overlaps        = 0;
    highest         = 0;
    pending_release = '0;
    for (int b = 0; b < BINS; b++) begin
      count[b] = 0;
    end
    rst_n         = 1'b1;
    claim_first   = '0;
    claim_width   = '0;
    claim_valid   = 1'b0;
    release_valid = 1'b0;
    release_first = '0;
    release_width = '0;
    held_once     = 1'b0;
    // The reset falls after time zero, so that registers behind a closed clock gate see its edge.
    #1 rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      claim_valid   = 1'b0;
      release_valid = 1'b0;

      if (overflow_test) begin
        // Eight claims of bin 0 with no release must trip the wrap check.
        claim_first = 8'd0;
        claim_width = 4'd0;
        claim_valid = held_once;
        held_once   = 1'b1;
      end else begin
        if (held_once && live_first.size() < MAX_LIVE && $urandom_range(0, 2) == 0) begin
          claim_valid = 1'b1;
        end else if ($urandom_range(0, 3) == 0) begin
          // Half the ranges start near the ring's wrap, so counts stack up.
          claim_first = ($urandom_range(0, 1) == 0) ? 8'(250 + $urandom_range(0, 9)) : 8'($urandom_range(0, 255));
          claim_width = 4'($urandom_range(0, 15));
          held_once   = 1'b0;
        end
        if (!claim_valid && !held_once) begin
          held_once = 1'b1;
        end else if (claim_valid) begin
          held_once = 1'b1;
        end
        if (live_first.size() > 0 && $urandom_range(0, 2) == 0) begin
          int pick;
          pick          = $urandom_range(0, live_first.size() - 1);
          release_valid = 1'b1;
          release_first = 8'(live_first[pick]);
          release_width = 4'(live_width[pick]);
          live_first.delete(pick);
          live_width.delete(pick);
        end
      end
      if (claim_valid) begin
        live_first.push_back(int'(claim_first));
        live_width.push_back(int'(claim_width));
      end
    end

    $display("tracker: %0d claims, %0d releases, %0d cycles with both on one bin, highest count %0d",
             claims, releases, overlaps, highest);
    if (highest != MAX_LIVE) begin
      errors++;
      $display("error: the counts never reached %0d", MAX_LIVE);
    end
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

  // CHECK AND UPDATE
  // The claim counts at its own edge, the release one edge later.
  always @(posedge clk) begin
    if (rst_n) begin
      logic [BINS-1:0] claim_mask;
      logic [BINS-1:0] expected;
      claim_mask = claim_valid ? range_of(int'(claim_first), int'(claim_width)) : '0;
      for (int b = 0; b < BINS; b++) begin
        expected[b] = (count[b] == 0) && !claim_mask[b];
      end
      if (bin_idle !== expected) begin
        errors++;
        if (errors < 10) begin
          $display("error at %0t: bin_idle %h expected %h", $time, bin_idle, expected);
        end
      end
      if ((claim_mask & pending_release) != '0) begin
        overlaps++;
      end
      for (int b = 0; b < BINS; b++) begin
        count[b] = count[b] + int'(claim_mask[b]) - int'(pending_release[b]);
        if (count[b] > highest) begin
          highest = count[b];
        end
      end
      claims   += int'(claim_valid);
      releases += int'(|pending_release);
      pending_release = release_valid ? range_of(int'(release_first), int'(release_width)) : '0;
    end
  end

endmodule
