// Register ring node
module sib_ring_node #(
  parameter [7:0] RING_NODE_ID = 8'h5B
) (
  input ring_clk,
  input ring_reset_n,
  input ring_in_valid,
  input [7:0] ring_in_data,
  output ring_out_valid,
  output [7:0] ring_out_data,
  input clk,
  input reset_n,
  input scan_en,
  output [1:0] bank_valid,
  output [3:0] bank0_picture,
  output [3:0] bank1_picture,
  output [31:8] bank0_coloc_base,
  output [31:8] bank1_coloc_base,
  output [31:8] bank0_motion_base,
  output [31:8] bank1_motion_base,
  output [415:0] bank0_factors,
  output [415:0] bank1_factors,
  input count_error_record,
  input count_discarded_record,
  input count_concealed_region,
  input count_read_error,
  input count_write_error,
  input count_picture,
  input [3:0] drained_picture,
  input drained_any,
  input drained_pulse,
  input picture_changed,
  input [3:0] previous_picture,
  input [3:0] current_picture,
  input writer_discarding
);

  localparam [31:0] IDENTIFIER = 32'h51B00001;
  localparam [7:0] COMMAND_WRITE = 8'h01;
  localparam [7:0] COMMAND_READ = 8'h02;

  reg [3:0] position;
  reg addressed;
  reg command_read;
  reg command_write;
  reg access;
  reg request;
  reg returned;
  reg out_valid;
  reg [7:0] out_data;
  reg [7:0] address_high;
  reg [15:0] payload_address;
  reg [31:0] payload_data;
  reg payload_write;
  reg commit;
  wire acknowledge_synced;

  reg armed;
  reg acknowledge;
  reg [31:0] read_value;
  reg [31:0] register_value;
  wire request_synced;

  reg [5:0] event_pulse;
  reg [31:0] error_records;
  reg [31:0] discarded_records;
  reg [31:0] concealed_regions;
  reg [31:0] read_errors;
  reg [31:0] write_errors;
  reg [31:0] pictures;

  wire [1:0] valid_bus;
  wire [7:0] picture_bus;
  wire [47:0] coloc_bus;
  wire [47:0] motion_bus;
  wire [12:0] factor_table [0:63];

  // Ring side

  // Track the byte position within the frame
  wire frame_end = !ring_in_valid || position == 4'd11;

  always @(posedge ring_clk or negedge ring_reset_n)
    if (!ring_reset_n)
      position <= 4'd0;
    else if (frame_end)
      position <= 4'd0;
    else
      position <= position + 4'd1;

  // Decode the position
  // A clock with ring_in_valid low restarts the position, so whatever it loads is reloaded before
  // use. Only the frame end and the read data insertion need ring_in_valid.
  wire byte_0 = position == 4'd0;
  wire byte_1 = position == 4'd1;
  wire byte_2 = position == 4'd2;
  wire byte_3 = position == 4'd3;
  wire byte_7 = position == 4'd7;
  wire byte_8 = position == 4'd8;
  wire byte_11 = position == 4'd11;
  wire data_byte = position[3:2] == 2'b01;

  // Start an access only with both handshake lines low
  wire link_free = !request && !acknowledge_synced;
  wire start_access = byte_3 && (command_read || command_write) && link_free;
  wire start_write = byte_7 && access && command_write && link_free;

  // Decode identifier and command
  always @(posedge ring_clk or negedge ring_reset_n)
    if (!ring_reset_n) begin
      addressed <= 1'b0;
      command_read <= 1'b0;
      command_write <= 1'b0;
      access <= 1'b0;
      returned <= 1'b0;
    end else begin
      if (byte_0)
        addressed <= ring_in_data == RING_NODE_ID;
      if (byte_1) begin
        command_read <= addressed && ring_in_data == COMMAND_READ;
        command_write <= addressed && ring_in_data == COMMAND_WRITE;
      end
      if (byte_3)
        access <= start_access;
      if (byte_8)
        returned <= access && acknowledge_synced;
    end

  // Load the payload from every frame while the link is free
  // Only an access that starts uses it. The payload has no reset and changes only while request
  // and acknowledge are both low, so a ring reset during an access leaves the clk side a whole one.
  always @(posedge ring_clk) begin
    if (byte_2)
      address_high <= ring_in_data;
    if (byte_3 && link_free) begin
      payload_address <= {address_high, ring_in_data};
      payload_write <= command_write;
    end
    if (data_byte && link_free)
      payload_data <= {payload_data[23:0], ring_in_data};
  end

  // Commit a write when its frame arrives whole and acknowledged
  // The clk side writes the register only when it sees the request fall with commit set, so a
  // frame cut short or a ring reset before byte 11 leaves the register as it was. Commit is set
  // at the edge at which the request falls, and is read only after the request is seen low.
  always @(posedge ring_clk)
    if (byte_3 && link_free)
      commit <= 1'b0;
    else if (byte_11 && ring_in_valid && request && acknowledge_synced)
      commit <= 1'b1;

  // Hold the request up to the end of its frame
  // The clk side keeps the read value while acknowledge is high, which covers bytes 8 to 11.
  // A request that the core has not acknowledged by then is dropped with it.
  always @(posedge ring_clk or negedge ring_reset_n)
    if (!ring_reset_n)
      request <= 1'b0;
    else if (frame_end)
      request <= 1'b0;
    else if (start_access && command_read)
      request <= 1'b1;
    else if (start_write)
      request <= 1'b1;

  // Pick the read byte for bytes 8 to 11
  // The value is taken when acknowledge is seen by byte 8, and that choice holds to byte 11.
  wire insert = ring_in_valid && position[3] && command_read;
  wire value_ready = position[1:0] == 2'd0 ? access && acknowledge_synced : returned;
  reg [7:0] read_byte;

  always @(*)
    case (position[1:0])
      2'd0: read_byte = read_value[31:24];
      2'd1: read_byte = read_value[23:16];
      2'd2: read_byte = read_value[15:8];
      default: read_byte = read_value[7:0];
    endcase

  // Forward every byte one clock later
  always @(posedge ring_clk or negedge ring_reset_n)
    if (!ring_reset_n) begin
      out_valid <= 1'b0;
      out_data <= 8'd0;
    end else begin
      out_valid <= ring_in_valid;
      if (!insert)
        out_data <= ring_in_data;
      else if (value_ready)
        out_data <= read_byte;
      else
        out_data <= 8'hFF;
    end

  assign ring_out_valid = out_valid;
  assign ring_out_data = out_data;

  // Handshake synchronizers
  // Both are left without reset, so that each shows the far side's true level from the first
  // clock after its own domain's reset. A reset value would read as acknowledge low after a ring
  // reset, and as request low after a core reset.
  sib_sync u_sync_request (
    .clk(clk),
    .reset_n(1'b1),
    .data_in(request),
    .data_out(request_synced)
  );

  sib_sync u_sync_acknowledge (
    .clk(ring_clk),
    .reset_n(1'b1),
    .data_in(acknowledge),
    .data_out(acknowledge_synced)
  );

  // Core side

  // Serve a request once, after request has been seen low since reset
  // A read samples the register when the request is seen high, and a write waits for the
  // request to fall with commit set. A request already up when the core leaves reset is not
  // served, so a ring access that reached the core during its reset is lost.
  wire perform = armed && request_synced && !acknowledge;
  wire write_strobe = acknowledge && !request_synced && payload_write && commit;

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      armed <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!request_synced)
        armed <= 1'b1;
      if (perform)
        acknowledge <= 1'b1;
      else if (!request_synced)
        acknowledge <= 1'b0;
    end

  // Sample the addressed register
  // The value is held while acknowledge is high, because perform needs acknowledge low.
  always @(posedge clk)
    if (perform)
      read_value <= register_value;

  // Register the event pulses
  // The 32-bit increments then start at a flop rather than behind the core's own logic.
  always @(posedge clk or negedge reset_n)
    if (!reset_n)
      event_pulse <= 6'd0;
    else
      event_pulse <= {count_picture, count_write_error, count_read_error, count_concealed_region, count_discarded_record, count_error_record};

  // Count events
  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      error_records <= 32'd0;
      discarded_records <= 32'd0;
      concealed_regions <= 32'd0;
      read_errors <= 32'd0;
      write_errors <= 32'd0;
      pictures <= 32'd0;
    end else begin
      error_records <= error_records + {31'd0, event_pulse[0]};
      discarded_records <= discarded_records + {31'd0, event_pulse[1]};
      concealed_regions <= concealed_regions + {31'd0, event_pulse[2]};
      read_errors <= read_errors + {31'd0, event_pulse[3]};
      write_errors <= write_errors + {31'd0, event_pulse[4]};
      pictures <= pictures + {31'd0, event_pulse[5]};
    end

  // Measure the span that a picture change passes over
  wire [3:0] passed_span = current_picture - previous_picture;

  // Mark the picture numbers that the writer has passed over
  // A picture change marks every number between the previous and the current picture. A mark
  // stays until the writer starts that number or one of the two before it, so that a bank written
  // for a passed number, at any time, is released. With two banks the software commits at most
  // two numbers ahead of the writer, and those are never marked.
  reg [15:0] passed;
  wire [15:0] passed_next;
  wire [3:0] next_picture = current_picture + 4'd1;
  wire [3:0] second_picture = current_picture + 4'd2;
  genvar number;

  generate
    for (number = 0; number < 16; number = number + 1) begin : gen_passed
      localparam [3:0] NUMBER = number;
      wire [3:0] offset = NUMBER - previous_picture;
      wire passed_over = picture_changed && offset != 4'd0 && offset < passed_span;
      wire kept = picture_changed && (NUMBER == current_picture || NUMBER == next_picture
                                      || NUMBER == second_picture);
      assign passed_next[number] = passed_over || passed[number] && !kept;
    end
  endgenerate

  always @(posedge clk or negedge reset_n)
    if (!reset_n)
      passed <= 16'd0;
    else
      passed <= passed_next;

  // A BANK_PICTURE write of a passed number leaves the bank released
  wire written_passed = passed_next[payload_data[3:0]];

  // Configuration banks
  // Every register has its own clock gate, which opens for one clock on a ring write to it. The
  // valid bit's gate also opens when the bank is released, and a write in that clock wins unless
  // its number is passed.
  genvar bank;
  genvar entry;

  generate
    for (bank = 0; bank < 2; bank = bank + 1) begin : gen_bank
      wire bank_write = write_strobe && payload_address[15:8] == bank + 1;
      wire picture_write = bank_write && payload_address[7:0] == 8'h00;
      wire valid_clock;
      wire picture_clock;
      wire coloc_clock;
      wire motion_clock;
      reg valid;
      reg [3:0] picture;
      reg [31:8] coloc_base;
      reg [31:8] motion_base;

      // Release the bank when its picture drains, when a picture change passes over it, and in
      // any clock in which its number is marked passed
      wire [3:0] passed_offset = picture - previous_picture;
      wire drained_hit = drained_pulse && picture == drained_picture;
      wire passed_hit = picture_changed && passed_offset != 4'd0 && passed_offset < passed_span;
      wire release_bank = valid && (drained_hit || passed_hit || passed[picture]);

      // Run the bank clocks while the core is in reset, so that the bank registers see a clock
      // edge with their reset asserted even where the reset's own edge came before power-up.
      sib_clock_gate u_gate_valid (
        .clk(clk),
        .enable(picture_write || release_bank || !reset_n),
        .test_enable(scan_en),
        .gated_clk(valid_clock)
      );

      sib_clock_gate u_gate_picture (
        .clk(clk),
        .enable(picture_write || !reset_n),
        .test_enable(scan_en),
        .gated_clk(picture_clock)
      );

      sib_clock_gate u_gate_coloc_base (
        .clk(clk),
        .enable(bank_write && payload_address[7:0] == 8'h01 || !reset_n),
        .test_enable(scan_en),
        .gated_clk(coloc_clock)
      );

      sib_clock_gate u_gate_motion_base (
        .clk(clk),
        .enable(bank_write && payload_address[7:0] == 8'h02 || !reset_n),
        .test_enable(scan_en),
        .gated_clk(motion_clock)
      );

      always @(posedge valid_clock or negedge reset_n)
        if (!reset_n)
          valid <= 1'b0;
        else
          valid <= picture_write && payload_data[8] && !written_passed;

      always @(posedge picture_clock or negedge reset_n)
        if (!reset_n)
          picture <= 4'd0;
        else
          picture <= payload_data[3:0];

      always @(posedge coloc_clock or negedge reset_n)
        if (!reset_n)
          coloc_base <= 24'd0;
        else
          coloc_base <= payload_data[31:8];

      always @(posedge motion_clock or negedge reset_n)
        if (!reset_n)
          motion_base <= 24'd0;
        else
          motion_base <= payload_data[31:8];

      assign valid_bus[bank] = valid;
      assign picture_bus[4 * bank +: 4] = picture;
      assign coloc_bus[24 * bank +: 24] = coloc_base;
      assign motion_bus[24 * bank +: 24] = motion_base;

      for (entry = 0; entry < 32; entry = entry + 1) begin : gen_factor
        wire factor_clock;
        reg [12:0] factor;

        sib_clock_gate u_gate_factor (
          .clk(clk),
          .enable(bank_write && payload_address[7:0] == 8'h40 + entry || !reset_n),
          .test_enable(scan_en),
          .gated_clk(factor_clock)
        );

        always @(posedge factor_clock or negedge reset_n)
          if (!reset_n)
            factor <= 13'd0;
          else
            factor <= payload_data[12:0];

        assign factor_table[32 * bank + entry] = factor;
      end
    end
  endgenerate

  // Select the register that a read samples
  wire bank_page = payload_address[15:10] == 6'd0 && payload_address[9] != payload_address[8];
  wire factor_hit = bank_page && payload_address[7:5] == 3'b010;
  wire [12:0] factor_value = factor_table[{payload_address[9], payload_address[4:0]}];

  always @(*)
    case (payload_address)
      16'h0000: register_value = IDENTIFIER;
      16'h0001: register_value = {19'd0, writer_discarding, 2'd0, valid_bus, 3'd0, drained_any, drained_picture};
      16'h0010: register_value = error_records;
      16'h0011: register_value = discarded_records;
      16'h0012: register_value = concealed_regions;
      16'h0013: register_value = read_errors;
      16'h0014: register_value = write_errors;
      16'h0015: register_value = pictures;
      16'h0100: register_value = {23'd0, valid_bus[0], 4'd0, picture_bus[3:0]};
      16'h0101: register_value = {coloc_bus[23:0], 8'd0};
      16'h0102: register_value = {motion_bus[23:0], 8'd0};
      16'h0200: register_value = {23'd0, valid_bus[1], 4'd0, picture_bus[7:4]};
      16'h0201: register_value = {coloc_bus[47:24], 8'd0};
      16'h0202: register_value = {motion_bus[47:24], 8'd0};
      default: register_value = factor_hit ? {19'd0, factor_value} : 32'd0;
    endcase

  // Drive the bank outputs
  assign bank_valid = valid_bus;
  assign bank0_picture = picture_bus[3:0];
  assign bank1_picture = picture_bus[7:4];
  assign bank0_coloc_base = coloc_bus[23:0];
  assign bank1_coloc_base = coloc_bus[47:24];
  assign bank0_motion_base = motion_bus[23:0];
  assign bank1_motion_base = motion_bus[47:24];

  generate
    for (entry = 0; entry < 32; entry = entry + 1) begin : gen_output
      assign bank0_factors[13 * entry +: 13] = factor_table[entry];
      assign bank1_factors[13 * entry +: 13] = factor_table[32 + entry];
    end
  endgenerate

endmodule
