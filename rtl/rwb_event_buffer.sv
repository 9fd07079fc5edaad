// Event buffer of two 512x32 two-port SRAMs, written in clk_core and read in clk_link.
module rwb_event_buffer (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_link,
  input  logic        rst_link_n,

  // MERGE, CLK_CORE
  input  logic        write_valid,
  input  logic [8:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [9:0]  commit_pointer,  // end of the last committed event

  // ALLOCATION AND COUNTERS, CLK_CORE
  output logic [9:0]  link_pointer,    // first word the link has not consumed
  output logic [9:0]  words_free,      // 512 - (commit point - link_pointer)
  output logic [9:0]  dropped_words,   // words dropped this cycle, for LINK_DROPPED

  // LINK TRANSMITTER, CLK_LINK
  output logic        read_ready,
  input  logic        read_enable,
  output logic [63:0] read_data,       // two cycles after read_enable
  output logic        read_stop,
  input  logic        word_sent
);

  assign link_pointer  = '0;
  assign words_free    = '0;
  assign dropped_words = '0;
  assign read_ready    = 1'b0;
  assign read_data     = '0;
  assign read_stop     = 1'b1;

endmodule
