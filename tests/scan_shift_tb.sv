// Scan shift bench
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam CHAINS = 8;
  localparam MAX_BITS = 8192;
  localparam HALF_PERIOD = 20.0;
  localparam RING_OFFSET = 7.0;
  localparam SHOWN_MISSES = 4;

  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;

  integer length [0:CHAINS-1];
  reg on_ring [0:CHAINS-1];
  reg stream [0:CHAINS-1][0:MAX_BITS-1];
  integer matched [0:CHAINS-1][0:2];
  integer misses [0:CHAINS-1];
  integer failed_chains;
  string failed_list = "";

  // Shift mode, both resets released, every functional input low
  alness_sib dut (
    .clk(clk),
    .rst_n(1'b1),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ri_valid(1'b0),
    .ri_ready(),
    .ri_data(128'd0),
    .ri_ctu(9'd0),
    .ri_pic(4'd0),
    .ri_sos(1'b0),
    .ri_indep(1'b0),
    .ri_err(1'b0),
    .ro_valid(),
    .ro_ready(1'b0),
    .ro_data(),
    .ro_ctu(),
    .ro_area(),
    .ro_sop(),
    .ro_conceal(),
    .cr_araddr(),
    .cr_arlen(),
    .cr_arvalid(),
    .cr_arready(1'b0),
    .cr_rdata(128'd0),
    .cr_rresp(2'd0),
    .cr_rlast(1'b0),
    .cr_rvalid(1'b0),
    .cr_rready(),
    .mw_awaddr(),
    .mw_awlen(),
    .mw_awvalid(),
    .mw_awready(1'b0),
    .mw_wdata(),
    .mw_wlast(),
    .mw_wvalid(),
    .mw_wready(1'b0),
    .mw_bresp(2'd0),
    .mw_bvalid(1'b0),
    .mw_bready(),
    .ring_in_valid(1'b0),
    .ring_in_data(8'd0),
    .ring_out_valid(),
    .ring_out_data()
  );

  // Read the chain table
  task read_chains;
    integer file;
    integer index;
    integer count;
    integer fields;
    reg [8*16-1:0] clock_name;
    reg [8*256-1:0] path;
    begin
      if (!$value$plusargs("chains=%s", path)) begin
        $display("SCAN_BENCH FAIL no +chains= table given");
        $finish;
      end
      file = $fopen(path, "r");
      if (file == 0) begin
        $display("SCAN_BENCH FAIL cannot open the chain table");
        $finish;
      end
      for (count = 0; count < CHAINS; count = count + 1) begin
        fields = $fscanf(file, "%d %s %d\n", index, clock_name, length[count]);
        if (fields != 3 || index != count || length[count] < 1 || 4 * (length[count] + 16) > MAX_BITS) begin
          $display("SCAN_BENCH FAIL chain table entry %0d unreadable or out of range", count);
          $finish;
        end
        if (clock_name == "ring_clk")
          on_ring[count] = 1'b1;
        else if (clock_name == "clk")
          on_ring[count] = 1'b0;
        else begin
          $display("SCAN_BENCH FAIL chain %0d on unknown clock %0s", count, clock_name);
          $finish;
        end
      end
      $fclose(file);
    end
  endtask

  // Build each chain's stream: random, all zeros, all ones, each of length + 16 bits
  // The random part has its own seed per chain, so a chain that returns another chain's stream
  // fails as surely as a chain of the wrong length. The fourth part only drains the chain.
  task build_streams;
    integer chain;
    integer bit_index;
    integer part_bits;
    reg [31:0] state;
    begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        state = 32'h9E3779B9 ^ (32'h01000193 * (chain + 1));
        part_bits = length[chain] + 16;
        for (bit_index = 0; bit_index < MAX_BITS; bit_index = bit_index + 1) begin
          state = state ^ (state << 13);
          state = state ^ (state >> 17);
          state = state ^ (state << 5);
          if (bit_index >= part_bits && bit_index < 2 * part_bits)
            stream[chain][bit_index] = 1'b0;
          else if (bit_index >= 2 * part_bits && bit_index < 3 * part_bits)
            stream[chain][bit_index] = 1'b1;
          else
            stream[chain][bit_index] = state[31];
        end
        matched[chain][0] = 0;
        matched[chain][1] = 0;
        matched[chain][2] = 0;
        misses[chain] = 0;
      end
    end
  endtask

  // Compare one scan output with its input stream, delayed by the chain length
  task automatic check_output(input integer chain, input integer cycle);
    integer sent;
    integer part;
    integer part_bits;
    begin
      sent = cycle - length[chain];
      part_bits = length[chain] + 16;
      if (sent >= 0 && sent < 3 * part_bits) begin
        part = sent / part_bits;
        if (scan_out[chain] === stream[chain][sent])
          matched[chain][part] = matched[chain][part] + 1;
        else begin
          if (misses[chain] < SHOWN_MISSES)
            $display("scan_shift_tb: chain %0d bit %0d out at cycle %0d is %b, sent %b", chain, sent, cycle, scan_out[chain], stream[chain][sent]);
          misses[chain] = misses[chain] + 1;
        end
        if (sent == 3 * part_bits - 1)
          $display("scan_shift_tb: chain %0d on %0s length %0d: random %0d/%0d, zeros %0d/%0d, ones %0d/%0d bits back in place",
                   chain, on_ring[chain] ? "ring_clk" : "clk", length[chain],
                   matched[chain][0], part_bits, matched[chain][1], part_bits, matched[chain][2], part_bits);
      end
    end
  endtask

  // Shift every chain of one clock, checking each output before the next rising edge
  task automatic shift_domain(input reg ring);
    integer cycles;
    integer cycle;
    integer chain;
    begin
      cycles = 0;
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        if (on_ring[chain] == ring && 4 * length[chain] + 48 > cycles)
          cycles = 4 * length[chain] + 48;
      $display("scan_shift_tb: shifting %0d cycles on %0s", cycles, ring ? "ring_clk" : "clk");
      for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
        for (chain = 0; chain < CHAINS; chain = chain + 1)
          if (on_ring[chain] == ring) begin
            check_output(chain, cycle);
            scan_in[chain] = stream[chain][cycle];
          end
        #(HALF_PERIOD);
        if (ring)
          ring_clk = 1'b1;
        else
          clk = 1'b1;
        #(HALF_PERIOD);
        if (ring)
          ring_clk = 1'b0;
        else
          clk = 1'b0;
      end
    end
  endtask

  // Run both clocks at 25 MHz, ring_clk offset from clk
  initial begin
    read_chains;
    build_streams;
    fork
      shift_domain(1'b0);
      begin
        #(RING_OFFSET);
        shift_domain(1'b1);
      end
    join

    // Judge every chain
    failed_chains = 0;
    for (integer chain = 0; chain < CHAINS; chain = chain + 1)
      if (misses[chain] != 0 || matched[chain][0] + matched[chain][1] + matched[chain][2] != 3 * (length[chain] + 16)) begin
        $display("scan_shift_tb: chain %0d FAILED with %0d bits out of place", chain, misses[chain]);
        failed_list = {failed_list, $sformatf(" %0d", chain)};
        failed_chains = failed_chains + 1;
      end
    if (failed_chains == 0)
      $display("SCAN_BENCH PASS");
    else
      $display("SCAN_BENCH FAIL chains%0s shift out of place", failed_list);
    $finish;
  end

endmodule
