// Alness-SIB syntax buffer
module alness_sib #(
  parameter LANES = 4
) (
  input clk,
  input rst_n,
  input ring_clk,
  input ring_rst_n,
  input test_mode,
  input scan_en,
  input [7:0] scan_in,
  output [7:0] scan_out,
  input ri_valid,
  output ri_ready,
  input [127:0] ri_data,
  input [8:0] ri_ctu,
  input [3:0] ri_pic,
  input ri_sos,
  input ri_indep,
  input ri_err,
  output ro_valid,
  input ro_ready,
  output [127:0] ro_data,
  output [8:0] ro_ctu,
  output [5:0] ro_area,
  output ro_sop,
  output ro_conceal,
  output [31:0] cr_araddr,
  output [7:0] cr_arlen,
  output cr_arvalid,
  input cr_arready,
  input [127:0] cr_rdata,
  input [1:0] cr_rresp,
  input cr_rlast,
  input cr_rvalid,
  output cr_rready,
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
  input ring_in_valid,
  input [7:0] ring_in_data,
  output ring_out_valid,
  output [7:0] ring_out_data
);

  // Scan chains are stitched by the flow
  assign scan_out = 8'd0;

  // Reset synchronizers
  wire reset_n;
  wire ring_reset_n;

  sib_reset_sync u_core_reset_sync (
    .clk(clk),
    .reset_n_in(rst_n),
    .test_mode(test_mode),
    .reset_n_out(reset_n)
  );

  sib_reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .reset_n_in(ring_rst_n),
    .test_mode(test_mode),
    .reset_n_out(ring_reset_n)
  );

  // Configuration banks
  wire [1:0] bank_valid;
  wire [3:0] bank0_picture;
  wire [3:0] bank1_picture;
  wire [31:8] bank0_coloc_base;
  wire [31:8] bank1_coloc_base;
  wire [31:8] bank0_motion_base;
  wire [31:8] bank1_motion_base;
  wire [415:0] bank0_factors;
  wire [415:0] bank1_factors;

  // Writer and reader handshakes
  wire reader_parity;
  wire slot_release;
  wire [3:0] release_slot;
  wire writer_parity;
  wire [3:0] writer_picture;
  wire [8:0] writer_next_ctu;
  wire commit;
  wire commit_parity;
  wire [8:0] commit_ctu;
  wire [15:0] commit_word;

  // Record buffer and validity ports
  wire rb_write;
  wire [8:0] rb_write_address;
  wire [255:0] rb_write_data;
  wire rb_grant;
  wire rb_read;
  wire [8:0] rb_read_address;
  wire [255:0] rb_read_data;
  wire vb_write;
  wire [1:0] vb_write_bank;
  wire [7:0] vb_write_address;
  wire [15:0] vb_write_data;
  wire vb_grant;
  wire vb_read;
  wire [1:0] vb_read_bank;
  wire [7:0] vb_read_address;
  wire [15:0] vb_read_data;

  // Concealment, fetch and motion
  wire row_valid;
  wire [3:0] row_picture;
  wire [4:0] row_number;
  wire next_valid;
  wire [3:0] next_picture;
  wire [4:0] next_number;
  wire row_present;
  wire row_ready;
  wire [4:0] row_columns;
  wire row_writing;
  wire cb_read;
  wire [8:0] cb_address;
  wire [127:0] cb_read_data;
  wire result_valid;
  wire [73:0] result;
  wire result_take;
  wire motion_full;
  wire motion_valid;
  wire [76:0] motion_entry;
  wire [3:0] motion_picture;
  wire picture_sent;

  // Counter events and status
  wire count_error_record;
  wire count_discarded_record;
  wire count_concealed_region;
  wire count_read_error;
  wire count_write_error;
  wire count_picture;
  wire [3:0] drained_picture;
  wire drained_any;
  wire drained_pulse;
  wire picture_changed;
  wire [3:0] previous_picture;
  wire writer_discarding;

  sib_writer u_writer (
    .clk(clk),
    .reset_n(reset_n),
    .ri_valid(ri_valid),
    .ri_ready(ri_ready),
    .ri_data(ri_data),
    .ri_ctu(ri_ctu),
    .ri_pic(ri_pic),
    .ri_sos(ri_sos),
    .ri_indep(ri_indep),
    .ri_err(ri_err),
    .reader_parity(reader_parity),
    .slot_release(slot_release),
    .release_slot(release_slot),
    .rb_write(rb_write),
    .rb_address(rb_write_address),
    .rb_data(rb_write_data),
    .rb_grant(rb_grant),
    .vb_write(vb_write),
    .vb_bank(vb_write_bank),
    .vb_address(vb_write_address),
    .vb_data(vb_write_data),
    .vb_grant(vb_grant),
    .commit(commit),
    .commit_parity(commit_parity),
    .commit_ctu(commit_ctu),
    .commit_word(commit_word),
    .writer_parity(writer_parity),
    .writer_picture(writer_picture),
    .writer_next_ctu(writer_next_ctu),
    .picture_changed(picture_changed),
    .previous_picture(previous_picture),
    .count_error_record(count_error_record),
    .count_discarded_record(count_discarded_record),
    .writer_discarding(writer_discarding)
  );

  sib_record_buffer u_record_buffer (
    .clk(clk),
    .read(rb_read),
    .read_address(rb_read_address),
    .read_data(rb_read_data),
    .write(rb_write),
    .write_address(rb_write_address),
    .write_data(rb_write_data),
    .write_grant(rb_grant)
  );

  sib_validity u_validity (
    .clk(clk),
    .read(vb_read),
    .read_bank(vb_read_bank),
    .read_address(vb_read_address),
    .read_data(vb_read_data),
    .write(vb_write),
    .write_bank(vb_write_bank),
    .write_address(vb_write_address),
    .write_data(vb_write_data),
    .write_grant(vb_grant)
  );

  sib_fetch u_fetch (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .bank_valid(bank_valid),
    .bank0_picture(bank0_picture),
    .bank1_picture(bank1_picture),
    .bank0_coloc_base(bank0_coloc_base),
    .bank1_coloc_base(bank1_coloc_base),
    .row_valid(row_valid),
    .row_picture(row_picture),
    .row_number(row_number),
    .next_valid(next_valid),
    .next_picture(next_picture),
    .next_number(next_number),
    .row_present(row_present),
    .row_ready(row_ready),
    .row_columns(row_columns),
    .row_writing(row_writing),
    .cb_read(cb_read),
    .cb_address(cb_address),
    .cb_read_data(cb_read_data),
    .cr_araddr(cr_araddr),
    .cr_arlen(cr_arlen),
    .cr_arvalid(cr_arvalid),
    .cr_arready(cr_arready),
    .cr_rdata(cr_rdata),
    .cr_rresp(cr_rresp),
    .cr_rlast(cr_rlast),
    .cr_rvalid(cr_rvalid),
    .cr_rready(cr_rready),
    .count_read_error(count_read_error)
  );

  sib_conceal #(
    .LANES(LANES)
  ) u_conceal (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .writer_parity(writer_parity),
    .writer_picture(writer_picture),
    .reader_parity(reader_parity),
    .bank_valid(bank_valid),
    .bank0_picture(bank0_picture),
    .bank1_picture(bank1_picture),
    .bank0_factors(bank0_factors),
    .bank1_factors(bank1_factors),
    .row_valid(row_valid),
    .row_picture(row_picture),
    .row_number(row_number),
    .next_valid(next_valid),
    .next_picture(next_picture),
    .next_number(next_number),
    .row_present(row_present),
    .row_ready(row_ready),
    .row_columns(row_columns),
    .row_writing(row_writing),
    .cb_read(cb_read),
    .cb_address(cb_address),
    .cb_read_data(cb_read_data),
    .result_valid(result_valid),
    .result(result),
    .result_take(result_take)
  );

  sib_reader u_reader (
    .clk(clk),
    .reset_n(reset_n),
    .writer_parity(writer_parity),
    .writer_picture(writer_picture),
    .writer_next_ctu(writer_next_ctu),
    .commit(commit),
    .commit_parity(commit_parity),
    .commit_ctu(commit_ctu),
    .commit_word(commit_word),
    .reader_parity(reader_parity),
    .slot_release(slot_release),
    .release_slot(release_slot),
    .vb_read(vb_read),
    .vb_bank(vb_read_bank),
    .vb_address(vb_read_address),
    .vb_read_data(vb_read_data),
    .rb_read(rb_read),
    .rb_address(rb_read_address),
    .rb_read_data(rb_read_data),
    .result_valid(result_valid),
    .result(result),
    .result_take(result_take),
    .motion_full(motion_full),
    .motion_valid(motion_valid),
    .motion_entry(motion_entry),
    .motion_picture(motion_picture),
    .picture_sent(picture_sent),
    .count_concealed_region(count_concealed_region),
    .count_picture(count_picture),
    .ro_valid(ro_valid),
    .ro_ready(ro_ready),
    .ro_data(ro_data),
    .ro_ctu(ro_ctu),
    .ro_area(ro_area),
    .ro_sop(ro_sop),
    .ro_conceal(ro_conceal)
  );

  sib_motion_writer u_motion_writer (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .bank_valid(bank_valid),
    .bank0_picture(bank0_picture),
    .bank1_picture(bank1_picture),
    .bank0_motion_base(bank0_motion_base),
    .bank1_motion_base(bank1_motion_base),
    .entry_valid(motion_valid),
    .entry(motion_entry),
    .entry_picture(motion_picture),
    .full(motion_full),
    .picture_sent(picture_sent),
    .mw_awaddr(mw_awaddr),
    .mw_awlen(mw_awlen),
    .mw_awvalid(mw_awvalid),
    .mw_awready(mw_awready),
    .mw_wdata(mw_wdata),
    .mw_wlast(mw_wlast),
    .mw_wvalid(mw_wvalid),
    .mw_wready(mw_wready),
    .mw_bresp(mw_bresp),
    .mw_bvalid(mw_bvalid),
    .mw_bready(mw_bready),
    .count_write_error(count_write_error),
    .drained_picture(drained_picture),
    .drained_any(drained_any),
    .drained_pulse(drained_pulse)
  );

  sib_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_reset_n(ring_reset_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .bank_valid(bank_valid),
    .bank0_picture(bank0_picture),
    .bank1_picture(bank1_picture),
    .bank0_coloc_base(bank0_coloc_base),
    .bank1_coloc_base(bank1_coloc_base),
    .bank0_motion_base(bank0_motion_base),
    .bank1_motion_base(bank1_motion_base),
    .bank0_factors(bank0_factors),
    .bank1_factors(bank1_factors),
    .count_error_record(count_error_record),
    .count_discarded_record(count_discarded_record),
    .count_concealed_region(count_concealed_region),
    .count_read_error(count_read_error),
    .count_write_error(count_write_error),
    .count_picture(count_picture),
    .drained_picture(drained_picture),
    .drained_any(drained_any),
    .drained_pulse(drained_pulse),
    .picture_changed(picture_changed),
    .previous_picture(previous_picture),
    .current_picture(writer_picture),
    .writer_discarding(writer_discarding)
  );

endmodule
