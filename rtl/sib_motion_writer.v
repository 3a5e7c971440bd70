// Motion write-back
module sib_motion_writer (
  input clk,
  input reset_n,
  input scan_en,
  input [1:0] bank_valid,
  input [3:0] bank0_picture,
  input [3:0] bank1_picture,
  input [31:8] bank0_motion_base,
  input [31:8] bank1_motion_base,
  input entry_valid,
  input [76:0] entry,
  input [3:0] entry_picture,
  output full,
  input picture_sent,
  output [31:0] mw_awaddr,
  output [7:0] mw_awlen,
  output mw_awvalid,
  input mw_awready,
  output [127:0] mw_wdata,
  output mw_wlast,
  output mw_wvalid,
  input mw_wready,
  input [1:0] mw_bresp,
  input mw_bvalid,
  output mw_bready,
  output count_write_error,
  output [3:0] drained_picture,
  output drained_any,
  output drained_pulse
);

  // Register the reader's entry
  reg input_valid;
  reg [76:0] input_entry;
  reg [3:0] input_picture;

  always @(posedge clk or negedge reset_n)
    if (!reset_n)
      input_valid <= 1'b0;
    else
      input_valid <= entry_valid;

  always @(posedge clk)
    if (entry_valid) begin
      input_entry <= entry;
      input_picture <= entry_picture;
    end

  // Stage entries in MS, tagging each CTU with its picture
  reg [8:0] write_pointer;
  reg [8:0] read_pointer;
  reg [9:0] staged;
  reg [9:0] occupancy;
  reg full_flag;
  reg [3:0] ctu_picture [0:31];
  wire drain_read;

  always @(posedge clk)
    if (input_valid && write_pointer[3:0] == 4'd0)
      ctu_picture[write_pointer[8:4]] <= input_picture;

  // Count entries taken from the reader and not yet read out
  wire [9:0] occupancy_next = occupancy + {9'd0, entry_valid} - {9'd0, drain_read};

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      write_pointer <= 9'd0;
      staged <= 10'd0;
      occupancy <= 10'd0;
      full_flag <= 1'b0;
    end else begin
      if (input_valid)
        write_pointer <= write_pointer + 9'd1;
      staged <= staged + {9'd0, input_valid} - {9'd0, drain_read};
      occupancy <= occupancy_next;
      full_flag <= occupancy_next == 10'd512;
    end

  assign full = full_flag;

  // Start one burst per staged CTU
  reg bursting;
  reg [4:0] reads_left;
  reg [8:0] drain_ctu;
  reg address_valid;
  reg [31:8] address;
  reg [2:0] outstanding;
  wire response;

  // Look up the bank of the CTU at the read pointer one clock ahead
  // A burst starts only once the lookup matches the CTU at the read pointer.
  reg [4:0] lookup_slot;
  reg lookup_found;
  reg [3:0] lookup_picture;
  reg [31:8] lookup_base;
  wire [3:0] drain_picture = ctu_picture[read_pointer[8:4]];
  wire hit_0 = bank_valid[0] && bank0_picture == drain_picture;
  wire hit_1 = bank_valid[1] && bank1_picture == drain_picture;

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      lookup_slot <= 5'd0;
      lookup_found <= 1'b0;
    end else begin
      lookup_slot <= read_pointer[8:4];
      lookup_found <= hit_0 || hit_1;
    end

  always @(posedge clk) begin
    lookup_picture <= drain_picture;
    lookup_base <= hit_0 ? bank0_motion_base : bank1_motion_base;
  end

  wire lookup_current = lookup_found && lookup_slot == read_pointer[8:4];
  wire start = !bursting && staged >= 10'd16 && outstanding != 3'd4 && !address_valid && lookup_current;

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      address_valid <= 1'b0;
      address <= 24'd0;
      drain_ctu <= 9'd0;
      outstanding <= 3'd0;
    end else begin
      if (start) begin
        address_valid <= 1'b1;
        address <= lookup_base + {15'd0, drain_ctu};
        drain_ctu <= drain_ctu == 9'd509 ? 9'd0 : drain_ctu + 9'd1;
      end else if (mw_awready)
        address_valid <= 1'b0;
      outstanding <= outstanding + {2'd0, start} - {2'd0, response};
    end

  assign mw_awvalid = address_valid;
  assign mw_awaddr = {address, 8'd0};
  assign mw_awlen = 8'd15;

  // Remember which bursts end a picture
  reg [4:0] burst_queue [0:3];
  reg [1:0] burst_write;
  reg [1:0] burst_read;

  always @(posedge clk)
    if (start)
      burst_queue[burst_write] <= {drain_ctu == 9'd509, lookup_picture};

  // Read the burst's 16 entries when the reader is not writing
  reg read_wait;
  reg read_arrive;
  reg wait_last;
  reg arrive_last;
  reg out_valid;
  reg skid_valid;
  wire [2:0] held = {2'd0, out_valid} + {2'd0, skid_valid};
  wire [2:0] in_flight = {2'd0, read_wait} + {2'd0, read_arrive};

  assign drain_read = bursting && !input_valid && held + in_flight < 3'd2;

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      bursting <= 1'b0;
      reads_left <= 5'd0;
      read_pointer <= 9'd0;
      read_wait <= 1'b0;
      read_arrive <= 1'b0;
      wait_last <= 1'b0;
      arrive_last <= 1'b0;
    end else begin
      if (start) begin
        bursting <= 1'b1;
        reads_left <= 5'd16;
      end else if (drain_read) begin
        reads_left <= reads_left - 5'd1;
        if (reads_left == 5'd1)
          bursting <= 1'b0;
      end
      if (drain_read)
        read_pointer <= read_pointer + 9'd1;
      read_wait <= drain_read;
      read_arrive <= read_wait;
      wait_last <= drain_read && reads_left == 5'd1;
      arrive_last <= wait_last;
    end

  // MS is banks 0 (bits 63:0) and 1 (bits 127:64), the writer first
  wire [8:0] ms_address = input_valid ? write_pointer : read_pointer;
  wire [127:0] ms_write_data = {51'd0, input_entry};
  wire [127:0] ms_read_data;

  sib_sram_512x64 u_bank_0 (
    .clk(clk),
    .select(input_valid || drain_read),
    .write(input_valid),
    .address(ms_address),
    .write_data(ms_write_data[63:0]),
    .read_data(ms_read_data[63:0])
  );

  sib_sram_512x64 u_bank_1 (
    .clk(clk),
    .select(input_valid || drain_read),
    .write(input_valid),
    .address(ms_address),
    .write_data(ms_write_data[127:64]),
    .read_data(ms_read_data[127:64])
  );

  // Drive the write data register with a skid register behind it
  // Only the output register sees mw_wready unregistered. The read credit of two keeps a
  // returning entry from ever finding both registers full.
  reg out_last;
  reg skid_last;
  reg [127:0] out_data;
  reg [127:0] skid_data;
  wire out_advance = !out_valid || mw_wready;
  wire drain_clock;

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
      skid_valid <= 1'b0;
      skid_last <= 1'b0;
    end else if (out_advance) begin
      out_valid <= skid_valid || read_arrive;
      out_last <= skid_valid ? skid_last : arrive_last;
      skid_valid <= 1'b0;
    end else if (read_arrive) begin
      skid_valid <= 1'b1;
      skid_last <= arrive_last;
    end

  sib_clock_gate u_gate_drain (
    .clk(clk),
    .enable(read_arrive || skid_valid),
    .test_enable(scan_en),
    .gated_clk(drain_clock)
  );

  always @(posedge drain_clock) begin
    if (out_advance)
      out_data <= skid_valid ? skid_data : ms_read_data;
    else if (read_arrive)
      skid_data <= ms_read_data;
  end

  assign mw_wvalid = out_valid;
  assign mw_wdata = out_data;
  assign mw_wlast = out_last;

  // Take write responses
  // Every response is taken as it arrives, so bready follows the synchronized reset alone.
  reg response_valid;
  reg [1:0] response_code;

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      response_valid <= 1'b0;
      response_code <= 2'd0;
    end else begin
      response_valid <= mw_bvalid;
      response_code <= mw_bresp;
    end

  assign mw_bready = reset_n;
  assign response = response_valid;
  assign count_write_error = response_valid && response_code != 2'b00;

  wire [4:0] burst_head = burst_queue[burst_read];
  wire picture_done = response_valid && burst_head[4];

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      burst_write <= 2'd0;
      burst_read <= 2'd0;
    end else begin
      if (start)
        burst_write <= burst_write + 2'd1;
      if (response_valid)
        burst_read <= burst_read + 2'd1;
    end

  // Report a picture drained once its last record has left and its last burst has returned
  reg sent_seen;
  reg done_seen;
  reg [3:0] done_picture;
  reg [3:0] drained;
  reg drained_flag;
  reg drained_now;
  wire sent_now = sent_seen || picture_sent;
  wire done_now = done_seen || picture_done;
  wire [3:0] picture_now = picture_done ? burst_head[3:0] : done_picture;

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      sent_seen <= 1'b0;
      done_seen <= 1'b0;
      done_picture <= 4'd0;
      drained <= 4'd0;
      drained_flag <= 1'b0;
      drained_now <= 1'b0;
    end else if (sent_now && done_now) begin
      sent_seen <= 1'b0;
      done_seen <= 1'b0;
      drained <= picture_now;
      drained_flag <= 1'b1;
      drained_now <= 1'b1;
    end else begin
      sent_seen <= sent_now;
      done_seen <= done_now;
      done_picture <= picture_now;
      drained_now <= 1'b0;
    end

  assign drained_picture = drained;
  assign drained_any = drained_flag;
  assign drained_pulse = drained_now;

endmodule
