// Register port front end in clk_cfg and the register file in clk_core.
module rwb_regs #(
  parameter int STAT_LATENCY = 4       // core cycles from stat_sel here to its stat_data here
) (
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  input  logic        clk_core,
  input  logic        rst_core_n,

  // REGISTER PORT, CLK_CFG
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // CONFIGURATION, CLK_CORE
  output logic        trigger_enable,  // CONTROL[0]
  output logic        arm_set,         // pulse on a write of CONTROL[1] = 1
  output logic [15:0] bcr_preset,
  output logic [7:0]  cfg_offset,
  output logic [3:0]  cfg_width,       // WIDTH register, window width - 1
  output logic [3:0]  cfg_accept,
  output logic [3:0]  cfg_pileup,

  // STATUS, CLK_CORE
  input  logic        armed,
  input  logic        trigger_busy,
  input  logic        window_busy,     // pending triggers or windows in flight
  input  logic        restart_active,
  input  logic [15:0] crossing,        // core crossing count t

  // COUNTER INCREMENTS, CLK_CORE
  input  logic        count_trigger,
  input  logic [3:0]  count_lost,      // triggers lost this cycle
  input  logic        count_event,
  input  logic        count_bcr,
  input  logic [9:0]  count_dropped,   // link words dropped this cycle

  // TILE COUNTERS, CLK_CORE
  output logic [2:0]  stat_sel,        // to all four tiles
  input  logic [63:0] stat_data        // tile T in [16T+15:16T]
);

  assign cfg_ack        = 1'b0;
  assign cfg_rdata      = '0;
  assign trigger_enable = 1'b0;
  assign arm_set        = 1'b0;
  assign bcr_preset     = '0;
  assign cfg_offset     = 8'd64;
  assign cfg_width      = 4'd7;
  assign cfg_accept     = 4'd4;
  assign cfg_pileup     = 4'd2;
  assign stat_sel       = '0;

endmodule
