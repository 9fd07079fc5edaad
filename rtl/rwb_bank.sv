// One hit bank: a 256x64 SRAM behind its own clock gate, with a write queue and read priority.
module rwb_bank (
  input  logic        clk,
  /* verilator lint_off SYNCASYNCNET */      // the checks below are disabled in reset
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        scan_en,
  input  logic        wake,                  // keep the bank clock running

  input  logic        wq_valid,
  input  logic [7:0]  wq_addr,
  input  logic        wq_half,
  input  logic [31:0] wq_data,
  output logic        wq_room,

  input  logic        rd_req,
  input  logic [7:0]  rd_addr,
  output logic        rd_ready,              // the bank could take a read this cycle
  output logic        rd_grant,
  output logic [63:0] rd_data,
  output logic        rd_data_valid,

  output logic        busy
);

  localparam int DEPTH     = 4;
  localparam int THRESHOLD = 3;              // reads are refused at this fill

  // WRITE QUEUE
  logic [7:0]  queue_addr [DEPTH];
  logic        queue_half [DEPTH];
  logic [31:0] queue_data [DEPTH];
  logic [DEPTH-1:0] queue_valid;
  logic [1:0]  head;
  logic [1:0]  tail;
  logic [2:0]  count;

  logic [DEPTH-1:0] address_match;
  logic queued_write;
  logic awake;                               // logic copy of the gate enable
  logic pop;
  logic push;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      address_match[i] = queue_valid[i] && (queue_addr[i] == rd_addr);
    end
  end

  assign queued_write = |address_match;
  assign rd_ready     = awake && !queued_write && (count < 3'(THRESHOLD));
  assign rd_grant     = rd_req && rd_ready;
  assign pop          = (count != 3'd0) && !rd_grant;
  assign push         = wq_valid;
  assign wq_room      = count < 3'(DEPTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= '0;
      head        <= 2'd0;
      tail        <= 2'd0;
      count       <= 3'd0;
    end else begin
      if (pop) begin
        queue_valid[head] <= 1'b0;
        head              <= head + 2'd1;
      end
      if (push) begin
        queue_valid[tail] <= 1'b1;
        tail              <= tail + 2'd1;
      end
      count <= count + {2'd0, push} - {2'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_addr[tail] <= wq_addr;
      queue_half[tail] <= wq_half;
      queue_data[tail] <= wq_data;
    end
  end

  // SRAM ACCESS
  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_addr;
  logic [63:0] sram_wdata;
  logic [63:0] sram_wmask;
  logic [63:0] sram_rdata;

  assign sram_enable = rd_grant || pop;
  assign sram_write  = !rd_grant;
  assign sram_addr   = rd_grant ? rd_addr : queue_addr[head];
  assign sram_wdata  = {queue_data[head], queue_data[head]};
  assign sram_wmask  = queue_half[head] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  // BANK CLOCK GATE
  // Two equal flops: one drives only the gate, the other the grant logic. Merging
  // them would put logic on the gate enable path, which has no slack for it.
  logic gate_enable;
  logic bank_clk;
  logic enable_next;

  assign enable_next = (count != 3'd0) || wq_valid || rd_req || wake;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable <= 1'b0;
      awake       <= 1'b0;
    end else begin
      gate_enable <= enable_next;
      awake       <= enable_next;
    end
  end

  rwb_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gated_clk   (bank_clk)
  );

  rwb_sram_sp256x64 u_sram (
    .clk    (bank_clk),
    .enable (sram_enable),
    .write  (sram_write),
    .addr   (sram_addr),
    .wdata  (sram_wdata),
    .wmask  (sram_wmask),
    .rdata  (sram_rdata)
  );

  // READ DATA REGISTER
  logic [63:0] read_register;
  logic        read_pending;

  always_ff @(posedge bank_clk) begin
    read_register <= sram_rdata;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending  <= 1'b0;
      rd_data_valid <= 1'b0;
    end else begin
      read_pending  <= rd_grant;
      rd_data_valid <= read_pending;
    end
  end

  assign rd_data = read_register;
  assign busy    = (count != 3'd0) || read_pending || rd_data_valid;

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (!rst_n) !push || (count < 3'(DEPTH)) || pop)
    else $error("write queue overflow");

  assert property (@(posedge clk) disable iff (!rst_n) (count == 3'd0) || awake)
    else $error("queued write with the bank clock stopped");

  assert property (@(posedge clk) disable iff (!rst_n) count <= 3'(THRESHOLD))
    else $error("write queue above its threshold");

endmodule
