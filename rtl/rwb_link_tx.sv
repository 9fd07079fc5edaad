// Link transmitter: one committed word per clk_link cycle, with the header mark.
module rwb_link_tx (
  input  logic        clk_link,
  input  logic        rst_link_n,
  input  logic        scan_en,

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

  import rwb_pkg::*;

  // READ PIPELINE
  // A read issued in one cycle reaches read_data two cycles later (SRAM, then the register beside it), and a read
  // can be issued in every cycle.
  logic access_valid;
  logic data_valid;

  assign read_enable = read_ready && !read_stop;

  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      access_valid <= 1'b0;
      data_valid   <= 1'b0;
    end else begin
      access_valid <= read_enable;
      data_valid   <= access_valid && !read_stop;
    end
  end

  logic word_load;

  assign word_load = data_valid && !read_stop;

  // EVENT FRAMING
  // The read pointer always resumes at an event boundary, so after a reset or a flush the next word is a header.
  logic [8:0] words_left;
  logic       header;

  assign header = words_left == '0;

  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      words_left <= '0;
    end else if (read_stop) begin
      words_left <= '0;
    end else if (word_load) begin
      words_left <= header ? read_data[HDR_WORDS_MSB:HDR_WORDS_LSB] : words_left - 9'd1;
    end
  end

  // LINK OUTPUT REGISTERS
  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      link_valid <= 1'b0;
      link_first <= 1'b0;
    end else begin
      link_valid <= word_load;
      link_first <= word_load && header;
    end
  end

  logic data_clk;

  rwb_clock_gate u_data_gate (
    .clk         (clk_link),
    .enable      (word_load),
    .test_enable (scan_en),
    .reset_n     (rst_link_n),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (word_load) begin
      link_data <= read_data;
    end
  end

  // A word counts as sent once it has stood on the pins for a whole cycle. The word cut by a link reset is then
  // counted as dropped, which is what the receiver saw.
  assign word_sent = link_valid;

endmodule
