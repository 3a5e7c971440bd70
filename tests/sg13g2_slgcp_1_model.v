// Clock gate model
module sg13g2_slgcp_1 (
  input GATE,
  input SCE,
  input CLK,
  output GCLK
);

  reg enable_latch;

  // Latch the enable while the clock is low
  // Yosys read_liberty leaves this cell out because the kit gives its latch as a statetable, so
  // the netlist simulation takes this model of the same function.
  always @*
    if (!CLK)
      enable_latch = GATE | SCE;

  assign GCLK = CLK & enable_latch;

endmodule
