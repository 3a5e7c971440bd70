// Reset synchronizer
module sib_reset_sync (
  input clk,
  input reset_n_in,
  input test_mode,
  output reset_n_out
);

  reg first_stage;
  reg second_stage;

  // Assert at once, release on the second edge
  always @(posedge clk or negedge reset_n_in)
    if (!reset_n_in) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end

  // Pass the pin straight through in test mode
  assign reset_n_out = test_mode ? reset_n_in : second_stage;

endmodule
