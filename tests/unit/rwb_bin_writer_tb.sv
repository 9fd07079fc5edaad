`timescale 1ns/1ps

module rwb_bin_writer_tb;

  import rwb_pkg::*;


  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #3.90625 clk = ~clk;

  // DUT
  logic [1:0]        hit_valid = '0;
  logic [63:0]       hit_data  = '0;
  logic [1:0]        hit_take;
  logic [15:0]       crossing  = '0;
  logic              restart   = 1'b0;
  logic [3:0]        accept    = 4'd4;
  logic              free_valid = 1'b0;
  logic [7:0]        free_index = '0;
  logic [3:0]        free_turn  = '0;
  logic [3:0]        wq_valid;
  logic [31:0]       wq_addr;
  logic [3:0]        wq_half;
  logic [127:0]      wq_data;
  logic [3:0]        wq_room = 4'hF;
  logic [1023:0]     bin_count;
  logic [255:0]      bin_overflow;
  logic [255:0]      bin_lost;
  logic [1023:0]     bin_turn;
  logic [1:0]        late_count;
  logic [1:0]        overflow_count;
  logic [1:0]        lost_count;
  logic [1:0]        stored_count;
  logic              busy;

  rwb_bin_writer dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hit_valid      (hit_valid),
    .hit_data       (hit_data),
    .hit_take       (hit_take),
    .crossing       (crossing[11:0]),
    .restart        (restart),
    .accept         (accept),
    .free_valid     (free_valid),
    .free_index     (free_index),
    .free_turn      (free_turn),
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
    .busy           (busy)
  );

  // REFERENCE MODEL
  typedef struct packed {
    logic [3:0] count;
    logic [3:0] turn;
    logic       overflow;
    logic       lost;
    logic       lost_next;
  } bin_t;

  typedef struct packed {
    logic [31:0] hit;
    logic        late;
    logic        restart;
    logic [3:0]  turn;
  } judged_t;

  typedef struct packed {
    logic [7:0]  addr;
    logic        half;
    logic [31:0] data;
  } write_t;

  bin_t    model [256];
  bin_t    snapshot [3][256];                // model state of the last three cycles
  judged_t lane_queue [2][$];
  write_t  expected_writes [4][$];
  int      expected_counts [$];              // late, overflow, lost, stored per cycle
  bit      lane1_first = 1'b0;
  int      failures = 0;
  int      totals [4] = '{0, 0, 0, 0};
  int      conflicts = 0;
  int      free_hits = 0;

  initial begin
    for (int b = 0; b < 256; b++) begin
      model[b] = '0;
    end
    for (int i = 0; i < 3; i++) begin
      snapshot[i] = model;
    end
  end

  function automatic judged_t judge(input logic [31:0] hit);
    judged_t result;
    logic signed [8:0] distance;
    logic [15:0]       full;
    distance       = $signed({1'b0, hit[23:16]}) - $signed({1'b0, crossing[7:0]});
    if (distance > 127) distance = distance - 256;
    if (distance < -128) distance = distance + 256;
    full           = crossing + 16'($signed(distance));
    result.hit     = hit;
    result.restart = restart;
    result.late    = !restart && !(distance <= AHEAD && distance >= -$signed({5'd0, accept}));
    result.turn    = full[11:8];
    return result;
  endfunction

  task automatic step_model();
    begin
      int        late;
      int        overflow;
      int        lost;
      int        stored;
      int        wanted_slot [2];
      bit        wants_store [2];
      judged_t   entry [2];
      bit        process [2];
      late = 0;
      overflow = 0;
      lost = 0;
      stored = 0;

      // Hits judged this cycle at the take
      for (int l = 0; l < 2; l++) begin
        if (hit_valid[l] && hit_take[l]) begin
          lane_queue[l].push_back(judge(hit_data[32*l +: 32]));
        end
      end

      // The free is applied first
      if (free_valid) begin
        model[free_index].count     = 4'd0;
        model[free_index].overflow  = 1'b0;
        // A pending loss is reported by every turn up to the latest whose hits can have reached the bin
        begin
          logic [11:0] horizon;
          logic [3:0]  reached;
          logic [3:0]  lead;
          horizon = crossing[11:0] + 12'(AHEAD);
          reached = (free_index <= horizon[7:0]) ? horizon[11:8] : horizon[11:8] - 4'd1;
          lead    = reached - free_turn + 4'd2;
          model[free_index].lost      = model[free_index].lost_next && (lead >= 4'd2);
          model[free_index].lost_next = model[free_index].lost_next && (lead >= 4'd3);
        end
        model[free_index].turn = free_turn;
      end

      // The allocation stage decides both lanes, lane 0 first, unless a lane waits
      for (int l = 0; l < 2; l++) begin
        process[l]     = dut.alloc_valid[l];
        wants_store[l] = 1'b0;
        if (process[l]) begin
          if (lane_queue[l].size() == 0) begin
            $error("allocation on lane %0d without a taken hit", l);
            failures++;
            process[l] = 1'b0;
          end else begin
            entry[l] = lane_queue[l][0];
          end
        end
      end

      for (int l = 0; l < 2; l++) begin
        if (process[l]) begin
          bin_t bin;
          int   slot;
          bin  = model[entry[l].hit[23:16]];
          slot = bin.count;
          if (l == 1 && wants_store[0] && entry[0].hit[23:16] == entry[1].hit[23:16]) begin
            slot = wanted_slot[0] + 1;
          end
          wanted_slot[l] = slot;
          wants_store[l] = !entry[l].restart && !entry[l].late && entry[l].turn == bin.turn
                           && slot < 8 && wq_room[slot / 2];
        end
      end

      // Two stores on one bank: lane 0 goes first on one bin, otherwise the lanes alternate
      if (wants_store[0] && wants_store[1] && (wanted_slot[0] / 2 == wanted_slot[1] / 2)) begin
        int waiting;
        bit same;
        same    = entry[0].hit[23:16] == entry[1].hit[23:16];
        waiting = (!same && lane1_first) ? 0 : 1;
        if (!same) begin
          lane1_first = !lane1_first;
        end
        if (!dut.hold[waiting] || dut.hold[1 - waiting]) begin
          $error("bank conflict: lane %0d should wait, hold is %b", waiting, dut.hold);
          failures++;
        end
        process[waiting] = 1'b0;
        conflicts++;
      end else if (dut.hold != 2'b00) begin
        $error("lane held without a bank conflict");
        failures++;
      end

      for (int l = 0; l < 2; l++) begin
        if (process[l]) begin
          logic [7:0] b;
          void'(lane_queue[l].pop_front());
          b = entry[l].hit[23:16];
          if (free_valid && free_index == b) begin
            free_hits++;
          end
          if (entry[l].restart) begin
            model[b].lost      = 1'b1;
            model[b].lost_next = 1'b1;
            lost++;
          end else if (entry[l].late) begin
            late++;
          end else if (entry[l].turn != model[b].turn) begin
            model[b].lost_next = 1'b1;
            lost++;
          end else if (model[b].count == 4'd8) begin
            model[b].overflow = 1'b1;
            overflow++;
          end else if (!wq_room[model[b].count / 2]) begin
            model[b].lost = 1'b1;
            lost++;
          end else begin
            expected_writes[model[b].count / 2].push_back('{addr: b, half: model[b].count[0],
                                                          data: entry[l].hit});
            model[b].count = model[b].count + 4'd1;
            stored++;
          end
        end
      end

      expected_counts.push_back(late);
      expected_counts.push_back(overflow);
      expected_counts.push_back(lost);
      expected_counts.push_back(stored);
      totals[0] += late;
      totals[1] += overflow;
      totals[2] += lost;
      totals[3] += stored;

      snapshot[2] = snapshot[1];
      snapshot[1] = snapshot[0];
      snapshot[0] = model;
    end
  endtask

  // CHECKS
  // Counts and bank writes appear one cycle after their decision, the bin state two.
  int cycle = 0;

  task automatic check_outputs();
    begin
      cycle++;
      if (cycle > 1) begin
        int want [4];
        for (int i = 0; i < 4; i++) want[i] = expected_counts.pop_front();
        if (late_count != want[0] || overflow_count != want[1]
            || lost_count != want[2] || stored_count != want[3]) begin
          $error("counts late %0d overflow %0d lost %0d stored %0d, expected %0d %0d %0d %0d",
                 late_count, overflow_count, lost_count, stored_count,
                 want[0], want[1], want[2], want[3]);
          failures++;
        end
      end

      for (int k = 0; k < 4; k++) begin
        if (wq_valid[k]) begin
          if (expected_writes[k].size() == 0) begin
            $error("unexpected write to bank %0d", k);
            failures++;
          end else begin
            write_t want;
            want = expected_writes[k].pop_front();
            if (wq_addr[8*k +: 8] != want.addr || wq_half[k] != want.half
                || wq_data[32*k +: 32] != want.data) begin
              $error("bank %0d write %h/%b/%h, expected %h/%b/%h", k, wq_addr[8*k +: 8],
                     wq_half[k], wq_data[32*k +: 32], want.addr, want.half, want.data);
              failures++;
            end
          end
        end
      end

      if (cycle > 2) begin
        for (int b = 0; b < 256; b++) begin
          bin_t want;
          want = snapshot[1][b];
          if (bin_count[4*b +: 4] != want.count || bin_turn[4*b +: 4] != want.turn
              || bin_overflow[b] != want.overflow || bin_lost[b] != want.lost) begin
            $error("bin %0d: count %0d turn %0d overflow %b lost %b, expected %0d %0d %b %b",
                   b, bin_count[4*b +: 4], bin_turn[4*b +: 4], bin_overflow[b], bin_lost[b],
                   want.count, want.turn, want.overflow, want.lost);
            failures++;
          end
        end
      end
    end
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      check_outputs();
      step_model();
    end
  end

  // STIMULUS
  int free_lag        = 24;                  // crossings between a bin and its free
  bit free_ahead      = 1'b0;                // also free the bin that hits are reaching
  int hit_percent     = 0;
  int late_spread     = 2;
  int room_percent    = 100;
  int skip_percent    = 5;
  int crossing_period = 3;
  int same_percent    = 0;
  int timer           = 0;
  bit directed        = 1'b0;                // the directed cases below drive the ports

  function automatic logic [31:0] random_hit();
    logic signed [8:0] distance;
    distance = $signed(9'($urandom % (int'(accept) + 4 + 2 * late_spread))) - $signed({5'd0, accept}) - late_spread;
    return {8'($urandom), 8'(crossing[7:0] + 8'(distance)), 16'($urandom)};
  endfunction

  always @(posedge clk) begin
    logic [31:0] lane0_hit;
    if (!directed) begin
      free_valid <= 1'b0;
    end
    if (rst_n && !directed) begin
      timer++;
      if (timer >= crossing_period + ($urandom % 2)) begin
        logic [15:0] freed;
        timer = 0;
        crossing <= crossing + 16'd1;
        freed = crossing + 16'd1 - 16'(free_lag);
        if (($urandom % 100) >= skip_percent) begin
          free_valid <= 1'b1;
          free_index <= freed[7:0];
          free_turn  <= 4'((freed + 16'd256) >> 8);
        end
      end
      if (free_ahead && ($urandom % 100) < 30) begin
        logic [15:0] ahead;
        ahead = crossing + 16'(AHEAD);
        free_valid <= 1'b1;
        free_index <= ahead[7:0];
        free_turn  <= ahead[11:8];
      end
      lane0_hit = random_hit();
      if (!hit_valid[0] || hit_take[0]) begin
        hit_valid[0]    <= (($urandom % 100) < hit_percent);
        hit_data[31:0]  <= lane0_hit;
      end
      if (!hit_valid[1] || hit_take[1]) begin
        hit_valid[1] <= (($urandom % 100) < hit_percent);
        if (($urandom % 100) < same_percent) begin
          hit_data[63:32] <= {8'($urandom), lane0_hit[23:16], 16'($urandom)};
        end else begin
          hit_data[63:32] <= random_hit();
        end
      end
      for (int k = 0; k < 4; k++) begin
        wq_room[k] <= (($urandom % 100) < room_percent);
      end
    end
  end

  // BINS THAT LAG MORE THAN ONE TURN
  // A bin is freed late and one turn at a time, or straight past the turn that lost hits. The flag must be set at
  // the free that reaches the turn of the lost hit and clear after the free that passes it.
  int lag_checks = 0;

  task automatic drive_free(input logic [7:0] bin, input logic [3:0] turn);
    @(negedge clk);
    free_valid = 1'b1;
    free_index = bin;
    free_turn  = turn;
    @(negedge clk);
    free_valid = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  task automatic drive_lost_hit(input logic [7:0] bin, input logic [3:0] turn);
    @(negedge clk);
    crossing   = {4'd0, turn, bin};
    hit_valid  = 2'b01;
    hit_data   = {32'd0, 8'hA5, bin, 16'h1234};
    @(posedge clk);
    while (!hit_take[0]) @(posedge clk);
    @(negedge clk);
    hit_valid = 2'b00;
    repeat (6) @(negedge clk);
  endtask

  task automatic expect_lost(input logic [7:0] bin, input logic want, input string step);
    lag_checks++;
    if (bin_lost[bin] !== want) begin
      $error("lagging bin %0d, %s: lost %b, expected %b", bin, step, bin_lost[bin], want);
      failures++;
    end
  endtask

  task automatic lagging_bins();
    logic [7:0] bin;
    logic [3:0] base;
    directed = 1'b1;
    @(negedge clk);
    accept     = 4'd4;
    hit_valid  = 2'b00;
    free_valid = 1'b0;
    wq_room    = 4'hF;

    // Held back by two turns: hits of turn base + 2 are lost while the bin holds base, then two frees of one turn
    bin  = 8'h84;
    base = 4'hA;
    drive_free(bin, base);
    expect_lost(bin, 1'b0, "freed into the first turn");
    drive_lost_hit(bin, base + 4'd2);
    drive_free(bin, base + 4'd1);
    expect_lost(bin, 1'b1, "first free, before the lost turn");
    drive_free(bin, base + 4'd2);
    expect_lost(bin, 1'b1, "second free, into the lost turn");
    drive_free(bin, base + 4'd3);
    expect_lost(bin, 1'b0, "third free, past the lost turn");

    // Deferred free straight past the turn that lost hits
    bin  = 8'h94;
    base = 4'h8;
    drive_free(bin, base);
    drive_lost_hit(bin, base + 4'd1);
    drive_free(bin, base + 4'd2);
    expect_lost(bin, 1'b0, "deferred free past the lost turn");
    drive_free(bin, base + 4'd3);
    expect_lost(bin, 1'b0, "free after that");

    // One turn late, the usual case
    bin  = 8'h21;
    base = 4'h3;
    drive_free(bin, base);
    drive_lost_hit(bin, base + 4'd1);
    drive_free(bin, base + 4'd1);
    expect_lost(bin, 1'b1, "free into the lost turn");
    drive_free(bin, base + 4'd2);
    expect_lost(bin, 1'b0, "next free");

    // Losses of two turns, nine turns behind: each lost turn is flagged and the flag ends after the later one
    bin  = 8'hF0;
    base = 4'hE;
    drive_free(bin, base);
    drive_lost_hit(bin, base + 4'd3);
    drive_lost_hit(bin, base + 4'd9);
    drive_free(bin, base + 4'd3);
    expect_lost(bin, 1'b1, "free into the earlier lost turn");
    drive_free(bin, base + 4'd9);
    expect_lost(bin, 1'b1, "free into the later lost turn");
    drive_free(bin, base + 4'd10);
    expect_lost(bin, 1'b0, "free past both");

    directed = 1'b0;
  endtask

  initial begin
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    hit_percent = 60;
    repeat (5000) @(posedge clk);

    same_percent = 70;
    hit_percent  = 90;
    repeat (5000) @(posedge clk);

    @(negedge clk);
    accept      = 4'd9;
    late_spread = 6;
    repeat (3000) @(posedge clk);

    room_percent = 80;
    repeat (3000) @(posedge clk);
    room_percent = 100;

    @(negedge clk);
    restart = 1'b1;
    repeat (400) @(posedge clk);
    @(negedge clk);
    restart = 1'b0;
    skip_percent = 30;
    repeat (3000) @(posedge clk);

    // Fast crossings, then frees of the bins that the next turn's hits are reaching.
    crossing_period = 1;
    skip_percent    = 5;
    repeat (3000) @(posedge clk);
    crossing_period = 3;
    late_spread     = 0;
    free_ahead      = 1'b1;
    repeat (3000) @(posedge clk);
    free_ahead      = 1'b0;

    hit_percent = 0;
    repeat (20) @(posedge clk);

    lagging_bins();

    $display("late %0d, overflow %0d, lost %0d, stored %0d, conflicts %0d, hit and free together %0d, lag checks %0d",
             totals[0], totals[1], totals[2], totals[3], conflicts, free_hits, lag_checks);
    if (failures == 0 && conflicts > 0 && free_hits > 0 && totals[1] > 0 && lag_checks == 11) begin
      $display("PASS rwb_bin_writer_tb");
    end else begin
      $display("FAIL rwb_bin_writer_tb: %0d failures", failures);
    end
    $finish;
  end

endmodule
