// Crossing counter and trigger capture in clk_bx, with the entry FIFO into clk_core.
module rwb_trigger_rx (
  input  logic        clk_bx,
  input  logic        rst_bx_n,
  input  logic        clk_core,
  input  logic        rst_core_n,

  // TRIGGER PINS, CLK_BX
  input  logic        trg_accept,
  input  logic        trg_bcr,

  // REGISTERS, CLK_CORE
  input  logic        trigger_enable,  // CONTROL[0]
  input  logic        arm_set,         // pulse: CONTROL[1] written with 1
  input  logic [15:0] bcr_preset,      // BCR_PRESET
  output logic        armed,           // CONTROL[1] read value
  output logic        trigger_busy,    // enable change not yet seen back from clk_bx

  // ENTRIES, CLK_CORE
  output logic        entry_valid,
  output logic [15:0] entry_count,
  output logic        entry_accept,
  output logic        entry_bcr,
  output logic        entry_load,
  output logic        entry_enabled,
  output logic        entry_dropped    // a flush dropped entries before this one
);

  assign armed         = 1'b0;
  assign trigger_busy  = 1'b0;
  assign entry_valid   = 1'b0;
  assign entry_count   = '0;
  assign entry_accept  = 1'b0;
  assign entry_bcr     = 1'b0;
  assign entry_load    = 1'b0;
  assign entry_enabled = 1'b0;
  assign entry_dropped = 1'b0;

endmodule
