// Record writer
module sib_writer (
  input clk,
  input reset_n,
  input ri_valid,
  output ri_ready,
  input [127:0] ri_data,
  input [8:0] ri_ctu,
  input [3:0] ri_pic,
  input ri_sos,
  input ri_indep,
  input ri_err,
  input reader_parity,
  input slot_release,
  input [3:0] release_slot,
  output rb_write,
  output [8:0] rb_address,
  output [255:0] rb_data,
  input rb_grant,
  output vb_write,
  output [1:0] vb_bank,
  output [7:0] vb_address,
  output [15:0] vb_data,
  input vb_grant,
  output commit,
  output commit_parity,
  output [8:0] commit_ctu,
  output [15:0] commit_word,
  output writer_parity,
  output [3:0] writer_picture,
  output [8:0] writer_next_ctu,
  output picture_changed,
  output [3:0] previous_picture,
  output count_error_record,
  output count_discarded_record,
  output writer_discarding
);

  // Capture the input port
  // ri_ready takes the synchronized reset directly, so that the first record is taken at the
  // third edge after rst_n rises. A flop alone would rise one edge later.
  reg [143:0] capture;
  reg capture_valid;
  reg blocked;

  assign ri_ready = reset_n && !blocked;

  always @(posedge clk)
    capture <= {ri_data, ri_ctu, ri_pic, ri_sos, ri_indep, ri_err};

  always @(posedge clk or negedge reset_n)
    if (!reset_n)
      capture_valid <= 1'b0;
    else
      capture_valid <= ri_valid && ri_ready;

  // Queue two records behind the capture register
  reg [143:0] queue_0;
  reg [143:0] queue_1;
  reg [1:0] queue_count;

  wire from_queue = queue_count != 2'd0;
  wire head_valid = from_queue || capture_valid;
  wire [143:0] head = from_queue ? queue_0 : capture;
  wire [127:0] head_data = head[143:16];
  wire [8:0] head_ctu = head[15:7];
  wire [3:0] head_picture = head[6:3];
  wire head_sos = head[2];
  wire head_indep = head[1];
  wire head_err = head[0];

  // Writer state
  // The store pointer moves on as soon as a CTU's last record is stored. Its commit waits in
  // full_pending until the last word has reached the record buffer, so the next CTU's
  // records are taken meanwhile.
  reg started;
  reg parity;
  reg [3:0] picture;
  reg [8:0] store_ctu;
  reg [8:0] commit_pointer;
  reg [5:0] area_count;
  reg full_pending;
  reg storing;
  reg [15:0] busy;
  reg hold_pending;
  reg [8:0] hold_address;
  reg [255:0] hold_data;
  reg [127:0] even_data;

  // Classify the head record
  wire error_record = head_err || head_ctu > 9'd509;
  wire independent = head_sos && head_indep && !error_record;
  wire new_picture = started && head_picture != picture;
  wire complete = store_ctu == 9'd510;
  wire ctu_equal = head_ctu == store_ctu;
  wire ctu_below = head_ctu < store_ctu;
  wire [3:0] slot = store_ctu[3:0];

  // Mark the regions whose four records are stored
  wire [15:0] partial_word;
  genvar region;

  generate
    for (region = 0; region < 16; region = region + 1) begin : gen_word
      assign partial_word[region] = area_count[5:2] > region;
    end
  endgenerate

  // Choose the action for this clock
  // Rules are taken in the order of precedence. A commit or a picture start leaves the record
  // at the head, and it is handled again in the next clock.
  reg want_commit;
  reg want_start;
  reg want_consume;
  reg want_store;
  reg set_store;
  reg set_discard;
  reg out_of_sequence;

  always @(*) begin
    want_commit = 1'b0;
    want_start = 1'b0;
    want_consume = 1'b0;
    want_store = 1'b0;
    set_store = 1'b0;
    set_discard = 1'b0;
    out_of_sequence = 1'b0;
    if (!head_valid)
      want_commit = 1'b0;
    else if (!started) begin
      if (independent)
        want_start = 1'b1;
      else
        want_consume = 1'b1;
    end else if (new_picture) begin
      if (!complete)
        want_commit = 1'b1;
      else if (reader_parity == parity && !full_pending)
        want_start = 1'b1;
    end else if (complete)
      want_consume = 1'b1;
    else if (error_record) begin
      want_consume = 1'b1;
      if (storing) begin
        want_commit = 1'b1;
        set_discard = 1'b1;
      end
    end else if (!storing) begin
      if (!independent)
        want_consume = 1'b1;
      else if (ctu_equal) begin
        want_store = 1'b1;
        set_store = 1'b1;
      end else if (ctu_below) begin
        want_consume = 1'b1;
        set_store = 1'b1;
      end else
        want_commit = 1'b1;
    end else begin
      if (ctu_equal)
        want_store = 1'b1;
      else if (ctu_below && area_count == 6'd0)
        want_consume = 1'b1;
      else if (!ctu_below && independent)
        want_commit = 1'b1;
      else begin
        want_commit = 1'b1;
        want_consume = 1'b1;
        set_discard = 1'b1;
        out_of_sequence = 1'b1;
      end
    end
  end

  // Commit a fully stored CTU once its last word is written
  wire last_word_waiting = hold_pending && hold_address[8:5] == commit_pointer[3:0];
  wire full_commit = full_pending && !last_word_waiting && vb_grant;

  // Wait for the port, the slot and the hold register
  // Any other commit waits for the full CTU's commit, so commits stay in order.
  wire last_area = area_count == 6'd63;
  wire slot_free = area_count != 6'd0 || !busy[slot];
  wire hold_free = !hold_pending || rb_grant;
  wire store_ready = slot_free && (!area_count[0] || hold_free) && (!last_area || !full_pending);
  wire commit_ready = !full_pending && !hold_pending && vb_grant;
  wire go = (!want_commit || commit_ready) && (!want_store || store_ready);
  wire do_commit = want_commit && go;
  wire do_store = want_store && go;
  wire do_start = want_start;
  wire pop = (want_consume || want_store) && go;

  assign vb_write = full_pending ? !last_word_waiting : want_commit && !hold_pending;
  assign vb_bank = {parity, commit_pointer[8]};
  assign vb_address = commit_pointer[7:0];
  assign vb_data = full_pending ? 16'hFFFF : partial_word;

  assign commit = full_commit || do_commit;
  assign commit_parity = parity;
  assign commit_ctu = commit_pointer;
  assign commit_word = vb_data;

  assign rb_write = hold_pending;
  assign rb_address = hold_address;
  assign rb_data = hold_data;

  // Update the picture, store and commit pointers and mode
  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      started <= 1'b0;
      parity <= 1'b1;
      picture <= 4'd0;
      store_ctu <= 9'd0;
      commit_pointer <= 9'd0;
      area_count <= 6'd0;
      full_pending <= 1'b0;
      storing <= 1'b0;
    end else begin
      if (do_start) begin
        started <= 1'b1;
        parity <= !parity;
        picture <= head_picture;
        store_ctu <= 9'd0;
        commit_pointer <= 9'd0;
        area_count <= 6'd0;
      end else if (do_commit) begin
        store_ctu <= store_ctu + 9'd1;
        commit_pointer <= commit_pointer + 9'd1;
        area_count <= 6'd0;
      end else begin
        if (do_store)
          area_count <= area_count + 6'd1;
        if (do_store && last_area)
          store_ctu <= store_ctu + 9'd1;
        if (full_commit)
          commit_pointer <= commit_pointer + 9'd1;
      end
      if (do_store && last_area)
        full_pending <= 1'b1;
      else if (full_commit)
        full_pending <= 1'b0;
      if (do_start || set_discard && go)
        storing <= 1'b0;
      else if (set_store && go)
        storing <= 1'b1;
    end

  // Report each picture start that ends a picture
  // The pulse comes in the clock after the start, when writer_picture already shows the new
  // number and previous_picture the old one.
  reg changed;
  reg [3:0] previous;

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      changed <= 1'b0;
      previous <= 4'd0;
    end else begin
      changed <= do_start && started;
      if (do_start)
        previous <= picture;
    end

  // Track slots that hold records the reader still needs
  wire commit_stored = full_commit || do_commit && partial_word != 16'd0;
  wire [15:0] set_mask = commit_stored ? 16'd1 << commit_pointer[3:0] : 16'd0;
  wire [15:0] clear_mask = slot_release ? 16'd1 << release_slot : 16'd0;

  always @(posedge clk or negedge reset_n)
    if (!reset_n)
      busy <= 16'd0;
    else
      busy <= (busy | set_mask) & ~clear_mask;

  // Pair records into words in the hold register
  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      hold_pending <= 1'b0;
      hold_address <= 9'd0;
    end else begin
      if (do_store && area_count[0]) begin
        hold_pending <= 1'b1;
        hold_address <= {slot, area_count[5:1]};
      end else if (rb_grant)
        hold_pending <= 1'b0;
    end

  always @(posedge clk)
    if (do_store) begin
      if (area_count[0])
        hold_data <= {head_data, even_data};
      else
        even_data <= head_data;
    end

  // Advance the input queue
  // ri_ready is registered, so it falls a clock early: a record that may arrive in this clock
  // is counted as taken. Two queue entries are then enough for one record a clock.
  wire [1:0] queue_next = queue_count + {1'b0, capture_valid && from_queue} - {1'b0, pop && from_queue}
    + {1'b0, capture_valid && !from_queue && !pop};

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      queue_count <= 2'd0;
      blocked <= 1'b0;
    end else begin
      queue_count <= queue_next;
      blocked <= {1'b0, queue_next} + {2'd0, ri_ready} > 3'd1;
    end

  always @(posedge clk) begin
    if (queue_count == 2'd0 || queue_count == 2'd1 && pop)
      queue_0 <= capture;
    else if (queue_count == 2'd2 && pop)
      queue_0 <= queue_1;
    if (queue_count == 2'd1 && !pop || queue_count == 2'd2 && pop)
      queue_1 <= capture;
  end

  // Count records
  assign count_error_record = pop && (error_record || out_of_sequence);
  assign count_discarded_record = pop && !want_store;
  assign writer_discarding = !started || !storing;

  assign writer_parity = parity;
  assign writer_picture = picture;
  assign writer_next_ctu = commit_pointer;
  assign picture_changed = changed;
  assign previous_picture = previous;

endmodule
