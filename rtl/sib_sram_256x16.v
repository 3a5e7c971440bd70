// Single-port SRAM, 256 x 16
module sib_sram_256x16 (
  input clk,
  input select,
  input write,
  input [7:0] address,
  input [15:0] write_data,
  output [15:0] read_data
);

  wire [15:0] macro_data;
  reg [15:0] capture;

  RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(select),
    .A_WEN(select & write),
    .A_REN(select & ~write),
    .A_ADDR(address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(macro_data),
    .A_BM({16{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN(16'd0),
    .A_BIST_BM(16'd0)
  );

  // Capture the macro output in the clock after a read
  // Load every clock without an enable. The macro holds A_DOUT from one read to the next, and a
  // mux here would take part of the 0.9 ns that its clock-to-output leaves for wire and setup.
  always @(posedge clk)
    capture <= macro_data;

  assign read_data = capture;

endmodule
