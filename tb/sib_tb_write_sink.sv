// AXI4 write sink model
`timescale 1ns/1ps
module sib_tb_write_sink
  import alness_sib_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [31:0]  mw_awaddr,
  input  logic [7:0]   mw_awlen,
  input  logic         mw_awvalid,
  output logic         mw_awready,
  input  logic [127:0] mw_wdata,
  input  logic         mw_wlast,
  input  logic         mw_wvalid,
  output logic         mw_wready,
  output logic [1:0]   mw_bresp,
  output logic         mw_bvalid,
  input  logic         mw_bready,
  input  logic [63:0]  seed,
  input  int           awready_percent,
  input  int           wready_percent,
  input  int           bvalid_percent,
  input  int           error_one_in
);

  logic [63:0] random_state;
  int addresses_taken;
  int bursts_written;
  int responses_sent;
  int beat;
  logic held_address_valid;
  logic [31:0] held_address;
  logic [7:0] held_length;
  logic held_data_valid;
  logic [127:0] held_data;
  logic held_last;
  bit valid_draw;
  bit address_draw;
  bit data_draw;
  logic [31:0] error_draw;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      addresses_taken = 0;
      bursts_written = 0;
      responses_sent = 0;
      beat = 0;
      held_address_valid = 0;
      held_data_valid = 0;
      mw_awready <= 1'b0;
      mw_wready <= 1'b0;
      mw_bvalid <= 1'b0;
      mw_bresp <= 2'b00;
      random_state = seed ^ 64'h3B17_E000;
    end else begin
      // Check the address channel
      if (held_address_valid && !(mw_awvalid && mw_awaddr == held_address && mw_awlen == held_length))
        fail($sformatf("mw_ write address 0x%08x dropped or changed before mw_awready", held_address));
      if (mw_awvalid && mw_awlen != 8'd15)
        fail($sformatf("mw_awlen %0d, expected 15", mw_awlen));
      if (mw_awvalid && mw_awaddr[7:0] != 8'd0)
        fail($sformatf("mw_awaddr 0x%08x not aligned to 256 bytes", mw_awaddr));
      held_address_valid = mw_awvalid && !mw_awready;
      held_address = mw_awaddr;
      held_length = mw_awlen;

      // Check the data channel
      if (held_data_valid && !(mw_wvalid && mw_wdata == held_data && mw_wlast == held_last))
        fail("mw_ write beat dropped or changed before mw_wready");
      held_data_valid = mw_wvalid && !mw_wready;
      held_data = mw_wdata;
      held_last = mw_wlast;

      // Count the transfers
      if (mw_awvalid && mw_awready) begin
        addresses_taken = addresses_taken + 1;
        if (addresses_taken - responses_sent > 4)
          fail($sformatf("%0d write bursts outstanding, at most 4 allowed", addresses_taken - responses_sent));
      end
      if (mw_wvalid && mw_wready) begin
        if (mw_wlast != (beat == 15))
          fail($sformatf("mw_wlast %0d on beat %0d of a 16-beat burst", mw_wlast, beat + 1));
        if (beat == 15) begin
          beat = 0;
          bursts_written = bursts_written + 1;
        end else begin
          beat = beat + 1;
        end
      end
      if (mw_bvalid && mw_bready)
        responses_sent = responses_sent + 1;

      // Answer a complete burst
      if (!mw_bvalid || mw_bready) begin
        random_state = mix64(random_state);
        valid_draw = below_percent(random_state, bvalid_percent);
        error_draw = random_state[63:32];
        if (responses_sent < addresses_taken && responses_sent < bursts_written && valid_draw) begin
          mw_bvalid <= 1'b1;
          mw_bresp <= (error_one_in > 0 && error_draw % 32'(error_one_in) == 0) ? 2'b10 : 2'b00;
        end else begin
          mw_bvalid <= 1'b0;
        end
      end

      random_state = mix64(random_state);
      address_draw = below_percent(random_state, awready_percent);
      data_draw = below_percent(random_state >> 32, wready_percent);
      mw_awready <= address_draw;
      mw_wready <= data_draw;
    end
  end

endmodule
