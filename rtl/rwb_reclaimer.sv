// Frees the bins of the ring for their next turn once no window can need them.
module rwb_reclaimer
  import rwb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [COUNT_BITS-1:0] crossing,
  input  logic [7:0]            cfg_offset,
  input  logic                  hold_valid,
  input  logic [COUNT_BITS-1:0] hold_crossing,    // oldest trigger not yet claimed
  input  logic                  restart_request,
  input  logic [BINS-1:0]       bin_idle,

  output logic                  restart_busy,
  output logic [COUNT_BITS-1:0] horizon,          // crossing - OFFSET
  output logic                  free_valid,
  output logic [BIN_BITS-1:0]   free_index,
  output logic [TURN_BITS-1:0]  free_turn
);

  typedef enum logic [1:0] {
    WAIT_REQUEST,
    DRAIN,
    SWEEP,
    RUN
  } state_t;

  localparam int GROUPS     = 16;
  localparam int GROUP_BINS = BINS / GROUPS;

  // The lowest set bit as a one-hot, in two levels of four so that no bit waits on a
  // chain through the bits below it.
  function automatic logic [15:0] lowest_of_16(input logic [15:0] bits);
    logic [3:0] quad_any;
    for (int q = 0; q < 4; q++) begin
      quad_any[q] = |bits[4*q +: 4];
    end
    for (int i = 0; i < 16; i++) begin
      lowest_of_16[i] = bits[i] && ((quad_any & 4'((5'd1 << (i / 4)) - 5'd1)) == 4'd0)
                        && ((bits[4*(i/4) +: 4] & 4'((5'd1 << (i % 4)) - 5'd1)) == 4'd0);
    end
  endfunction

  function automatic logic [3:0] index_of_16(input logic [15:0] one_hot);
    for (int k = 0; k < 4; k++) begin
      logic [15:0] column;
      for (int i = 0; i < 16; i++) begin
        column[i] = i[k];
      end
      index_of_16[k] = |(one_hot & column);
    end
  endfunction

  state_t                state_q;
  logic [COUNT_BITS-1:0] pass_q;          // next crossing to pass, bins hold pass_q .. pass_q + 255
  logic [BIN_BITS-1:0]   pass_bin_q;      // copy of pass_q[7:0] for the pick's second cycle
  logic                  hold_valid_q;
  logic [COUNT_BITS-1:0] hold_first_q;
  logic                  all_idle_q;

  // LIMITS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      horizon      <= '0;
      hold_valid_q <= 1'b0;
      hold_first_q <= '0;
      all_idle_q   <= 1'b0;
    end else begin
      horizon      <= crossing - COUNT_BITS'(cfg_offset);
      hold_valid_q <= hold_valid;
      hold_first_q <= hold_crossing - COUNT_BITS'(cfg_offset);
      all_idle_q   <= &bin_idle;
    end
  end

  // NORMAL PASS
  // The pass and a deferred bin take turns at the free port when both need
  // it, so that neither a burst of releases nor a pass catching up starves
  // the other. A pass that only defers its bin never waits.
  logic                  open_q;
  logic                  favor_pick_q;
  logic                  pass_open;
  logic                  pass_idle;
  logic                  pass_take;
  logic                  pass_free;
  logic                  pass_defer;
  logic                  pick_ready;
  logic                  pick_free;

  assign pass_open  = (state_q == RUN) && open_q;
  assign pass_idle  = bin_idle[pass_q[BIN_BITS-1:0]];
  assign pass_take  = pass_open && !(pass_idle && pick_ready && favor_pick_q);
  assign pass_free  = pass_take && pass_idle;
  assign pass_defer = pass_take && !pass_idle;
  assign pick_free  = pick_ready && !(pass_open && pass_idle && !favor_pick_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      favor_pick_q <= 1'b0;
    end else if (pass_open && pass_idle && pick_ready) begin
      favor_pick_q <= !favor_pick_q;
    end
  end

  // RESTART SWEEP
  // The sweep starts AHEAD - 255 crossings from the count and frees one bin
  // per cycle until it has passed AHEAD crossings beyond the count. The count
  // moves meanwhile, so this takes more than 256 frees.
  logic [COUNT_BITS-1:0] sweep_lag;
  logic                  sweep_done;
  logic                  sweep_free;

  assign sweep_lag  = pass_q - crossing + COUNT_BITS'(255 - AHEAD);
  assign sweep_done = !sweep_lag[COUNT_BITS-1];
  assign sweep_free = (state_q == SWEEP) && !sweep_done;

  // PASS LIMIT
  // The pass stops short of the count less OFFSET and of the first crossing
  // of the oldest trigger not yet claimed. The comparisons are registered and
  // so one cycle late, which only delays a pass.
  logic [COUNT_BITS-1:0] count_distance;
  logic [COUNT_BITS-1:0] hold_distance;
  logic                  pass_advance;

  assign count_distance = horizon - pass_q;
  assign hold_distance  = hold_first_q - pass_q;
  assign pass_advance   = sweep_free || pass_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q <= 1'b0;
    end else if (pass_advance) begin
      open_q <= !count_distance[COUNT_BITS-1] && (count_distance[COUNT_BITS-2:1] != '0)
             && !(hold_valid_q && (hold_distance[COUNT_BITS-1] || hold_distance[COUNT_BITS-2:1] == '0));
    end else begin
      open_q <= !count_distance[COUNT_BITS-1] && (count_distance[COUNT_BITS-2:0] != '0)
             && !(hold_valid_q && (hold_distance[COUNT_BITS-1] || hold_distance[COUNT_BITS-2:0] == '0));
    end
  end

  // The pointer moves only while draining, sweeping or with the pass open,
  // and the state only on a request or while draining or sweeping.
  logic pass_enable;
  logic clk_pass;

  assign pass_enable = restart_request || (state_q == DRAIN) || (state_q == SWEEP) || pass_open;

  rwb_clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (pass_enable),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gated_clk   (clk_pass)
  );

  always_ff @(posedge clk_pass or negedge rst_n) begin
    if (!rst_n) begin
      state_q       <= WAIT_REQUEST;
      pass_q        <= '0;
      pass_bin_q    <= '0;
    end else if (restart_request) begin
      state_q <= DRAIN;
    end else begin
      case (state_q)
        WAIT_REQUEST: begin
          state_q <= WAIT_REQUEST;
        end
        DRAIN: begin
          if (all_idle_q) begin
            state_q <= SWEEP;
            pass_q     <= crossing + COUNT_BITS'(AHEAD) - COUNT_BITS'(511);
            pass_bin_q <= BIN_BITS'(crossing + COUNT_BITS'(AHEAD) - COUNT_BITS'(511));
          end
        end
        SWEEP: begin
          if (sweep_done) begin
            state_q <= RUN;
          end else begin
            pass_q     <= pass_q + COUNT_BITS'(1);
            pass_bin_q <= pass_bin_q + BIN_BITS'(1);
          end
        end
        RUN: begin
          if (pass_take) begin
            pass_q     <= pass_q + COUNT_BITS'(1);
            pass_bin_q <= pass_bin_q + BIN_BITS'(1);
          end
        end
        default: begin
          state_q <= WAIT_REQUEST;
        end
      endcase
    end
  end

  assign restart_busy = (state_q != RUN);

  // DEFERRED BINS
  // A bin passed while a window holds it waits here for its release. Its new
  // turn is taken from the pass pointer when it is freed, so a bin held for
  // more than one turn still gets the turn after its latest pass.
  logic [BINS-1:0]     deferred_q;
  logic [BINS-1:0]     deferred_next;
  logic                pick_valid_q;
  logic [BIN_BITS-1:0] pick_q;
  logic [BIN_BITS-1:0] pick_bin_q;              // copy of pick_q for the pick's second cycle
  logic [BINS-1:0]     pick_mask;
  logic [BINS-1:0]     pass_mask;
  logic [BINS-1:0]     candidates;

  assign pick_ready = (state_q == RUN) && pick_valid_q && deferred_q[pick_q] && bin_idle[pick_q];

  always_comb begin
    deferred_next = deferred_q;
    if (state_q == DRAIN) begin
      deferred_next = '0;
    end
    if (pass_defer) begin
      deferred_next[pass_q[BIN_BITS-1:0]] = 1'b1;
    end
    if (pass_free) begin
      deferred_next[pass_q[BIN_BITS-1:0]] = 1'b0;
    end
    if (pick_free) begin
      deferred_next[pick_q] = 1'b0;
    end
  end

  // The bin at the pass pointer is left to the pass, and the bin being
  // freed now is not picked again.
  always_comb begin
    pick_mask = '0;
    if (pick_valid_q) begin
      pick_mask[pick_q] = 1'b1;
    end
    pass_mask                        = '0;
    pass_mask[pass_q[BIN_BITS-1:0]]  = 1'b1;
  end

  // Bins at or above the pass pointer were passed a turn earlier than those
  // below it, so they go first.
  logic [BINS-1:0] older;

  always_comb begin
    for (int b = 0; b < BINS; b++) begin
      older[b] = BIN_BITS'(b) >= pass_q[BIN_BITS-1:0];
    end
  end

  assign candidates = deferred_q & bin_idle & ~pick_mask & ~pass_mask;

  // The pick takes two cycles. The first registers the candidates and which groups
  // of 16 bins hold one. The second takes the group, oldest first, and the lowest
  // bin in it, after it has taken out the bins at the pass pointer and at the pick
  // of that cycle, which the registered candidates cannot know yet.
  logic [BINS-1:0]        candidates_q;
  logic [GROUPS-1:0]      group_older_q;
  logic [GROUPS-1:0]      group_any_q;
  logic                   use_older;        // some candidate is at or above the pass

  // GROUP GATES
  // Each group of 16 bins keeps its deferred bits and its registered
  // candidates behind one gate. A group only changes on a drain, on the pass
  // or the pick in that group, or while it holds a deferred bin or a
  // registered candidate. Otherwise its candidates are zero and stay zero.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic                  group_enable;
    logic                  clk_group;
    logic [GROUP_BINS-1:0] deferred_group_q;
    logic [GROUP_BINS-1:0] candidates_group_q;
    logic                  older_group_q;
    logic                  any_group_q;

    assign group_enable = (state_q == DRAIN)
                       || (pass_open && pass_bin_q[BIN_BITS-1:4] == 4'(g))
                       || ((state_q == RUN) && pick_valid_q && pick_bin_q[BIN_BITS-1:4] == 4'(g))
                       || (deferred_q[g*GROUP_BINS +: GROUP_BINS] != '0)
                       || group_any_q[g];

    rwb_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_enable),
      .test_enable (scan_en),
      .reset_n     (rst_n),
      .gated_clk   (clk_group)
    );

    always_ff @(posedge clk_group or negedge rst_n) begin
      if (!rst_n) begin
        deferred_group_q   <= '0;
        candidates_group_q <= '0;
        older_group_q      <= 1'b0;
        any_group_q        <= 1'b0;
      end else begin
        deferred_group_q   <= deferred_next[g*GROUP_BINS +: GROUP_BINS];
        candidates_group_q <= candidates[g*GROUP_BINS +: GROUP_BINS];
        older_group_q      <= |(candidates[g*GROUP_BINS +: GROUP_BINS] & older[g*GROUP_BINS +: GROUP_BINS]);
        any_group_q        <= |candidates[g*GROUP_BINS +: GROUP_BINS];
      end
    end

    assign deferred_q[g*GROUP_BINS +: GROUP_BINS]   = deferred_group_q;
    assign candidates_q[g*GROUP_BINS +: GROUP_BINS] = candidates_group_q;
    assign group_older_q[g]                         = older_group_q;
    assign group_any_q[g]                           = any_group_q;
  end

  logic [GROUPS-1:0]      group_choice;     // one-hot
  logic [GROUPS-1:0]      group_found;
  logic [GROUPS-1:0][3:0] group_low;
  logic                   choice_found;
  logic [3:0]             choice_low;

  // Masks within a group, from the low half of each pointer
  logic [GROUP_BINS-1:0] pass_in_group;
  logic [GROUP_BINS-1:0] pass_and_above;
  logic [GROUP_BINS-1:0] pick_in_group;

  assign pass_in_group  = GROUP_BINS'(1) << pass_bin_q[3:0];
  assign pass_and_above = {GROUP_BINS{1'b1}} << pass_bin_q[3:0];
  assign pick_in_group  = pick_valid_q ? (GROUP_BINS'(1) << pick_bin_q[3:0]) : '0;

  // Only the group of the pass pointer holds bins on both sides of it, so only that
  // group needs a second search for its bins at or above the pointer.
  logic [GROUP_BINS-1:0] pass_group_bits;
  logic                  pass_group_chosen;

  always_comb begin
    pass_group_bits = '0;
    for (int g = 0; g < GROUPS; g++) begin
      logic [GROUP_BINS-1:0] bits;
      bits = candidates_q[g*GROUP_BINS +: GROUP_BINS]
             & ~((pick_bin_q[BIN_BITS-1:4] == 4'(g)) ? pick_in_group : '0)
             & ~((pass_bin_q[BIN_BITS-1:4] == 4'(g)) ? pass_in_group : '0);
      if (pass_bin_q[BIN_BITS-1:4] == 4'(g)) begin
        pass_group_bits = bits & pass_and_above;
      end
      group_found[g] = bits != '0;
      group_low[g]   = index_of_16(lowest_of_16(bits));
    end

    use_older         = group_older_q != '0;
    group_choice      = lowest_of_16(use_older ? group_older_q : group_any_q);
    pass_group_chosen = use_older && (group_choice == (GROUPS'(1) << pass_bin_q[BIN_BITS-1:4]));
    if (pass_group_chosen) begin
      choice_found = pass_group_bits != '0;
      choice_low   = index_of_16(lowest_of_16(pass_group_bits));
    end else begin
      choice_found = |(group_choice & group_found);
      choice_low   = '0;
      for (int g = 0; g < GROUPS; g++) begin
        choice_low = choice_low | (group_choice[g] ? group_low[g] : 4'd0);
      end
    end
  end

  // With no registered candidate the pick loads zeros, so its gate stays
  // closed once the pick is zero.
  logic pick_enable;
  logic clk_pick;

  assign pick_enable = (group_any_q != '0) || pick_valid_q || (pick_q != '0);

  rwb_clock_gate u_pick_gate (
    .clk         (clk),
    .enable      (pick_enable),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gated_clk   (clk_pick)
  );

  always_ff @(posedge clk_pick or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid_q <= 1'b0;
      pick_q       <= '0;
      pick_bin_q   <= '0;
    end else begin
      pick_valid_q <= choice_found;
      pick_q       <= {index_of_16(group_choice), choice_low};
      pick_bin_q   <= {index_of_16(group_choice), choice_low};
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
                   (pass_bin_q == pass_q[BIN_BITS-1:0]) && (pick_bin_q == pick_q))
    else $error("pointer copies of the pick differ from their pointers");

  // FREE PORT
  logic [TURN_BITS-1:0] pass_turn;
  logic [TURN_BITS-1:0] pick_turn;
  logic                 free_enable;
  logic                 clk_free;

  assign pass_turn = pass_q[BIN_BITS +: TURN_BITS] + TURN_BITS'(1);
  assign pick_turn = (pick_q < pass_q[BIN_BITS-1:0]) ? pass_turn : pass_q[BIN_BITS +: TURN_BITS];

  assign free_enable = (state_q == SWEEP) || pass_open || ((state_q == RUN) && pick_valid_q) || free_valid;

  rwb_clock_gate u_free_gate (
    .clk         (clk),
    .enable      (free_enable),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gated_clk   (clk_free)
  );

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
      free_index <= '0;
      free_turn  <= '0;
    end else begin
      free_valid <= sweep_free || pass_free || pick_free;
      if (state_q == SWEEP || pass_free) begin
        free_index <= pass_q[BIN_BITS-1:0];
        free_turn  <= pass_turn;
      end else if (pick_free) begin
        free_index <= pick_q;
        free_turn  <= pick_turn;
      end
    end
  end

endmodule
