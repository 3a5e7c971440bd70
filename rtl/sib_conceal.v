// Concealment unit
module sib_conceal #(
  parameter LANES = 4
) (
  input clk,
  input reset_n,
  input scan_en,
  input writer_parity,
  input [3:0] writer_picture,
  input reader_parity,
  input [1:0] bank_valid,
  input [3:0] bank0_picture,
  input [3:0] bank1_picture,
  input [415:0] bank0_factors,
  input [415:0] bank1_factors,
  output row_valid,
  output [3:0] row_picture,
  output [4:0] row_number,
  output next_valid,
  output [3:0] next_picture,
  output [4:0] next_number,
  input row_present,
  input row_ready,
  input [4:0] row_columns,
  input row_writing,
  output cb_read,
  output [8:0] cb_address,
  input [127:0] cb_read_data,
  output result_valid,
  output [73:0] result,
  input result_take
);

  localparam PASSES = 4 / LANES;

  reg started;
  reg active;
  reg speculative;
  reg flushing;
  reg parity;
  reg [3:0] picture;
  reg [4:0] row;
  reg [4:0] column;
  reg [3:0] region;
  reg [1:0] reserved;
  reg [1:0] count;

  // Find the bank of the current picture
  wire hit_0 = bank_valid[0] && bank0_picture == picture;
  wire hit_1 = bank_valid[1] && bank1_picture == picture;
  wire bank_found = hit_0 || hit_1;

  // Guess the next picture from the other valid bank
  wire other_0 = bank_valid[0] && bank0_picture != picture;
  wire other_1 = bank_valid[1] && bank1_picture != picture;
  wire [3:0] guess = other_0 ? bank0_picture : bank1_picture;

  // Follow the writer's pictures
  // At the end of a picture the unit goes on into the guessed next picture, so that the first
  // regions of that picture are waiting when the writer starts it. If the writer starts
  // another number, the guessed results are dropped once the reader has left the old picture
  // and nothing is in flight, and the picture is started again.
  wire writer_moved = writer_parity != parity;
  wire idle = !active && !speculative && !flushing;
  wire enter = idle && writer_moved;
  wire enter_guess = idle && !writer_moved && started && (other_0 || other_1);
  wire arrived = speculative && !writer_moved;
  wire refuse = arrived && writer_picture != picture;
  wire flush_done = flushing && reader_parity == parity && reserved == count;

  // Issue one co-located read per region
  // A region is read as soon as its column's burst is in the row buffer, and never in a clock
  // in which the fetch writes that buffer.
  reg issue_block;
  wire column_ready = row_ready || column < row_columns;
  wire issue = active && !refuse && row_present && column_ready && !row_writing && bank_found && reserved != 2'd3
    && !issue_block;
  wire last_region = region == 4'd15;
  wire last_column = column == 5'd29;
  wire last_row = row == 5'd16;
  wire next_row = issue && last_region && last_column && !last_row;

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      started <= 1'b0;
      active <= 1'b0;
      flushing <= 1'b0;
      parity <= 1'b1;
      picture <= 4'd0;
      row <= 5'd0;
      column <= 5'd0;
      region <= 4'd0;
    end else if (enter || enter_guess || flush_done) begin
      started <= 1'b1;
      active <= 1'b1;
      flushing <= 1'b0;
      if (!flush_done)
        parity <= !parity;
      picture <= enter_guess ? guess : writer_picture;
      row <= 5'd0;
      column <= 5'd0;
      region <= 4'd0;
    end else if (refuse) begin
      active <= 1'b0;
      flushing <= 1'b1;
    end else if (issue) begin
      region <= region + 4'd1;
      if (last_region) begin
        column <= last_column ? 5'd0 : column + 5'd1;
        if (last_column) begin
          if (last_row)
            active <= 1'b0;
          else
            row <= row + 5'd1;
        end
      end
    end

  // Toggle the row epoch whenever the unit's row changes
  // Results carry the epoch of their row. A result of an earlier row is complete, and one of the
  // current row waits until the whole row is in its buffer.
  reg row_epoch;

  always @(posedge clk or negedge reset_n)
    if (!reset_n)
      row_epoch <= 1'b0;
    else if (next_row || enter || enter_guess || flush_done)
      row_epoch <= !row_epoch;

  always @(posedge clk or negedge reset_n)
    if (!reset_n)
      speculative <= 1'b0;
    else if (enter_guess)
      speculative <= 1'b1;
    else if (arrived)
      speculative <= 1'b0;

  // Block the next issue while two lanes take a second pass
  always @(posedge clk or negedge reset_n)
    if (!reset_n)
      issue_block <= 1'b0;
    else
      issue_block <= issue && PASSES == 2;

  assign cb_read = issue;
  assign cb_address = {column, region};

  // Name the rows that the fetch must hold
  // In the last row the next picture's number comes from the writer once it has started that
  // picture, and from the other valid bank before that.
  assign row_valid = started;
  assign row_picture = picture;
  assign row_number = row;
  assign next_valid = started && (!last_row || writer_moved || other_0 || other_1);
  assign next_picture = !last_row ? picture : writer_moved ? writer_picture : guess;
  assign next_number = last_row ? 5'd0 : row + 5'd1;

  // Track reads in flight
  reg read_done;
  reg data_valid;
  reg data_second;
  reg bank_issue;
  reg bank_read;
  reg bank_data;
  reg epoch_read;
  reg epoch_data;

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      read_done <= 1'b0;
      data_valid <= 1'b0;
      data_second <= 1'b0;
    end else begin
      read_done <= issue;
      data_valid <= read_done;
      data_second <= data_valid && PASSES == 2;
    end

  always @(posedge clk) begin
    bank_issue <= hit_1 && !hit_0;
    bank_read <= bank_issue;
    bank_data <= bank_read;
    epoch_read <= row_epoch;
    epoch_data <= epoch_read;
  end

  // Decode the co-located entry
  wire usable_entry = cb_read_data[75] && !cb_read_data[74] && (cb_read_data[72] || cb_read_data[73]);
  wire load_first = data_valid;
  wire pass = PASSES == 2 && data_second;
  wire bank_now = PASSES == 2 && data_second ? bank_data : bank_read;

  // Gate the lane clock when no stage moves
  reg stage_1_valid;
  reg stage_1_pass;
  reg stage_2_valid;
  reg stage_2_pass;
  reg stage_3_valid;
  reg stage_3_pass;
  wire lane_clock;

  sib_clock_gate u_gate_lanes (
    .clk(clk),
    .enable(data_valid || data_second || stage_1_valid || stage_2_valid),
    .test_enable(scan_en),
    .gated_clk(lane_clock)
  );

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      stage_1_valid <= 1'b0;
      stage_1_pass <= 1'b0;
      stage_2_valid <= 1'b0;
      stage_2_pass <= 1'b0;
      stage_3_valid <= 1'b0;
      stage_3_pass <= 1'b0;
    end else begin
      stage_1_valid <= data_valid || data_second;
      stage_1_pass <= pass;
      stage_2_valid <= stage_1_valid;
      stage_2_pass <= stage_1_pass;
      stage_3_valid <= stage_2_valid;
      stage_3_pass <= stage_2_pass;
    end

  // Capture the region's flags with the first pass
  reg [11:0] flags_1;
  reg [11:0] flags_2;
  reg [11:0] flags_3;

  always @(posedge lane_clock) begin
    if (load_first)
      flags_1 <= {epoch_data, usable_entry, cb_read_data[73:72], cb_read_data[71:64]};
    flags_2 <= flags_1;
    flags_3 <= flags_2;
  end

  // Lay out both factor tables by list and reference
  wire [12:0] table_0 [0:31];
  wire [12:0] table_1 [0:31];
  genvar entry;

  generate
    for (entry = 0; entry < 32; entry = entry + 1) begin : gen_table
      assign table_0[entry] = bank0_factors[13 * entry +: 13];
      assign table_1[entry] = bank1_factors[13 * entry +: 13];
    end
  endgenerate

  // Select component and factor for each lane
  genvar lane;
  wire [16 * LANES - 1:0] lane_result;

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : gen_lane
      wire list = PASSES == 2 ? pass : lane >= 2;
      wire [3:0] reference = list ? cb_read_data[71:68] : cb_read_data[67:64];
      wire [15:0] component_first = cb_read_data[16 * lane +: 16];
      wire [15:0] component_second = cb_read_data[32 + 16 * (lane % 2) +: 16];
      reg [12:0] factor;
      reg [15:0] component;

      always @(posedge lane_clock) begin
        factor <= bank_now ? table_1[{list, reference}] : table_0[{list, reference}];
        component <= pass ? component_second : component_first;
      end

      sib_scale_lane u_lane (
        .clk(lane_clock),
        .factor(factor),
        .component(component),
        .result(lane_result[16 * lane +: 16])
      );
    end
  endgenerate

  // Assemble the skip record's motion
  wire [63:0] scaled;
  wire usable = flags_3[10];
  wire use_0 = usable && flags_3[8];
  wire use_1 = usable && flags_3[9];
  wire [74:0] assembled;

  generate
    if (PASSES == 2) begin : gen_two_passes
      reg [31:0] first_pass;

      // Hold list 0 until list 1 follows
      always @(posedge lane_clock)
        if (stage_3_valid && !stage_3_pass)
          first_pass <= lane_result[31:0];

      assign scaled = {lane_result[31:0], first_pass};
    end else begin : gen_one_pass
      assign scaled = lane_result[63:0];
    end
  endgenerate

  // Give an unusable entry list 0 with zero motion
  assign assembled[31:0] = use_0 ? scaled[31:0] : 32'd0;
  assign assembled[63:32] = use_1 ? scaled[63:32] : 32'd0;
  assign assembled[67:64] = use_0 ? flags_3[3:0] : 4'd0;
  assign assembled[71:68] = use_1 ? flags_3[7:4] : 4'd0;
  assign assembled[72] = use_0 || !usable;
  assign assembled[73] = use_1;
  assign assembled[74] = flags_3[11];

  wire assemble = stage_3_valid && (PASSES == 1 || stage_3_pass);

  // Hold results for up to three regions
  reg [74:0] queue [0:2];
  reg [1:0] write_slot;
  reg [1:0] read_slot;

  always @(posedge clk)
    if (assemble)
      queue[write_slot] <= assembled;

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      write_slot <= 2'd0;
      read_slot <= 2'd0;
      count <= 2'd0;
      reserved <= 2'd0;
    end else if (flush_done) begin
      write_slot <= read_slot;
      count <= 2'd0;
      reserved <= 2'd0;
    end else begin
      if (assemble)
        write_slot <= write_slot == 2'd2 ? 2'd0 : write_slot + 2'd1;
      if (result_take)
        read_slot <= read_slot == 2'd2 ? 2'd0 : read_slot + 2'd1;
      count <= count + {1'b0, assemble} - {1'b0, result_take};
      reserved <= reserved + {1'b0, issue} - {1'b0, result_take};
    end

  // Release a result once its row is complete
  // Guessed results that are being dropped are hidden from a reader in the new picture.
  wire [74:0] head = queue[read_slot];
  wire row_complete = head[74] != row_epoch || row_ready;

  assign result_valid = count != 2'd0 && row_complete && !(flushing && reader_parity == parity);
  assign result = head[73:0];

endmodule
