// Link transmitter: one committed word per clk_link cycle, with the header mark.
module rwb_link_tx (
  input  logic        clk_link,
  input  logic        rst_link_n,

  // EVENT BUFFER
  input  logic        read_ready,
  output logic        read_enable,
  input  logic [63:0] read_data,
  input  logic        read_stop,
  output logic        word_sent,

  // LINK PINS
  output logic        link_valid,
  output logic        link_first,
  output logic [63:0] link_data
);

  assign read_enable = 1'b0;
  assign word_sent   = 1'b0;
  assign link_valid  = 1'b0;
  assign link_first  = 1'b0;
  assign link_data   = '0;

endmodule
