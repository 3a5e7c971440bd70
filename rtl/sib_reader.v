// Record reader and merge
module sib_reader (
  input clk,
  input reset_n,
  input writer_parity,
  input [3:0] writer_picture,
  input [8:0] writer_next_ctu,
  input commit,
  input commit_parity,
  input [8:0] commit_ctu,
  input [15:0] commit_word,
  output reader_parity,
  output slot_release,
  output [3:0] release_slot,
  output vb_read,
  output [1:0] vb_bank,
  output [7:0] vb_address,
  input [15:0] vb_read_data,
  output rb_read,
  output [8:0] rb_address,
  input [255:0] rb_read_data,
  input result_valid,
  input [73:0] result,
  output result_take,
  input motion_full,
  output motion_valid,
  output [76:0] motion_entry,
  output [3:0] motion_picture,
  output picture_sent,
  output count_concealed_region,
  output count_picture,
  output ro_valid,
  input ro_ready,
  output [127:0] ro_data,
  output [8:0] ro_ctu,
  output [5:0] ro_area,
  output ro_sop,
  output ro_conceal
);

  // Position of the merge
  reg parity;
  reg [3:0] picture;
  reg [8:0] ctu;
  reg [5:0] area;
  reg ctu_done;

  // Validity words of the current and the next CTU
  reg current_known;
  reg [15:0] current_word;
  reg next_known;
  reg [15:0] next_word;

  wire last_ctu = ctu == 9'd509;
  wire next_parity = last_ctu ? !parity : parity;
  wire [8:0] next_ctu = last_ctu ? 9'd0 : ctu + 9'd1;

  // Tell whether a CTU is committed
  // The writer is never behind the reader and at most one picture ahead of it.
  wire current_committed = writer_parity == parity ? ctu < writer_next_ctu : 1'b1;
  wire next_committed = writer_parity == next_parity ? next_ctu < writer_next_ctu : next_parity == parity;

  // Read VB for a CTU committed before the reader named it
  reg vb_wait;
  reg vb_arrive;
  reg vb_parity;
  reg [8:0] vb_ctu;
  wire vb_idle = !vb_wait && !vb_arrive;
  wire read_current = vb_idle && !ctu_done && !current_known && current_committed;
  wire read_next = vb_idle && !read_current && !next_known && next_committed;

  assign vb_read = read_current || read_next;
  assign vb_bank = read_current ? {parity, ctu[8]} : {next_parity, next_ctu[8]};
  assign vb_address = read_current ? ctu[7:0] : next_ctu[7:0];

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      vb_wait <= 1'b0;
      vb_arrive <= 1'b0;
      vb_parity <= 1'b0;
      vb_ctu <= 9'd0;
    end else begin
      vb_wait <= vb_read;
      vb_arrive <= vb_wait;
      if (vb_read) begin
        vb_parity <= read_current ? parity : next_parity;
        vb_ctu <= read_current ? ctu : next_ctu;
      end
    end

  // Take validity words from the commit or from VB
  wire commit_current = commit && commit_parity == parity && commit_ctu == ctu;
  wire commit_next = commit && commit_parity == next_parity && commit_ctu == next_ctu;
  wire arrive_current = vb_arrive && vb_parity == parity && vb_ctu == ctu;
  wire arrive_next = vb_arrive && vb_parity == next_parity && vb_ctu == next_ctu;
  wire fill_current = !ctu_done && (commit_current || arrive_current);
  wire fill_next = commit_next || arrive_next;
  wire [15:0] fill_word_current = commit_current ? commit_word : vb_read_data;
  wire [15:0] fill_word_next = commit_next ? commit_word : vb_read_data;

  // Prefetch stored words into a three-word queue
  // Each stored region is read as two words. A word is read only when the queue and the reads
  // in flight leave room for it, so no read data is ever dropped.
  reg [1:0] fetch_entry;
  reg [4:0] fetch_word;
  reg read_wait;
  reg read_arrive;
  reg [1:0] queue_count;
  reg [255:0] queue [0:2];
  reg [1:0] queue_write;
  reg [1:0] queue_read;

  wire fetch_on_current = fetch_entry == 2'd0;
  wire fetch_ready = fetch_on_current ? !ctu_done && current_known : fetch_entry == 2'd1 && next_known;
  wire [15:0] fetch_validity = fetch_on_current ? current_word : next_word;
  wire [3:0] fetch_slot = fetch_on_current ? ctu[3:0] : next_ctu[3:0];
  wire fetch_stored = fetch_validity[fetch_word[4:1]];
  wire room = {1'b0, queue_count} + {2'd0, read_wait} + {2'd0, read_arrive} < 3'd3;
  wire fetch_read = fetch_ready && fetch_stored && room;
  wire fetch_skip = fetch_ready && !fetch_stored;
  wire fetch_leave = fetch_read && fetch_word == 5'd31 || fetch_skip && fetch_word[4:1] == 4'd15;

  assign rb_read = fetch_read;
  assign rb_address = {fetch_slot, fetch_word};
  assign slot_release = fetch_leave && fetch_validity != 16'd0;
  assign release_slot = fetch_slot;

  // Decide the merge
  // This is the one-cycle loop: the area goes out when its CTU's word is known, its region's
  // result is waiting, a stored area's word is queued and the output has room.
  reg skid_valid;
  wire [3:0] merge_region = area[5:2];
  wire merge_stored = current_word[merge_region];
  wire first_area = area[1:0] == 2'd0;
  wire last_area = area == 6'd63;
  wire emit = !ctu_done && current_known && result_valid && !skid_valid
    && (!merge_stored || queue_count != 2'd0)
    && (!first_area || !motion_full)
    && (!last_area || !fetch_on_current);
  wire done_now = ctu_done || emit && last_area;
  wire advance = done_now && (!last_ctu || writer_parity != parity);
  wire queue_pop = emit && merge_stored && area[0];

  assign result_take = emit && area[1:0] == 2'd3;

  // Walk the prefetch pointer
  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      fetch_entry <= 2'd1;
      fetch_word <= 5'd0;
    end else begin
      if (fetch_read)
        fetch_word <= fetch_word + 5'd1;
      else if (fetch_skip)
        fetch_word <= {fetch_word[4:1] + 4'd1, 1'b0};
      fetch_entry <= fetch_entry + {1'b0, fetch_leave} - {1'b0, advance};
    end

  // Queue the words read from the record buffer
  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      read_wait <= 1'b0;
      read_arrive <= 1'b0;
      queue_count <= 2'd0;
      queue_write <= 2'd0;
      queue_read <= 2'd0;
    end else begin
      read_wait <= fetch_read;
      read_arrive <= read_wait;
      if (read_arrive)
        queue_write <= queue_write == 2'd2 ? 2'd0 : queue_write + 2'd1;
      if (queue_pop)
        queue_read <= queue_read == 2'd2 ? 2'd0 : queue_read + 2'd1;
      queue_count <= queue_count + {1'b0, read_arrive} - {1'b0, queue_pop};
    end

  always @(posedge clk)
    if (read_arrive)
      queue[queue_write] <= rb_read_data;

  // Move the merge position
  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      parity <= 1'b1;
      picture <= 4'd0;
      ctu <= 9'd509;
      area <= 6'd0;
      ctu_done <= 1'b1;
      current_known <= 1'b0;
      current_word <= 16'd0;
      next_known <= 1'b0;
      next_word <= 16'd0;
    end else begin
      if (advance) begin
        parity <= next_parity;
        ctu <= next_ctu;
        area <= 6'd0;
        ctu_done <= 1'b0;
        if (last_ctu)
          picture <= writer_picture;
        current_known <= next_known || fill_next;
        // Load zero when the next word is not known yet, because the VB read data may come
        // from a word that was never written and would show as unknown on ro_conceal.
        current_word <= next_known ? next_word : fill_next ? fill_word_next : 16'd0;
        next_known <= 1'b0;
      end else begin
        if (emit)
          area <= area + 6'd1;
        if (done_now)
          ctu_done <= 1'b1;
        if (fill_current) begin
          current_known <= 1'b1;
          current_word <= fill_word_current;
        end
        if (fill_next) begin
          next_known <= 1'b1;
          next_word <= fill_word_next;
        end
      end
    end

  assign reader_parity = parity;

  // Build the record of the area
  wire [255:0] stored_pair = queue[queue_read];
  wire [127:0] stored_record = area[0] ? stored_pair[255:128] : stored_pair[127:0];
  wire [127:0] concealed_record = {51'd0, 1'b0, 1'b1, 1'b0, result};
  wire [127:0] merged_record = merge_stored ? stored_record : concealed_record;

  // Hand each region's motion to the motion writer
  assign motion_valid = emit && first_area;
  assign motion_entry = {!merge_stored, 1'b1, merged_record[74:0]};
  assign motion_picture = picture;

  // Drive the output register with a skid register behind it
  // The output register is the only logic that sees ro_ready unregistered: it holds its
  // record while ro_ready is low. The merge stops whenever the skid register is full, so
  // every other decision uses registered state.
  reg out_valid;
  reg [127:0] out_data;
  reg [8:0] out_ctu;
  reg [5:0] out_area;
  reg out_sop;
  reg out_conceal;
  reg [127:0] skid_data;
  reg [8:0] skid_ctu;
  reg [5:0] skid_area;
  reg skid_sop;
  reg skid_conceal;

  wire out_advance = !out_valid || ro_ready;
  wire merge_sop = ctu == 9'd0 && area == 6'd0;

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      out_valid <= 1'b0;
      out_ctu <= 9'd0;
      out_area <= 6'd0;
      out_sop <= 1'b0;
      out_conceal <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_advance)
        out_valid <= skid_valid || emit;
      if (out_advance && skid_valid) begin
        out_ctu <= skid_ctu;
        out_area <= skid_area;
        out_sop <= skid_sop;
        out_conceal <= skid_conceal;
      end else if (out_advance) begin
        out_ctu <= ctu;
        out_area <= area;
        out_sop <= merge_sop;
        out_conceal <= !merge_stored;
      end
      if (out_advance)
        skid_valid <= 1'b0;
      else if (emit)
        skid_valid <= 1'b1;
    end

  always @(posedge clk) begin
    if (out_advance && skid_valid)
      out_data <= skid_data;
    else if (out_advance)
      out_data <= merged_record;
    if (emit && !out_advance) begin
      skid_data <= merged_record;
      skid_ctu <= ctu;
      skid_area <= area;
      skid_sop <= merge_sop;
      skid_conceal <= !merge_stored;
    end
  end

  assign ro_valid = out_valid;
  assign ro_data = out_data;
  assign ro_ctu = out_ctu;
  assign ro_area = out_area;
  assign ro_sop = out_sop;
  assign ro_conceal = out_conceal;

  // Report records that left, one clock later
  reg ready_seen;
  reg sent_valid;
  reg sent_last;
  reg sent_region;

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      ready_seen <= 1'b0;
      sent_valid <= 1'b0;
      sent_last <= 1'b0;
      sent_region <= 1'b0;
    end else begin
      ready_seen <= ro_ready;
      sent_valid <= out_valid;
      sent_last <= out_ctu == 9'd509 && out_area == 6'd63;
      sent_region <= out_conceal && out_area[1:0] == 2'd0;
    end

  wire sent = sent_valid && ready_seen;

  assign picture_sent = sent && sent_last;
  assign count_picture = sent && sent_last;
  assign count_concealed_region = sent && sent_region;

endmodule
