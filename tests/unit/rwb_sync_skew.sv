// Bench model of rwb_sync in which a bit that changed since the last edge may be captured one edge late.
module rwb_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] last_d;

  // Each bit resolves on its own, so the bits of a pointer and separate synchronizers can land one cycle apart,
  // as they can in silicon. A stable bit is always taken.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= '0;
      q      <= '0;
      last_d <= '0;
    end else begin
      for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
        if (d[bit_index] != last_d[bit_index] && $urandom_range(1) == 0) begin
          stage1[bit_index] <= stage1[bit_index];
        end else begin
          stage1[bit_index] <= d[bit_index];
        end
      end
      last_d <= d;
      q      <= stage1;
    end
  end

endmodule
