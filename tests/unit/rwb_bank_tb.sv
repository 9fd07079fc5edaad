`timescale 1ns/1ps

module rwb_bank_tb;

  localparam int DEPTH     = 4;
  localparam int THRESHOLD = 3;

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #3.90625 clk = ~clk;

  // DUT
  logic        wake     = 1'b0;
  logic        wq_valid = 1'b0;
  logic [7:0]  wq_addr  = '0;
  logic        wq_half  = 1'b0;
  logic [31:0] wq_data  = '0;
  logic        wq_room;
  logic        rd_req   = 1'b0;
  logic [7:0]  rd_addr  = '0;
  logic        rd_ready;
  logic        rd_grant;
  logic [63:0] rd_data;
  logic        rd_data_valid;
  logic        busy;

  rwb_bank dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .wake          (wake),
    .wq_valid      (wq_valid),
    .wq_addr       (wq_addr),
    .wq_half       (wq_half),
    .wq_data       (wq_data),
    .wq_room       (wq_room),
    .rd_req        (rd_req),
    .rd_addr       (rd_addr),
    .rd_ready      (rd_ready),
    .rd_grant      (rd_grant),
    .rd_data       (rd_data),
    .rd_data_valid (rd_data_valid),
    .busy          (busy)
  );

  // REFERENCE MODEL
  // The memory holds every write that has left the queue, and a read may only be
  // granted for an address without a queued write.
  typedef struct packed {
    logic [7:0]  addr;
    logic        half;
    logic [31:0] data;
  } write_t;

  logic [63:0] memory  [256];
  logic [63:0] written [256];                // bits that hold known data
  write_t      queue   [$];
  logic        awake_model = 1'b0;
  logic [63:0] expected_data [$];
  logic [63:0] expected_mask [$];
  logic [1:0]  read_age      [$];
  int          failures = 0;
  int          reads    = 0;
  int          writes   = 0;
  int          refused_hazard    = 0;
  int          refused_threshold = 0;
  int          refused_asleep    = 0;

  initial begin
    for (int a = 0; a < 256; a++) begin
      memory[a]  = '0;
      written[a] = '0;
    end
  end

  function automatic bit queued_match(input logic [7:0] addr);
    foreach (queue[i]) begin
      if (queue[i].addr == addr) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      bit expect_ready;
      bit hazard;
      int queued;
      queued       = queue.size();
      hazard       = queued_match(rd_addr);
      expect_ready = awake_model && !hazard && (queue.size() < THRESHOLD);

      if (rd_ready !== expect_ready || rd_grant !== (rd_req && expect_ready)) begin
        $error("grant %b ready %b, expected ready %b (queued %0d, awake %b, hazard %b)",
               rd_grant, rd_ready, expect_ready, queue.size(), awake_model, hazard);
        failures++;
      end
      if (wq_room !== (queue.size() < DEPTH)) begin
        $error("wq_room %b with %0d queued", wq_room, queue.size());
        failures++;
      end
      if (busy !== (queue.size() != 0 || read_age.size() != 0)) begin
        $error("busy %b with %0d queued and %0d reads in flight", busy, queue.size(), read_age.size());
        failures++;
      end
      if (rd_req && !expect_ready) begin
        if (!awake_model) begin
          refused_asleep++;
        end else if (hazard) begin
          refused_hazard++;
        end else begin
          refused_threshold++;
        end
      end

      // Read data two cycles after its grant
      foreach (read_age[i]) begin
        read_age[i]++;
      end
      if (read_age.size() != 0 && read_age[0] == 2'd2) begin
        logic [63:0] mask;
        logic [63:0] data;
        mask = expected_mask.pop_front();
        data = expected_data.pop_front();
        void'(read_age.pop_front());
        if (!rd_data_valid || ((rd_data ^ data) & mask) != 0) begin
          $error("read data %h valid %b, expected %h under mask %h", rd_data, rd_data_valid, data, mask);
          failures++;
        end
      end else if (rd_data_valid) begin
        $error("read data valid without a grant two cycles before");
        failures++;
      end

      if (rd_req && expect_ready) begin
        expected_data.push_back(memory[rd_addr]);
        expected_mask.push_back(written[rd_addr]);
        read_age.push_back(2'd0);
        reads++;
      end else if (queue.size() != 0) begin
        write_t entry;
        entry = queue.pop_front();
        if (entry.half) begin
          memory[entry.addr][63:32]  = entry.data;
          written[entry.addr][63:32] = '1;
        end else begin
          memory[entry.addr][31:0]  = entry.data;
          written[entry.addr][31:0] = '1;
        end
      end

      awake_model = (queued != 0) || wq_valid || rd_req || wake;
      if (wq_valid) begin
        queue.push_back('{addr: wq_addr, half: wq_half, data: wq_data});
        writes++;
      end
    end
  end

  // STIMULUS
  int write_percent = 0;
  int read_percent  = 0;
  int wake_percent  = 0;
  int address_range = 8;

  always @(posedge clk) begin
    wq_valid <= (($urandom % 100) < write_percent);
    wq_addr  <= 8'($urandom % address_range);
    wq_half  <= 1'($urandom);
    wq_data  <= $urandom;
    rd_req   <= (($urandom % 100) < read_percent);
    rd_addr  <= 8'($urandom % address_range);
    wake     <= (($urandom % 100) < wake_percent);
  end

  initial begin
    repeat (4) @(posedge clk);
    rst_n = 1'b1;

    address_range = 8;
    for (int phase = 0; phase < 6; phase++) begin
      write_percent = 20 + 15 * phase;
      read_percent  = 90 - 10 * phase;
      wake_percent  = 50 * (phase % 2);
      repeat (3000) @(posedge clk);
    end

    address_range = 256;
    write_percent = 60;
    read_percent  = 60;
    wake_percent  = 10;
    repeat (5000) @(posedge clk);

    // Drain, then read every address back
    write_percent = 0;
    read_percent  = 0;
    wake_percent  = 0;
    repeat (20) @(posedge clk);
    for (int a = 0; a < 256; a++) begin
      @(negedge clk);
      force rd_req  = 1'b1;
      force rd_addr = 8'(a);
      @(posedge clk);
      while (!rd_grant) begin
        @(posedge clk);
      end
    end
    @(negedge clk);
    release rd_req;
    release rd_addr;
    repeat (10) @(posedge clk);

    $display("reads %0d, writes %0d, refused: %0d hazard, %0d threshold, %0d asleep",
             reads, writes, refused_hazard, refused_threshold, refused_asleep);
    if (refused_hazard == 0 || refused_threshold == 0 || refused_asleep == 0) begin
      $error("a refusal case was never reached");
      failures++;
    end
    if (failures == 0) begin
      $display("PASS rwb_bank_tb");
    end else begin
      $display("FAIL rwb_bank_tb: %0d failures", failures);
    end
    $finish;
  end

endmodule
