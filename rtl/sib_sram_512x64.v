// Single-port SRAM, 512 x 64
module sib_sram_512x64 (
  input clk,
  input select,
  input write,
  input [8:0] address,
  input [63:0] write_data,
  output [63:0] read_data
);

  wire [63:0] macro_data;
  reg [63:0] capture;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(select),
    .A_WEN(select & write),
    .A_REN(select & ~write),
    .A_ADDR(address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(macro_data),
    .A_BM({64{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(9'd0),
    .A_BIST_DIN(64'd0),
    .A_BIST_BM(64'd0)
  );

  // Capture the macro output in the clock after a read
  // Load every clock without an enable. The macro holds A_DOUT from one read to the next, and a
  // mux here would take part of the 0.9 ns that its clock-to-output leaves for wire and setup.
  always @(posedge clk)
    capture <= macro_data;

  assign read_data = capture;

endmodule
