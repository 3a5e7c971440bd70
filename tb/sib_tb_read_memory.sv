// AXI4 read memory model
`timescale 1ns/1ps
module sib_tb_read_memory
  import alness_sib_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [31:0]  cr_araddr,
  input  logic [7:0]   cr_arlen,
  input  logic         cr_arvalid,
  output logic         cr_arready,
  output logic [127:0] cr_rdata,
  output logic [1:0]   cr_rresp,
  output logic         cr_rlast,
  output logic         cr_rvalid,
  input  logic         cr_rready,
  input  logic [63:0]  seed,
  input  int           latency,
  input  int           arready_percent,
  input  int           rvalid_percent,
  input  int           error_one_in
);

  logic [31:0] burst_address [$];
  longint burst_due [$];
  longint cycle;
  logic [63:0] random_state;
  int beat;
  int outstanding;
  logic held_valid;
  logic [31:0] held_address;
  logic [7:0] held_length;
  logic [31:0] address;
  bit ready_draw;
  bit valid_draw;
  int clocks_after_last;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_address.delete();
      burst_due.delete();
      cycle = 0;
      beat = 0;
      outstanding = 0;
      held_valid = 0;
      clocks_after_last = 0;
      cr_arready <= 1'b0;
      cr_rvalid <= 1'b0;
      cr_rlast <= 1'b0;
      cr_rresp <= 2'b00;
      cr_rdata <= '0;
      random_state = seed ^ 64'h52EA_D000;
    end else begin
      cycle = cycle + 1;

      // Check the address channel
      if (held_valid && !(cr_arvalid && cr_araddr == held_address && cr_arlen == held_length))
        fail($sformatf("cr_ read address 0x%08x dropped or changed before cr_arready", held_address));
      if (cr_arvalid && cr_arlen != 8'd15)
        fail($sformatf("cr_arlen %0d, expected 15", cr_arlen));
      if (cr_arvalid && cr_araddr[7:0] != 8'd0)
        fail($sformatf("cr_araddr 0x%08x not aligned to 256 bytes", cr_araddr));
      held_valid = cr_arvalid && !cr_arready;
      held_address = cr_araddr;
      held_length = cr_arlen;

      // Take a burst
      if (cr_arvalid && cr_arready) begin
        burst_address.push_back(cr_araddr);
        burst_due.push_back(cycle + longint'(latency));
        outstanding = outstanding + 1;
        if (outstanding > 4)
          fail($sformatf("%0d read bursts outstanding, at most 4 allowed", outstanding));
      end

      // Check the free clock after each last beat
      // The block may drop cr_rready in the first or the second clock after the beat, since
      // the rule does not say whether the clock of the beat's transfer counts.
      if (clocks_after_last > 0) begin
        if (!cr_rready)
          clocks_after_last = 0;
        else if (clocks_after_last == 2)
          fail("cr_rready stayed high for two clocks after a burst's last beat");
        else
          clocks_after_last = clocks_after_last + 1;
      end
      if (cr_rvalid && cr_rready && cr_rlast)
        clocks_after_last = 1;

      // Retire a beat
      if (cr_rvalid && cr_rready) begin
        if (cr_rlast) begin
          void'(burst_address.pop_front());
          void'(burst_due.pop_front());
          outstanding = outstanding - 1;
          beat = 0;
        end else begin
          beat = beat + 1;
        end
      end

      // Present the next beat
      if (!cr_rvalid || cr_rready) begin
        random_state = mix64(random_state);
        valid_draw = below_percent(random_state, rvalid_percent);
        if (burst_address.size() > 0 && burst_due[0] <= cycle && valid_draw) begin
          address = burst_address[0] + 32'(16 * beat);
          cr_rvalid <= 1'b1;
          cr_rdata <= coloc_entry(seed, address);
          cr_rresp <= read_error(seed, address, error_one_in) ? 2'b10 : 2'b00;
          cr_rlast <= beat == 15;
        end else begin
          cr_rvalid <= 1'b0;
          cr_rlast <= 1'b0;
        end
      end

      random_state = mix64(random_state);
      ready_draw = below_percent(random_state, arready_percent);
      cr_arready <= ready_draw;
    end
  end

endmodule
