// Co-located motion fetch
module sib_fetch (
  input clk,
  input reset_n,
  input scan_en,
  input [1:0] bank_valid,
  input [3:0] bank0_picture,
  input [3:0] bank1_picture,
  input [31:8] bank0_coloc_base,
  input [31:8] bank1_coloc_base,
  input row_valid,
  input [3:0] row_picture,
  input [4:0] row_number,
  input next_valid,
  input [3:0] next_picture,
  input [4:0] next_number,
  output row_present,
  output row_ready,
  output [4:0] row_columns,
  output row_writing,
  input cb_read,
  input [8:0] cb_address,
  output [127:0] cb_read_data,
  output [31:0] cr_araddr,
  output [7:0] cr_arlen,
  output cr_arvalid,
  input cr_arready,
  input [127:0] cr_rdata,
  input [1:0] cr_rresp,
  input cr_rlast,
  input cr_rvalid,
  output cr_rready,
  output count_read_error
);

  // Row buffer tags
  reg [1:0] tag_valid;
  reg [3:0] tag_picture [0:1];
  reg [4:0] tag_row [0:1];
  reg [1:0] filling;
  reg [4:0] bursts_done [0:1];

  wire [1:0] holds_row;
  wire [1:0] holds_next;
  reg beat_valid;

  assign holds_row[0] = row_valid && tag_valid[0] && tag_picture[0] == row_picture && tag_row[0] == row_number;
  assign holds_row[1] = row_valid && tag_valid[1] && tag_picture[1] == row_picture && tag_row[1] == row_number;
  assign holds_next[0] = next_valid && tag_valid[0] && tag_picture[0] == next_picture && tag_row[0] == next_number;
  assign holds_next[1] = next_valid && tag_valid[1] && tag_picture[1] == next_picture && tag_row[1] == next_number;

  // Report the concealment unit's row as its bursts arrive
  // A column can be read once its burst is written. The buffer is busy with a beat write in
  // the clock in which row_writing is high.
  wire read_buffer = holds_row[1];
  wire beat_buffer;

  assign row_present = holds_row[0] || holds_row[1];
  assign row_ready = holds_row[0] && !filling[0] || holds_row[1] && !filling[1];
  assign row_columns = read_buffer ? bursts_done[1] : bursts_done[0];
  assign row_writing = beat_valid && beat_buffer == read_buffer;

  // Choose the row to fetch next
  // The row that the concealment unit needs comes first, into a buffer that is neither being
  // filled nor holding the row after it. The row after it goes into the other buffer.
  reg issuing;
  wire need_row = row_valid && holds_row == 2'b00;
  wire need_next = row_valid && !need_row && next_valid && holds_next == 2'b00;
  wire row_target_0 = !filling[0] && !holds_next[0];
  wire row_target_1 = !filling[1] && !holds_next[1];
  wire next_target = holds_row[0];
  wire target_free = need_row ? row_target_0 || row_target_1 : need_next && !filling[next_target];
  wire target_buffer = need_row ? !row_target_0 : next_target;
  wire [3:0] target_picture = need_row ? row_picture : next_picture;
  wire [4:0] target_row = need_row ? row_number : next_number;

  // Find the bank of the target picture
  wire hit_0 = bank_valid[0] && bank0_picture == target_picture;
  wire hit_1 = bank_valid[1] && bank1_picture == target_picture;
  wire [31:8] target_base = hit_0 ? bank0_coloc_base : bank1_coloc_base;
  wire start = !issuing && target_free && (hit_0 || hit_1);

  // Issue the row's 30 bursts
  reg issue_buffer;
  reg [4:0] issue_column;
  reg [8:0] issue_ctu;
  reg [31:8] issue_base;
  reg address_valid;
  reg [31:8] address;
  reg [2:0] outstanding;
  wire burst_done;
  wire issue = issuing && !address_valid && outstanding != 3'd4;

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      issuing <= 1'b0;
      issue_buffer <= 1'b0;
      issue_column <= 5'd0;
      issue_ctu <= 9'd0;
      issue_base <= 24'd0;
    end else if (start) begin
      issuing <= 1'b1;
      issue_buffer <= target_buffer;
      issue_column <= 5'd0;
      issue_ctu <= {target_row, 4'd0} + {target_row, 4'd0} - {3'd0, target_row, 1'b0};
      issue_base <= target_base;
    end else if (issue) begin
      issue_column <= issue_column + 5'd1;
      issue_ctu <= issue_ctu + 9'd1;
      if (issue_column == 5'd29)
        issuing <= 1'b0;
    end

  // Hold the read address until the fabric takes it
  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      address_valid <= 1'b0;
      address <= 24'd0;
      outstanding <= 3'd0;
    end else begin
      if (issue) begin
        address_valid <= 1'b1;
        address <= issue_base + {15'd0, issue_ctu};
      end else if (cr_arready)
        address_valid <= 1'b0;
      outstanding <= outstanding + {2'd0, issue} - {2'd0, burst_done};
    end

  assign cr_arvalid = address_valid;
  assign cr_araddr = {address, 8'd0};
  assign cr_arlen = 8'd15;

  // Remember the buffer and column of each burst
  reg [5:0] burst_queue [0:3];
  reg [1:0] burst_write;
  reg [1:0] burst_read;

  always @(posedge clk)
    if (issue)
      burst_queue[burst_write] <= {issue_buffer, issue_column};

  // Capture read beats
  // Beats are taken as they arrive, except in the clock after the last beat of a burst, when
  // rready is low. That clock leaves the row buffer port free for a concealment read, so the
  // first regions of a row are scaled while the rest of the row is still arriving. rready also
  // takes the synchronized reset, so it is high from the first clock after release.
  reg [127:0] beat_data;
  reg [1:0] beat_response;
  reg beat_last;
  reg [3:0] beat_count;
  reg gap;
  wire data_clock;

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      beat_valid <= 1'b0;
      gap <= 1'b0;
    end else begin
      beat_valid <= cr_rvalid && cr_rready;
      gap <= burst_done;
    end

  assign cr_rready = reset_n && !gap;

  sib_clock_gate u_gate_data (
    .clk(clk),
    .enable(outstanding != 3'd0),
    .test_enable(scan_en),
    .gated_clk(data_clock)
  );

  always @(posedge data_clock) begin
    beat_data <= cr_rdata;
    beat_response <= cr_rresp;
    beat_last <= cr_rlast;
  end

  // Write each beat to its entry
  // A beat with an error response is stored with available clear, so that its entry is not
  // usable for concealment.
  wire [5:0] burst_head = burst_queue[burst_read];
  wire write_buffer = burst_head[5];

  assign beat_buffer = write_buffer;
  wire [8:0] write_address = {burst_head[4:0], beat_count};
  wire response_ok = beat_response == 2'b00;
  wire [127:0] write_data = {beat_data[127:76], beat_data[75] && response_ok, beat_data[74:0]};

  assign burst_done = beat_valid && beat_last;
  assign count_read_error = beat_valid && !response_ok;

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      beat_count <= 4'd0;
      burst_write <= 2'd0;
      burst_read <= 2'd0;
    end else begin
      if (burst_done)
        beat_count <= 4'd0;
      else if (beat_valid)
        beat_count <= beat_count + 4'd1;
      if (issue)
        burst_write <= burst_write + 2'd1;
      if (burst_done)
        burst_read <= burst_read + 2'd1;
    end

  // Mark a buffer full when its last burst is written
  genvar buffer;

  generate
    for (buffer = 0; buffer < 2; buffer = buffer + 1) begin : gen_tag
      wire starting = start && target_buffer == buffer;
      wire finishing = burst_done && write_buffer == buffer;

      always @(posedge clk or negedge reset_n)
        if (!reset_n) begin
          tag_valid[buffer] <= 1'b0;
          tag_picture[buffer] <= 4'd0;
          tag_row[buffer] <= 5'd0;
          filling[buffer] <= 1'b0;
          bursts_done[buffer] <= 5'd0;
        end else if (starting) begin
          tag_valid[buffer] <= 1'b1;
          tag_picture[buffer] <= target_picture;
          tag_row[buffer] <= target_row;
          filling[buffer] <= 1'b1;
          bursts_done[buffer] <= 5'd0;
        end else if (finishing) begin
          bursts_done[buffer] <= bursts_done[buffer] + 5'd1;
          if (bursts_done[buffer] == 5'd29)
            filling[buffer] <= 1'b0;
        end
    end
  endgenerate

  // Share each row buffer between the fetch and the concealment reads
  reg read_select;
  reg data_select;

  always @(posedge clk) begin
    if (cb_read)
      read_select <= read_buffer;
    data_select <= read_select;
  end

  wire write_0 = beat_valid && !write_buffer;
  wire write_1 = beat_valid && write_buffer;
  wire read_0 = cb_read && !read_buffer;
  wire read_1 = cb_read && read_buffer;
  wire [8:0] address_0 = write_0 ? write_address : cb_address;
  wire [8:0] address_1 = write_1 ? write_address : cb_address;
  wire [127:0] data_0;
  wire [127:0] data_1;

  // Row buffer 0 is banks 0 and 1, row buffer 1 is banks 2 and 3
  sib_sram_512x64 u_bank_0 (
    .clk(clk),
    .select(write_0 || read_0),
    .write(write_0),
    .address(address_0),
    .write_data(write_data[63:0]),
    .read_data(data_0[63:0])
  );

  sib_sram_512x64 u_bank_1 (
    .clk(clk),
    .select(write_0 || read_0),
    .write(write_0),
    .address(address_0),
    .write_data(write_data[127:64]),
    .read_data(data_0[127:64])
  );

  sib_sram_512x64 u_bank_2 (
    .clk(clk),
    .select(write_1 || read_1),
    .write(write_1),
    .address(address_1),
    .write_data(write_data[63:0]),
    .read_data(data_1[63:0])
  );

  sib_sram_512x64 u_bank_3 (
    .clk(clk),
    .select(write_1 || read_1),
    .write(write_1),
    .address(address_1),
    .write_data(write_data[127:64]),
    .read_data(data_1[127:64])
  );

  assign cb_read_data = data_select ? data_1 : data_0;

endmodule
