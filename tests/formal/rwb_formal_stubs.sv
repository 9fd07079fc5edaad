// Clock gate and SRAM stand-ins for the formal runs, which never look at the read data.
module rwb_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic reset_n,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule

module rwb_sram_sp256x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata
);

  // Left undriven, so that the solver chooses the read data in every cycle.
  logic [63:0] free_data;

  assign rdata = free_data;

endmodule
