// Two-flop synchronizer
module sib_sync (
  input clk,
  input reset_n,
  input data_in,
  output data_out
);

  reg first_stage;
  reg second_stage;

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= data_in;
      second_stage <= first_stage;
    end

  assign data_out = second_stage;

endmodule
