// Formal harness of the bin writer: a bank write is always of a bin that was open a few cycles before.
module rwb_writer_formal
  import rwb_pkg::*;
#(
  parameter int LATENCY = 4                  // cycles from the judging of a hit to its bank write, at most
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [LANES-1:0]     hit_valid,
  input  logic [LANES*32-1:0]  hit_data,
  input  logic [11:0]          crossing,
  input  logic                 restart,
  input  logic [3:0]           accept,
  input  logic                 free_valid,
  input  logic [BIN_BITS-1:0]  free_index,
  input  logic [TURN_BITS-1:0] free_turn,
  input  logic [BANKS-1:0]     wq_room
);

  logic [BANKS-1:0]    wq_valid;
  logic [BANKS*8-1:0]  wq_addr;

  /* verilator lint_off PINCONNECTEMPTY */
  rwb_bin_writer u_writer (
    .clk            (clk),
    .rst_n          (rst_n),
    .hit_valid      (hit_valid),
    .hit_data       (hit_data),
    .hit_take       (),
    .crossing       (crossing),
    .restart        (restart),
    .accept         (accept),
    .free_valid     (free_valid),
    .free_index     (free_index),
    .free_turn      (free_turn),
    .wq_valid       (wq_valid),
    .wq_addr        (wq_addr),
    .wq_half        (),
    .wq_data        (),
    .wq_room        (wq_room),
    .bin_count      (),
    .bin_overflow   (),
    .bin_lost       (),
    .bin_turn       (),
    .late_count     (),
    .overflow_count (),
    .lost_count     (),
    .stored_count   (),
    .busy           ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // RESET
  logic started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @(*) begin
    assume (rst_n == started);
  end

  // INPUT HISTORY
  logic [7:0]        past_crossing [LATENCY+1];
  logic [3:0]        past_accept   [LATENCY+1];
  logic              past_restart  [LATENCY+1];
  logic [BANKS-1:0]  past_room;
  logic [LATENCY:0]  past_known = '0;

  always @(posedge clk) begin
    past_crossing[0] <= crossing[7:0];
    past_accept[0]   <= accept;
    past_restart[0]  <= restart;
    past_room        <= wq_room;
    past_known       <= {past_known[LATENCY-1:0], 1'b1};
    for (int i = 1; i <= LATENCY; i++) begin
      past_crossing[i] <= past_crossing[i-1];
      past_accept[i]   <= past_accept[i-1];
      past_restart[i]  <= past_restart[i-1];
    end
  end

  function automatic logic open_bin(input logic [7:0] bin, input logic [7:0] now, input logic [3:0] back,
                                    input logic stop);
    logic [7:0] distance;
    distance = bin - now;
    open_bin = !stop && ($signed(distance) <= $signed(8'(AHEAD))) && ($signed(distance) >= -$signed({4'd0, back}));
  endfunction

  // WRITE CHECKS
  // past_crossing[i] holds the inputs of i + 1 cycles ago.
  logic [BANKS-1:0] recent;

  always @(*) begin
    for (int k = 0; k < BANKS; k++) begin
      recent[k] = 1'b0;
      for (int i = 1; i < LATENCY; i++) begin
        recent[k] = recent[k] || (past_known[i] && open_bin(wq_addr[8*k +: 8], past_crossing[i], past_accept[i],
                                                            past_restart[i]));
      end
    end
  end

  for (genvar k = 0; k < BANKS; k++) begin : g_check
    always @(posedge clk) begin
      if (rst_n) begin
        write_open: assert (!wq_valid[k] || recent[k]);
        write_room: assert (!wq_valid[k] || past_room[k]);
      end
    end
  end

endmodule
