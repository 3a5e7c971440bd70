// Four-state check of the control outputs
`timescale 1ns/1ps
module x_check_tb;

  // Clocks
  reg clk = 1'b0;
  reg ring_clk = 1'b0;

  always #4.1665 clk = ~clk;

  initial begin
    #13.1;
    forever #20.0 ring_clk = ~ring_clk;
  end

  // Ports
  reg          rst_n = 1'b1;
  reg          ring_rst_n = 1'b1;
  reg          ri_valid = 1'b0;
  wire         ri_ready;
  reg  [127:0] ri_data = 128'd0;
  reg  [8:0]   ri_ctu = 9'd0;
  reg  [3:0]   ri_pic = 4'd0;
  reg          ri_sos = 1'b0;
  reg          ri_indep = 1'b0;
  reg          ri_err = 1'b0;
  wire         ro_valid;
  reg          ro_ready = 1'b1;
  wire [127:0] ro_data;
  wire [8:0]   ro_ctu;
  wire [5:0]   ro_area;
  wire         ro_sop;
  wire         ro_conceal;
  wire [31:0]  cr_araddr;
  wire [7:0]   cr_arlen;
  wire         cr_arvalid;
  reg          cr_arready = 1'b0;
  reg  [127:0] cr_rdata = 128'd0;
  reg  [1:0]   cr_rresp = 2'd0;
  reg          cr_rlast = 1'b0;
  reg          cr_rvalid = 1'b0;
  wire         cr_rready;
  wire [31:0]  mw_awaddr;
  wire [7:0]   mw_awlen;
  wire         mw_awvalid;
  reg          mw_awready = 1'b0;
  wire [127:0] mw_wdata;
  wire         mw_wlast;
  wire         mw_wvalid;
  reg          mw_wready = 1'b0;
  reg  [1:0]   mw_bresp = 2'd0;
  reg          mw_bvalid = 1'b0;
  wire         mw_bready;
  reg          ring_in_valid = 1'b0;
  reg  [7:0]   ring_in_data = 8'd0;
  wire         ring_out_valid;
  wire [7:0]   ring_out_data;
  wire [7:0]   scan_out;

  alness_sib dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out),
    .ri_valid       (ri_valid),
    .ri_ready       (ri_ready),
    .ri_data        (ri_data),
    .ri_ctu         (ri_ctu),
    .ri_pic         (ri_pic),
    .ri_sos         (ri_sos),
    .ri_indep       (ri_indep),
    .ri_err         (ri_err),
    .ro_valid       (ro_valid),
    .ro_ready       (ro_ready),
    .ro_data        (ro_data),
    .ro_ctu         (ro_ctu),
    .ro_area        (ro_area),
    .ro_sop         (ro_sop),
    .ro_conceal     (ro_conceal),
    .cr_araddr      (cr_araddr),
    .cr_arlen       (cr_arlen),
    .cr_arvalid     (cr_arvalid),
    .cr_arready     (cr_arready),
    .cr_rdata       (cr_rdata),
    .cr_rresp       (cr_rresp),
    .cr_rlast       (cr_rlast),
    .cr_rvalid      (cr_rvalid),
    .cr_rready      (cr_rready),
    .mw_awaddr      (mw_awaddr),
    .mw_awlen       (mw_awlen),
    .mw_awvalid     (mw_awvalid),
    .mw_awready     (mw_awready),
    .mw_wdata       (mw_wdata),
    .mw_wlast       (mw_wlast),
    .mw_wvalid      (mw_wvalid),
    .mw_wready      (mw_wready),
    .mw_bresp       (mw_bresp),
    .mw_bvalid      (mw_bvalid),
    .mw_bready      (mw_bready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // Judge the outputs once both resets have acted
  reg checking = 1'b0;
  integer checked_clocks = 0;
  integer unknown_count = 0;
  integer records_out = 0;
  integer read_beats = 0;
  integer write_beats = 0;
  integer ring_bytes = 0;

  task check_bits;
    input [8 * 16 - 1:0] name;
    input [31:0] value;
    input integer width;
    integer i;
    reg unknown;
    begin
      unknown = 1'b0;
      for (i = 0; i < width; i = i + 1)
        if (value[i] === 1'bx || value[i] === 1'bz)
          unknown = 1'b1;
      if (unknown) begin
        if (unknown_count < 20)
          $display("x_check: FAIL at %0t ps: %0s is %b", $time, name, value);
        unknown_count = unknown_count + 1;
      end
    end
  endtask

  always @(posedge clk)
    if (checking) begin
      checked_clocks = checked_clocks + 1;
      check_bits("ri_ready", {31'd0, ri_ready}, 1);
      check_bits("ro_valid", {31'd0, ro_valid}, 1);
      check_bits("ro_sop", {31'd0, ro_sop}, 1);
      check_bits("ro_conceal", {31'd0, ro_conceal}, 1);
      check_bits("ro_ctu", {23'd0, ro_ctu}, 9);
      check_bits("ro_area", {26'd0, ro_area}, 6);
      check_bits("cr_arvalid", {31'd0, cr_arvalid}, 1);
      check_bits("cr_rready", {31'd0, cr_rready}, 1);
      check_bits("cr_araddr", cr_araddr, 32);
      check_bits("cr_arlen", {24'd0, cr_arlen}, 8);
      check_bits("mw_awvalid", {31'd0, mw_awvalid}, 1);
      check_bits("mw_wvalid", {31'd0, mw_wvalid}, 1);
      check_bits("mw_wlast", {31'd0, mw_wlast}, 1);
      check_bits("mw_bready", {31'd0, mw_bready}, 1);
      check_bits("mw_awaddr", mw_awaddr, 32);
      check_bits("mw_awlen", {24'd0, mw_awlen}, 8);
      check_bits("scan_out", {24'd0, scan_out}, 8);
      if (ro_valid === 1'b1 && ro_ready)
        records_out = records_out + 1;
    end

  always @(posedge ring_clk)
    if (checking) begin
      check_bits("ring_out_valid", {31'd0, ring_out_valid}, 1);
      if (ring_out_valid === 1'b1)
        ring_bytes = ring_bytes + 1;
    end

  // Answer read bursts with 16 beats of usable zero motion
  integer read_bursts = 0;
  integer read_beat = 0;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      cr_arready <= 1'b0;
      cr_rvalid <= 1'b0;
      cr_rlast <= 1'b0;
      read_bursts = 0;
      read_beat = 0;
    end else begin
      cr_arready <= 1'b1;
      if (cr_arvalid === 1'b1 && cr_arready)
        read_bursts = read_bursts + 1;
      if (cr_rvalid && cr_rready === 1'b1) begin
        read_beats = read_beats + 1;
        if (read_beat == 15) begin
          read_beat = 0;
          read_bursts = read_bursts - 1;
        end else begin
          read_beat = read_beat + 1;
        end
      end
      if (!cr_rvalid || cr_rready === 1'b1) begin
        cr_rvalid <= read_bursts > 0;
        cr_rlast <= read_bursts > 0 && read_beat == 15;
        cr_rdata <= {52'd0, 1'b1, 1'b0, 2'b01, 8'd0, 64'd0};
      end
    end

  // Take write bursts and answer each one
  integer write_bursts = 0;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      mw_awready <= 1'b0;
      mw_wready <= 1'b0;
      mw_bvalid <= 1'b0;
      write_bursts = 0;
    end else begin
      mw_awready <= 1'b1;
      mw_wready <= 1'b1;
      if (mw_wvalid === 1'b1 && mw_wready) begin
        write_beats = write_beats + 1;
        if (mw_wlast === 1'b1)
          write_bursts = write_bursts + 1;
      end
      if (mw_bvalid && mw_bready === 1'b1)
        write_bursts = write_bursts - 1;
      mw_bvalid <= write_bursts > 0;
    end

  // Send one ring frame, a byte a clock
  task ring_frame;
    input [7:0] command;
    input [15:0] address;
    input [31:0] data;
    reg [95:0] frame;
    integer i;
    begin
      frame = {8'h5B, command, address, data, 32'd0};
      @(posedge ring_clk);
      #1.0;
      for (i = 0; i < 12; i = i + 1) begin
        ring_in_valid = 1'b1;
        ring_in_data = frame[95 - 8 * i -: 8];
        @(posedge ring_clk);
        #1.0;
      end
      ring_in_valid = 1'b0;
      ring_in_data = 8'd0;
      repeat (4)
        @(posedge ring_clk);
    end
  endtask

  // Send one record and wait until it is taken
  task send_record;
    input [8:0] ctu;
    input [5:0] area;
    input start;
    input error;
    begin
      ri_valid = 1'b1;
      ri_pic = 4'd1;
      ri_ctu = ctu;
      ri_sos = start;
      ri_indep = start;
      ri_err = error;
      ri_data = {ctu, area, 113'd0};
      @(posedge clk);
      while (ri_ready !== 1'b1)
        @(posedge clk);
      #1.0;
      ri_valid = 1'b0;
    end
  endtask

  integer area;

  initial begin
    $display("x_check: resetting both domains");
    #1.0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4)
      @(posedge ring_clk);
    checking = 1'b1;
    #3.0;
    ring_rst_n = 1'b1;
    @(posedge clk);
    #2.0;
    rst_n = 1'b1;

    // Idle in both domains
    $display("x_check: %0t ps, idle for 300 clocks", $time);
    repeat (300)
      @(posedge clk);

    // Program bank 0 for picture 1 over the ring
    $display("x_check: %0t ps, programming bank 0 over the ring", $time);
    ring_frame(8'h01, 16'h0101, 32'h1000_0000);
    ring_frame(8'h01, 16'h0102, 32'h2000_0000);
    ring_frame(8'h01, 16'h0140, 32'h0000_0100);
    ring_frame(8'h01, 16'h0100, 32'h0000_0101);
    ring_frame(8'h02, 16'h0001, 32'h0000_0000);

    // Send CTU 0 whole, cut CTU 1 short with an error and resynchronize at CTU 2
    $display("x_check: %0t ps, sending records", $time);
    @(posedge clk);
    #1.0;
    for (area = 0; area < 64; area = area + 1)
      send_record(9'd0, area[5:0], area == 0, 1'b0);
    for (area = 0; area < 10; area = area + 1)
      send_record(9'd1, area[5:0], 1'b0, 1'b0);
    send_record(9'd1, 6'd10, 1'b0, 1'b1);
    for (area = 0; area < 64; area = area + 1)
      send_record(9'd2, area[5:0], area == 0, 1'b0);
    $display("x_check: %0t ps, records sent, running 1500 more clocks", $time);
    repeat (1500)
      @(posedge clk);

    // Judge
    $display("x_check: %0d clocks checked, %0d records out, %0d read beats, %0d write beats, %0d ring bytes out",
             checked_clocks, records_out, read_beats, write_beats, ring_bytes);
    if (unknown_count > 0)
      $display("x_check: FAIL, %0d unknown control outputs", unknown_count);
    else if (records_out < 192 || read_beats == 0 || write_beats == 0 || ring_bytes < 60)
      $display("x_check: FAIL, the traffic did not reach every port");
    else
      $display("X_CHECK PASS");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #200000.0;
    $display("x_check: FAIL, time-out");
    $finish;
  end

endmodule
