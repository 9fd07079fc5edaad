// Bin writer: judges lane hits, keeps the 256 bin states and issues stored hits to the banks.
module rwb_bin_writer
  import rwb_pkg::*;
(
  input  logic                  clk,
  /* verilator lint_off SYNCASYNCNET */      // the checks below are disabled in reset
  input  logic                  rst_n,
  /* verilator lint_on SYNCASYNCNET */

  input  logic [LANES-1:0]      hit_valid,
  input  logic [LANES*32-1:0]   hit_data,
  output logic [LANES-1:0]      hit_take,

  input  logic [11:0]           crossing,    // core crossing count t[11:0]
  input  logic                  restart,
  input  logic [3:0]            accept,
  input  logic                  free_valid,
  input  logic [BIN_BITS-1:0]   free_index,
  input  logic [TURN_BITS-1:0]  free_turn,

  output logic [BANKS-1:0]      wq_valid,
  output logic [BANKS*8-1:0]    wq_addr,
  output logic [BANKS-1:0]      wq_half,
  output logic [BANKS*32-1:0]   wq_data,
  input  logic [BANKS-1:0]      wq_room,

  output logic [BINS*4-1:0]     bin_count,
  output logic [BINS-1:0]       bin_overflow,
  output logic [BINS-1:0]       bin_lost,
  output logic [BINS*TURN_BITS-1:0] bin_turn,

  output logic [1:0]            late_count,  // drops and stores of the last cycle
  output logic [1:0]            overflow_count,
  output logic [1:0]            lost_count,
  output logic [1:0]            stored_count,
  output logic                  busy
);

  // ===========================================================================
  // BIN STATE
  // ===========================================================================

  logic [3:0]           count     [BINS];
  logic [TURN_BITS-1:0] turn      [BINS];
  logic [BINS-1:0]      overflow;
  logic [BINS-1:0]      lost;
  logic [BINS-1:0]      lost_next;

  // Updates decided in the previous cycle, written into the bin state at the next
  // edge. A lane entry carries the bin's count and turn after that cycle, the free
  // already applied.
  logic [LANES-1:0]     update_valid;
  logic [7:0]           update_bin          [LANES];
  logic [3:0]           update_count        [LANES];
  logic [TURN_BITS-1:0] update_turn         [LANES];
  logic [LANES-1:0]     update_set_overflow;
  logic [LANES-1:0]     update_set_lost;
  logic [LANES-1:0]     update_set_lost_next;
  logic                 update_free;
  logic [7:0]           update_free_bin;
  logic [TURN_BITS-1:0] update_free_turn;
  logic                 update_free_sets_lost;
  logic                 update_free_keeps_next;

  logic [BINS-1:0] freeing;
  logic [BINS-1:0] lane0_update;
  logic [BINS-1:0] lane1_update;

  always_comb begin
    for (int b = 0; b < BINS; b++) begin
      freeing[b]      = update_free && (update_free_bin == 8'(b));
      lane0_update[b] = update_valid[0] && (update_bin[0] == 8'(b));
      lane1_update[b] = update_valid[1] && (update_bin[1] == 8'(b));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < BINS; b++) begin
        count[b] <= 4'd0;
        turn[b]  <= '0;
      end
      overflow  <= '0;
      lost      <= '0;
      lost_next <= '0;
    end else begin
      for (int b = 0; b < BINS; b++) begin
        if (lane0_update[b]) begin
          count[b] <= update_count[0];
        end else if (lane1_update[b]) begin
          count[b] <= update_count[1];
        end else if (freeing[b]) begin
          count[b] <= 4'd0;
        end

        // Only a free changes a turn. A lane's update carries the turn after the free,
        // which the free port writes at the same edge, so the lanes need no turn port.
        if (freeing[b]) begin
          turn[b] <= update_free_turn;
        end

        overflow[b]  <= (freeing[b] ? 1'b0 : overflow[b])
                        | (lane0_update[b] && update_set_overflow[0])
                        | (lane1_update[b] && update_set_overflow[1]);
        lost[b]      <= (freeing[b] ? (lost_next[b] && update_free_sets_lost) : lost[b])
                        | (lane0_update[b] && update_set_lost[0])
                        | (lane1_update[b] && update_set_lost[1]);
        lost_next[b] <= (freeing[b] ? (lost_next[b] && update_free_keeps_next) : lost_next[b])
                        | (lane0_update[b] && update_set_lost_next[0])
                        | (lane1_update[b] && update_set_lost_next[1]);
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BINS; b++) begin
      bin_count[4*b +: 4]                 = count[b];
      bin_turn[TURN_BITS*b +: TURN_BITS]  = turn[b];
    end
  end

  assign bin_overflow = overflow;
  assign bin_lost     = lost;

  // ===========================================================================
  // JUDGE AND READ (lane output register to the allocation registers)
  // ===========================================================================

  // Allocation registers, one hit per lane
  logic [LANES-1:0]     alloc_valid;
  logic [31:0]          alloc_hit           [LANES];
  logic [TURN_BITS-1:0] alloc_hit_turn      [LANES];
  logic [LANES-1:0]     alloc_late;
  logic [LANES-1:0]     alloc_restart;
  logic [3:0]           alloc_base_count    [LANES];
  logic [TURN_BITS-1:0] alloc_base_turn     [LANES];
  logic [LANES-1:0]     alloc_from_lane0;    // bin state comes from this cycle's updates
  logic [LANES-1:0]     alloc_from_lane1;
  logic [LANES-1:0]     alloc_from_free;

  logic [LANES-1:0]     hold;                // lane keeps its hit for the next cycle

  logic [7:0]           judge_bin           [LANES];
  logic [7:0]           distance            [LANES];
  logic [LANES-1:0]     in_range;
  logic [TURN_BITS-1:0] judge_turn          [LANES];
  logic [3:0]           read_count          [LANES];
  logic [TURN_BITS-1:0] read_turn           [LANES];

  logic [TURN_BITS-1:0] turn_now;
  logic [TURN_BITS-1:0] turn_next;
  logic [TURN_BITS-1:0] turn_previous;

  assign turn_now      = crossing[11:8];
  assign turn_next     = crossing[11:8] + 4'd1;
  assign turn_previous = crossing[11:8] - 4'd1;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic borrow;
      logic from_lane0;
      logic from_lane1;
      logic from_free;

      judge_bin[l] = hit_data[32*l + HIT_CROSSING_LSB +: 8];
      {borrow, distance[l]} = {1'b0, judge_bin[l]} - {1'b0, crossing[7:0]};
      in_range[l] = ($signed(distance[l]) <= $signed(8'(AHEAD))) && ($signed(distance[l]) >= -$signed({4'd0, accept}));

      // The distance wraps the low byte, so the turn steps when the byte wrapped.
      if (!distance[l][7] && borrow) begin
        judge_turn[l] = turn_next;
      end else if (distance[l][7] && !borrow) begin
        judge_turn[l] = turn_previous;
      end else begin
        judge_turn[l] = turn_now;
      end

      // The bin state is read before the pending updates land, so they are forwarded.
      from_lane0 = update_valid[0] && (update_bin[0] == judge_bin[l]);
      from_lane1 = update_valid[1] && (update_bin[1] == judge_bin[l]);
      from_free  = update_free && (update_free_bin == judge_bin[l]);
      if (from_lane0) begin
        read_count[l] = update_count[0];
        read_turn[l]  = update_turn[0];
      end else if (from_lane1) begin
        read_count[l] = update_count[1];
        read_turn[l]  = update_turn[1];
      end else if (from_free) begin
        read_count[l] = 4'd0;
        read_turn[l]  = update_free_turn;
      end else begin
        read_count[l] = count[judge_bin[l]];
        read_turn[l]  = turn[judge_bin[l]];
      end
    end
  end

  assign hit_take = hit_valid & ~hold;

  // ===========================================================================
  // ALLOCATE
  // ===========================================================================

  logic [7:0]           alloc_bin           [LANES];
  logic [LANES-1:0]     free_match;
  logic [3:0]           current_count       [LANES];
  logic [TURN_BITS-1:0] current_turn        [LANES];
  logic [3:0]           freed_count         [LANES];
  logic [TURN_BITS-1:0] freed_turn          [LANES];
  logic [LANES-1:0]     judged;
  logic [LANES-1:0]     turn_match;
  logic [3:0]           slot                [LANES];
  logic [1:0]           bank                [LANES];
  logic [LANES-1:0]     candidate;
  logic [LANES-1:0]     room;
  logic [LANES-1:0]     store;
  logic [LANES-1:0]     allocate;
  logic [LANES-1:0]     queue_full;
  logic [LANES-1:0]     bin_full;
  logic [LANES-1:0]     wrong_turn;
  logic [3:0]           count_after         [LANES];
  logic                 same_bin;
  logic                 conflict;
  logic                 lane1_first;         // winner of the next conflict between bins

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      alloc_bin[l] = alloc_hit[l][HIT_CROSSING_LSB +: 8];

      if (alloc_from_lane0[l]) begin
        current_count[l] = update_count[0];
        current_turn[l]  = update_turn[0];
      end else if (alloc_from_lane1[l]) begin
        current_count[l] = update_count[1];
        current_turn[l]  = update_turn[1];
      end else if (alloc_from_free[l]) begin
        current_count[l] = 4'd0;
        current_turn[l]  = update_free_turn;
      end else begin
        current_count[l] = alloc_base_count[l];
        current_turn[l]  = alloc_base_turn[l];
      end

      // A free of the same bin in this cycle is applied before the hit.
      free_match[l]  = free_valid && (free_index == alloc_bin[l]);
      freed_count[l] = free_match[l] ? 4'd0 : current_count[l];
      freed_turn[l]  = free_match[l] ? free_turn : current_turn[l];

      judged[l]     = alloc_valid[l] && !alloc_late[l] && !alloc_restart[l];
      turn_match[l] = free_match[l] ? (alloc_hit_turn[l] == free_turn) : (alloc_hit_turn[l] == current_turn[l]);
    end
  end

  assign same_bin = alloc_valid[0] && alloc_valid[1] && (alloc_bin[0] == alloc_bin[1]);

  // Lane 0 takes slot count and lane 1 the next one when both hit one bin. Both
  // slots of one word share a bank, so lane 1 then waits a cycle when count is even.
  // Lane 1 and both new counts are worked out for every outcome of lane 0 and picked
  // late, because this cycle closes the loop through the update registers.
  logic [3:0] follow_slot;
  logic       follow;                        // lane 1 takes the slot after lane 0's
  logic       follow_candidate;
  logic       follow_room;
  logic       own_candidate;
  logic       own_room;
  logic       same_bank;
  logic [LANES-1:0] step_one;
  logic [LANES-1:0] step_two;

  always_comb begin
    slot[0]      = freed_count[0];
    candidate[0] = judged[0] && turn_match[0] && !slot[0][3];
    bank[0]      = slot[0][2:1];
    room[0]      = wq_room[bank[0]];
    store[0]     = candidate[0] && room[0];

    follow_slot      = freed_count[0] + 4'd1;
    follow_candidate = judged[1] && turn_match[1] && !follow_slot[3];
    follow_room      = wq_room[follow_slot[2:1]];
    own_candidate    = judged[1] && turn_match[1] && !freed_count[1][3];
    own_room         = wq_room[freed_count[1][2:1]];

    follow       = same_bin && store[0];
    slot[1]      = follow ? follow_slot : freed_count[1];
    candidate[1] = follow ? follow_candidate : own_candidate;
    bank[1]      = slot[1][2:1];
    room[1]      = follow ? follow_room : own_room;
    store[1]     = candidate[1] && room[1];
    same_bank    = follow ? !freed_count[0][0] : (freed_count[1][2:1] == freed_count[0][2:1]);
    conflict     = store[0] && store[1] && same_bank;

    allocate[0] = store[0] && !(conflict && !same_bin && lane1_first);
    allocate[1] = store[1] && !(conflict && (same_bin || !lane1_first));
    hold        = store & ~allocate;

    queue_full = candidate & ~room;
    bin_full   = judged & turn_match & {slot[1][3], slot[0][3]};
    wrong_turn = judged & ~turn_match;

    step_two[0] = allocate[0] && same_bin && allocate[1];
    step_one[0] = allocate[0] ^ (same_bin && allocate[1]);
    step_two[1] = step_two[0];
    step_one[1] = allocate[1] ^ (same_bin && allocate[0]);
    for (int l = 0; l < LANES; l++) begin
      if (step_two[l]) begin
        count_after[l] = freed_count[l] + 4'd2;
      end else if (step_one[l]) begin
        count_after[l] = freed_count[l] + 4'd1;
      end else begin
        count_after[l] = freed_count[l];
      end
    end
  end

  // ALLOCATION REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_valid      <= '0;
      alloc_from_lane0 <= '0;
      alloc_from_lane1 <= '0;
      alloc_from_free  <= '0;
      lane1_first      <= 1'b0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (hold[l]) begin
          // A waiting hit reads its bin from its update entry next cycle.
          alloc_from_lane0[l] <= (l == 0);
          alloc_from_lane1[l] <= (l == 1);
          alloc_from_free[l]  <= 1'b0;
        end else begin
          alloc_valid[l]      <= hit_valid[l];
          alloc_from_lane0[l] <= alloc_valid[0] && (alloc_bin[0] == judge_bin[l]);
          alloc_from_lane1[l] <= alloc_valid[1] && (alloc_bin[1] == judge_bin[l]);
          alloc_from_free[l]  <= free_valid && (free_index == judge_bin[l]);
        end
      end
      if (conflict && !same_bin) begin
        lane1_first <= !lane1_first;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (!hold[l]) begin
        alloc_hit[l]        <= hit_data[32*l +: 32];
        alloc_hit_turn[l]   <= judge_turn[l];
        alloc_late[l]       <= !restart && !in_range[l];
        alloc_restart[l]    <= restart;
        alloc_base_count[l] <= read_count[l];
        alloc_base_turn[l]  <= read_turn[l];
      end
    end
  end

  // LOSS AT A FREE
  // A bin can be freed more than one turn late and by more than one turn at once, so lost_next may hold losses of
  // several later turns. A free sets lost only if the latest turn whose hits can have reached the bin by now has
  // not passed the new turn, and keeps lost_next while it lies beyond. That turn trails a timely free's turn by
  // one and leads a late one by at most ten, so both are compared from two turns below it.
  logic [11:0]          free_horizon;
  logic [TURN_BITS-1:0] reached_turn;
  logic [TURN_BITS-1:0] free_lead;

  assign free_horizon = crossing + 12'(AHEAD);
  assign reached_turn = (free_index <= free_horizon[7:0]) ? free_horizon[11:8] : free_horizon[11:8] - 4'd1;
  assign free_lead    = reached_turn - free_turn + 4'd2;

  // UPDATE REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= '0;
      update_free  <= 1'b0;
    end else begin
      update_valid <= alloc_valid;
      update_free  <= free_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      update_bin[l]           <= alloc_bin[l];
      update_count[l]         <= count_after[l];
      update_turn[l]          <= freed_turn[l];
      update_set_overflow[l]  <= bin_full[l];
      update_set_lost[l]      <= queue_full[l] || (alloc_valid[l] && alloc_restart[l]);
      update_set_lost_next[l] <= wrong_turn[l] || (alloc_valid[l] && alloc_restart[l]);
    end
    update_free_bin        <= free_index;
    update_free_turn       <= free_turn;
    update_free_sets_lost  <= free_lead >= 4'd2;
    update_free_keeps_next <= free_lead >= 4'd3;
  end

  // ===========================================================================
  // ISSUE TO THE BANKS
  // ===========================================================================

  logic [LANES-1:0] issue_valid;
  logic [LANES-1:0][1:0] issue_bank;
  logic             issue_half [LANES];
  logic [7:0]       issue_addr [LANES];
  logic [31:0]      issue_data [LANES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= '0;
    end else begin
      issue_valid <= allocate;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      issue_bank[l] <= bank[l];
      issue_half[l] <= slot[l][0];
      issue_addr[l] <= alloc_bin[l];
      issue_data[l] <= alloc_hit[l];
    end
  end

  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      logic lane1;
      lane1 = issue_valid[1] && (issue_bank[1] == 2'(k));
      wq_valid[k]         = (issue_valid[0] && (issue_bank[0] == 2'(k))) || lane1;
      wq_addr[8*k +: 8]   = lane1 ? issue_addr[1] : issue_addr[0];
      wq_half[k]          = lane1 ? issue_half[1] : issue_half[0];
      wq_data[32*k +: 32] = lane1 ? issue_data[1] : issue_data[0];
    end
  end

  // ===========================================================================
  // DROP AND STORE COUNTS
  // ===========================================================================

  logic [LANES-1:0] late;
  logic [LANES-1:0] lost_drop;

  assign late      = alloc_valid & alloc_late;
  assign lost_drop = wrong_turn | queue_full | (alloc_valid & alloc_restart);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_count     <= 2'd0;
      overflow_count <= 2'd0;
      lost_count     <= 2'd0;
      stored_count   <= 2'd0;
    end else begin
      late_count     <= {1'b0, late[0]} + {1'b0, late[1]};
      overflow_count <= {1'b0, bin_full[0]} + {1'b0, bin_full[1]};
      lost_count     <= {1'b0, lost_drop[0]} + {1'b0, lost_drop[1]};
      stored_count   <= {1'b0, allocate[0]} + {1'b0, allocate[1]};
    end
  end

  assign busy = (|alloc_valid) || (|update_valid) || update_free || (|issue_valid)
                || (late_count != 2'd0) || (overflow_count != 2'd0)
                || (lost_count != 2'd0) || (stored_count != 2'd0);

  // ASSERTIONS
  // The forwarded turn of every lane update must be the turn that the bin holds after
  // this edge, since the lanes no longer write it.
  for (genvar l = 0; l < LANES; l++) begin : g_turn_check
    assert property (@(posedge clk) disable iff (!rst_n)
                     !update_valid[l]
                     || (update_turn[l] == ((update_free && (update_free_bin == update_bin[l]))
                                            ? update_free_turn : turn[update_bin[l]])))
      else $error("lane %0d would write a turn that no free gave", l);
  end

  assert property (@(posedge clk) disable iff (!rst_n)
                   !(issue_valid[0] && issue_valid[1] && (issue_bank[0] == issue_bank[1])))
    else $error("two writes issued to one bank in one cycle");

  assert property (@(posedge clk) disable iff (!rst_n) !(hold[0] && hold[1]))
    else $error("both lanes held in one cycle");

endmodule
