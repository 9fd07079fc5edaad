// Formal harness of one bank, fed by writes that keep to the bin writer's proved bounds.
module rwb_bank_formal #(
  parameter int GAP = 17,                    // cycles from the last write of a bin to its read, at least
  parameter int RUN = 6                      // longest run of granted reads, 0 for no limit
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       wq_valid,
  input  logic [7:0] wq_addr,
  input  logic       read_request,
  input  logic [7:0] read_addr,
  input  logic       others_ready,           // the other three banks could take the read
  input  logic       window_busy,
  input  logic [7:0] watched
);

  // BANK
  // The banks of a tile share only the read, which goes to all four when all are ready. One
  // bank with the others' readiness left free covers each of them.
  logic wq_room;
  logic ready;
  logic grant;
  logic read_all;

  assign read_all = read_request && ready && others_ready;

  /* verilator lint_off PINCONNECTEMPTY */
  rwb_bank u_bank (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .wake          (window_busy || read_request),
    .wq_valid      (wq_valid),
    .wq_addr       (wq_addr),
    .wq_half       (1'b0),
    .wq_data       (32'd0),
    .wq_room       (wq_room),
    .rd_req        (read_all),
    .rd_addr       (read_addr),
    .rd_ready      (ready),
    .rd_grant      (grant),
    .rd_data       (),
    .rd_data_valid (),
    .busy          ()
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

  // WRITES
  // The writer issues a write only in the cycle after its bank had room.
  logic past_room = 1'b0;

  always @(posedge clk) begin
    past_room <= wq_room;
  end

  always @(*) begin
    if (rst_n && wq_valid) assume (past_room);
  end

  // WATCHED BIN
  // One bin, any of the 256, is followed from its last write to its read.
  logic [7:0] watched_before;
  logic [4:0] since_write = '0;              // cycles since the last write of the watched bin, saturating
  logic       written;
  logic       ever_written = 1'b0;

  assign written = rst_n && wq_valid && (wq_addr == watched);

  always @(posedge clk) begin
    watched_before <= watched;
    ever_written   <= ever_written || written;
    if (written) begin
      since_write <= '0;
    end else if (since_write != 5'd31) begin
      since_write <= since_write + 5'd1;
    end
  end

  always @(*) begin
    if (rst_n) assume (watched == watched_before);
  end

  always @(*) begin
    if (rst_n && read_request && (read_addr == watched)) assume (!written && (since_write >= 5'(GAP - 1)));
  end

  // READ RUNS
  logic [3:0] run_length = '0;

  always @(posedge clk) begin
    run_length <= read_all ? run_length + 4'd1 : 4'd0;
  end

  if (RUN > 0) begin : g_run
    always @(*) begin
      if (rst_n && read_all) assume (run_length < 4'(RUN));
    end
  end

  // ENTRY AGES
  // Cycles each queue place has held its write, saturating.
  logic [4:0] age [4];

  always @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (wq_valid && (u_bank.tail == 2'(i))) begin
        age[i] <= '0;
      end else if (age[i] != 5'd31) begin
        age[i] <= age[i] + 5'd1;
      end
    end
  end

  // CHECKS
  // The queue's places, count and pointers agree, every write leaves the queue before it
  // is GAP - 1 cycles old, and a queued write of the watched bin is at least as old as its
  // last write. No read of the watched bin can then meet its write.
  logic queued;                              // the bank holds a write to read_addr

  always @(*) begin
    queued = 1'b0;
    for (int i = 0; i < 4; i++) begin
      queued = queued || (u_bank.queue_valid[i] && (u_bank.queue_addr[i] == read_addr));
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_place
    logic [1:0] place;                       // distance from the head

    assign place = 2'(i) - u_bank.head;

    always @(posedge clk) begin
      if (rst_n) begin
        filled: assert (u_bank.queue_valid[i] == ((u_bank.count == 3'd4) || (3'(place) < u_bank.count)));
        young: assert (!u_bank.queue_valid[i] || (age[i] < 5'(GAP - 1)));
        ordered: assert (!(u_bank.queue_valid[i] && (u_bank.queue_addr[i] == watched)) || (since_write <= age[i]));
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      pointers: assert (u_bank.tail == u_bank.head + u_bank.count[1:0]);
      no_overtake: assert (!(grant && queued));
      if (read_addr == watched) begin
        no_wait: assert (!(read_request && queued));
      end
    end
  end

  // The assumptions still allow a written bin to be read at its earliest, at the end of a
  // run of RUN granted reads.
  always @(posedge clk) begin
    earliest: cover (rst_n && ever_written && read_all && (read_addr == watched) && (since_write == 5'(GAP - 1))
                     && (run_length == 4'(RUN - 1)));
  end

endmodule
