// Motion vector scaling lane
module sib_scale_lane (
  input clk,
  input [12:0] factor,
  input [15:0] component,
  output [15:0] result
);

  reg [21:0] product_low;
  reg [20:0] product_high;
  reg negative;
  reg [15:0] scaled;

  // Multiply in two halves of the component
  wire signed [21:0] low_full = $signed(factor) * $signed({1'b0, component[7:0]});
  wire signed [20:0] high_full = $signed(factor) * $signed(component[15:8]);

  always @(posedge clk) begin
    product_low <= low_full;
    product_high <= high_full;
    negative <= factor[12] ^ component[15];
  end

  // Round to nearest with halves toward zero
  // A negative product takes 128 instead of 127 before the arithmetic shift, which gives
  // -((|p| + 127) >> 8). A zero product rounds to zero with either constant.
  wire [28:0] low_extended = {{7{product_low[21]}}, product_low};
  wire [28:0] sum = {product_high, 8'd0} + low_extended + {21'd0, negative, {7{!negative}}};
  wire [20:0] rounded = sum[28:8];

  // Clip to 16 bits
  wire over = !rounded[20] && (|rounded[19:15]);
  wire under = rounded[20] && !(&rounded[19:15]);

  always @(posedge clk)
    if (over)
      scaled <= 16'h7FFF;
    else if (under)
      scaled <= 16'h8000;
    else
      scaled <= rounded[15:0];

  assign result = scaled;

endmodule
