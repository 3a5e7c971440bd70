// Alness-SIB top-level testbench
`timescale 1ns/1ps

module alness_sib_tb;
  import alness_sib_tb_pkg::*;

  localparam int SLOTS = 8;
  localparam longint CYCLE_LIMIT = 2_000_000;
  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;
  localparam int WRITE_ERROR_TARGET = 1 << 21;
  localparam int WATCHDOG_CLOCKS = 40_000;

  // Clocks
  real period_ns;
  real run_period_ns;
  bit clock_stopped;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  // Stop clk low while clock_stopped is set
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.333;
    run_period_ns = period_ns;
    forever begin
      #(period_ns / 2.0);
      clk = clock_stopped ? 1'b0 : ~clk;
    end
  end

  initial begin
    #13.1;
    forever #20.0 ring_clk = ~ring_clk;
  end

  // Ports
  logic         rst_n;
  logic         ring_rst_n;
  logic         ri_valid;
  logic         ri_ready;
  logic [127:0] ri_data;
  logic [8:0]   ri_ctu;
  logic [3:0]   ri_pic;
  logic         ri_sos;
  logic         ri_indep;
  logic         ri_err;
  logic         ro_valid;
  logic         ro_ready;
  logic [127:0] ro_data;
  logic [8:0]   ro_ctu;
  logic [5:0]   ro_area;
  logic         ro_sop;
  logic         ro_conceal;
  logic [31:0]  cr_araddr;
  logic [7:0]   cr_arlen;
  logic         cr_arvalid;
  logic         cr_arready;
  logic [127:0] cr_rdata;
  logic [1:0]   cr_rresp;
  logic         cr_rlast;
  logic         cr_rvalid;
  logic         cr_rready;
  logic [31:0]  mw_awaddr;
  logic [7:0]   mw_awlen;
  logic         mw_awvalid;
  logic         mw_awready;
  logic [127:0] mw_wdata;
  logic         mw_wlast;
  logic         mw_wvalid;
  logic         mw_wready;
  logic [1:0]   mw_bresp;
  logic         mw_bvalid;
  logic         mw_bready;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic [7:0]   scan_out;
  logic         test_mode = 1'b0;

  alness_sib dut (
    .clk            (clk),
    .rst_n          (rst_n),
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
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // Run settings
  string test_name;
  int unsigned seed_value;
  logic [63:0] seed;
  int ri_gap_percent;
  int ro_ready_percent;
  int read_latency;
  int arready_percent;
  int rvalid_percent;
  int read_error_one_in;
  int awready_percent;
  int wready_percent;
  int bvalid_percent;
  int write_error_one_in;
  bit latency_check;
  bit model_mode;
  longint cycle_limit;

  function automatic void read_settings();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed_value))
      seed_value = 1;
    seed = mix64({32'h0A15_0000, seed_value});
    ri_gap_percent = 0;
    ro_ready_percent = 100;
    read_latency = 4;
    arready_percent = 100;
    rvalid_percent = 100;
    read_error_one_in = 0;
    awready_percent = 100;
    wready_percent = 100;
    bvalid_percent = 100;
    write_error_one_in = 0;
    latency_check = 1;
    cycle_limit = CYCLE_LIMIT;
  endfunction

  // Fabric and ring models
  sib_tb_read_memory u_memory (
    .clk             (clk),
    .rst_n           (rst_n),
    .cr_araddr       (cr_araddr),
    .cr_arlen        (cr_arlen),
    .cr_arvalid      (cr_arvalid),
    .cr_arready      (cr_arready),
    .cr_rdata        (cr_rdata),
    .cr_rresp        (cr_rresp),
    .cr_rlast        (cr_rlast),
    .cr_rvalid       (cr_rvalid),
    .cr_rready       (cr_rready),
    .seed            (seed),
    .latency         (read_latency),
    .arready_percent (arready_percent),
    .rvalid_percent  (rvalid_percent),
    .error_one_in    (read_error_one_in)
  );

  sib_tb_write_sink u_sink (
    .clk             (clk),
    .rst_n           (rst_n),
    .mw_awaddr       (mw_awaddr),
    .mw_awlen        (mw_awlen),
    .mw_awvalid      (mw_awvalid),
    .mw_awready      (mw_awready),
    .mw_wdata        (mw_wdata),
    .mw_wlast        (mw_wlast),
    .mw_wvalid       (mw_wvalid),
    .mw_wready       (mw_wready),
    .mw_bresp        (mw_bresp),
    .mw_bvalid       (mw_bvalid),
    .mw_bready       (mw_bready),
    .seed            (seed),
    .awready_percent (awready_percent),
    .wready_percent  (wready_percent),
    .bvalid_percent  (bvalid_percent),
    .error_one_in    (write_error_one_in)
  );

  sib_tb_ring_master u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // Reference vectors
  logic [159:0] model_in [0:131072];
  logic [159:0] model_out [0:131072];
  logic [159:0] model_motion [0:32768];
  logic [47:0] model_config [0:1024];
  int model_out_index;
  int model_motion_index;
  int model_address_index;

  // Configuration bank model
  logic [3:0] bank_picture [0:1];
  bit bank_valid [0:1];
  logic [31:0] bank_coloc [0:1];
  logic [31:0] bank_motion [0:1];
  logic [415:0] bank_factors [0:1];
  bit number_passed [0:15];
  int passed_writes;

  // Pictures started by the writer
  logic [15:0] validity [0:SLOTS-1][0:CTUS-1];
  bit committed [0:SLOTS-1][0:CTUS-1];
  longint commit_cycle [0:SLOTS-1][0:CTUS-1];
  logic [31:0] stored_key [0:SLOTS-1][0:CTUS*AREAS-1];
  logic [3:0] picture_number [0:SLOTS-1];
  bit config_ready [0:SLOTS-1];
  logic [31:0] picture_coloc [0:SLOTS-1];
  logic [31:0] picture_motion [0:SLOTS-1];
  logic [415:0] picture_factors [0:SLOTS-1];
  longint row_fetched [0:SLOTS-1][0:16];
  longint start_cycle [0:SLOTS-1];
  longint last_row_cycle [0:SLOTS-1];

  // Writer model
  bit writer_has_picture;
  logic [3:0] writer_picture;
  int writer_count;
  int writer_slot;
  int commit_ctu;
  int stored_areas;
  bit storing;
  longint accept_cycle;
  int commit_step;

  // Counts since the last core reset
  realtime start_time;
  int accepted_records;
  int stored_records;
  int definite_errors;
  int ambiguous_errors;
  int concealed_regions;
  int read_errors;
  int write_errors;
  int pictures_sent;

  // Reader, motion and drain positions
  int output_count;
  int output_ctu;
  int output_area;
  int address_count;
  int address_ctu;
  int beat_count;
  int beat_ctu;
  int beat_region;
  int response_count;
  int response_ctu;
  int drained_count;
  logic [3:0] last_drained_picture;

  // Fetch tracking
  logic [31:0] read_burst_address [$];
  int read_beat;
  longint burst_done [logic [31:0]];
  int reads_of_config [int];
  longint last_read_cycle;

  // Measurements
  longint cycle;
  longint last_progress;
  longint last_transfer;
  longint last_leave;
  longint last_ready_low;
  int worst_latency;
  int latency_samples;
  bit stretch_kind;
  int stretch_count;
  longint stretch_first;
  longint stretch_last;
  int best_count [0:1];
  longint best_first [0:1];
  longint best_last [0:1];
  int edges_after_release;
  bit reset_acted;
  bit ro_held;
  logic [127:0] ro_held_data;
  logic [16:0] ro_held_tag;

  // Bench-side record tag
  logic [31:0] ri_key;
  logic [63:0] ri_random;
  logic [63:0] ro_random;
  bit stream_stop;
  longint ri_taken;

  // Record data of a key
  function automatic logic [127:0] key_data(input logic [31:0] key);
    if (model_mode)
      return model_in[key + 1][127:0];
    return record_data(seed, key);
  endfunction

  // Resolve a picture's configuration from the banks
  function automatic void resolve_config(input int slot);
    int bank;
    if (config_ready[slot])
      return;
    bank = -1;
    if (bank_valid[0] && bank_picture[0] == picture_number[slot])
      bank = 0;
    else if (bank_valid[1] && bank_picture[1] == picture_number[slot])
      bank = 1;
    if (bank < 0)
      fail($sformatf("picture %0d is being sent with no valid bank for it", picture_number[slot]));
    picture_coloc[slot] = bank_coloc[bank] & 32'hFFFF_FF00;
    picture_motion[slot] = bank_motion[bank] & 32'hFFFF_FF00;
    picture_factors[slot] = bank_factors[bank];
    config_ready[slot] = 1;
  endfunction

  function automatic logic [127:0] concealed_for(input int slot, input int ctu, input int region);
    logic [31:0] address;
    resolve_config(slot);
    address = picture_coloc[slot] + 32'(256 * ctu + 16 * region);
    return concealed_record(coloc_entry(seed, address), read_error(seed, address, read_error_one_in), picture_factors[slot]);
  endfunction

  function automatic logic [127:0] expected_record(input int slot, input int ctu, input int area, output bit concealed);
    concealed = !validity[slot][ctu][area >> 2];
    if (concealed)
      return concealed_for(slot, ctu, area >> 2);
    return key_data(stored_key[slot][ctu * AREAS + area]);
  endfunction

  // Writer rules
  // A commit is dated at the edge that took the record causing it, one clock later for each
  // further skipped CTU. The block commits some clocks after that, so latencies measured from
  // these dates are upper bounds.
  function automatic void commit(input logic [15:0] word);
    committed[writer_slot][commit_ctu] = 1;
    validity[writer_slot][commit_ctu] = word;
    commit_cycle[writer_slot][commit_ctu] = accept_cycle + longint'(commit_step);
    commit_step = commit_step + 1;
    commit_ctu = commit_ctu + 1;
    stored_areas = 0;
  endfunction

  function automatic void commit_partial();
    commit(16'((32'd1 << (stored_areas / 4)) - 1));
  endfunction

  function automatic void start_picture(input logic [3:0] picture);
    if (writer_count - response_count >= SLOTS - 1)
      fail("the writer started a picture while more than six others were not drained");
    writer_slot = writer_count % SLOTS;
    for (int ctu = 0; ctu < CTUS; ctu++)
      committed[writer_slot][ctu] = 0;
    for (int row = 0; row < 17; row++)
      row_fetched[writer_slot][row] = -1;

    // Mark the numbers that the start passes over, and release their banks
    if (writer_has_picture)
      for (int number = 0; number < 16; number++)
        if (4'(number - writer_picture) != 4'd0 && 4'(number - writer_picture) < 4'(picture - writer_picture))
          number_passed[number] = 1;
    number_passed[picture] = 0;
    number_passed[4'(picture + 1)] = 0;
    number_passed[4'(picture + 2)] = 0;
    for (int b = 0; b < 2; b++)
      if (number_passed[bank_picture[b]])
        bank_valid[b] = 0;
    picture_number[writer_slot] = picture;
    config_ready[writer_slot] = 0;
    start_cycle[writer_slot] = cycle;
    last_row_cycle[writer_slot] = NEVER;
    writer_count = writer_count + 1;
    writer_has_picture = 1;
    writer_picture = picture;
    start_time = $realtime;
    commit_ctu = 0;
    stored_areas = 0;
    storing = 0;
    $display("bench: cycle %0d writer starts picture %0d", cycle, picture);
  endfunction

  function automatic void store(input logic [31:0] key);
    stored_key[writer_slot][commit_ctu * AREAS + stored_areas] = key;
    stored_areas = stored_areas + 1;
    stored_records = stored_records + 1;
    storing = 1;
    if (stored_areas == AREAS)
      commit(16'hFFFF);
  endfunction

  function automatic void resynchronize(input int ctu, input logic [31:0] key);
    storing = 1;
    if (ctu > commit_ctu) begin
      while (commit_ctu < ctu)
        commit(16'h0000);
      store(key);
    end else if (ctu == commit_ctu) begin
      store(key);
    end
  endfunction

  function automatic void finish_picture();
    if (commit_ctu < CTUS)
      commit_partial();
    while (commit_ctu < CTUS)
      commit(16'h0000);
    storing = 0;
  endfunction

  // Errors met while discarding are counted apart, since ERROR_RECORDS may or may not take them,
  // and the counter is checked against the range that both readings give.
  function automatic void writer_accept(input logic [3:0] picture, input int ctu, input bit sos, input bit indep,
                                        input bit err, input logic [31:0] key);
    bit is_error;
    bit is_start;
    accepted_records = accepted_records + 1;
    accept_cycle = cycle;
    commit_step = 0;
    is_error = err || ctu > 509;
    is_start = sos && indep && !is_error;
    if (!writer_has_picture) begin
      if (is_start) begin
        start_picture(picture);
        resynchronize(ctu, key);
      end else if (is_error) begin
        ambiguous_errors = ambiguous_errors + 1;
      end
      return;
    end
    if (picture != writer_picture) begin
      finish_picture();
      start_picture(picture);
    end
    if (commit_ctu >= CTUS) begin
      if (is_error)
        ambiguous_errors = ambiguous_errors + 1;
    end else if (is_error) begin
      if (storing) begin
        commit_partial();
        storing = 0;
        definite_errors = definite_errors + 1;
      end else begin
        ambiguous_errors = ambiguous_errors + 1;
      end
    end else if (!storing) begin
      if (is_start)
        resynchronize(ctu, key);
    end else if (ctu == commit_ctu) begin
      store(key);
    end else if (ctu < commit_ctu && stored_areas == 0) begin
      // dropped: its CTU is already committed
    end else if (ctu > commit_ctu && is_start) begin
      commit_partial();
      resynchronize(ctu, key);
    end else begin
      commit_partial();
      storing = 0;
      definite_errors = definite_errors + 1;
    end
  endfunction

  // Forget everything at a core reset
  function automatic void model_reset();
    writer_has_picture = 0;
    writer_count = 0;
    storing = 0;
    commit_ctu = 0;
    stored_areas = 0;
    accepted_records = 0;
    stored_records = 0;
    definite_errors = 0;
    ambiguous_errors = 0;
    concealed_regions = 0;
    read_errors = 0;
    write_errors = 0;
    pictures_sent = 0;
    output_count = 0;
    output_ctu = 0;
    output_area = 0;
    address_count = 0;
    address_ctu = 0;
    beat_count = 0;
    beat_ctu = 0;
    beat_region = 0;
    response_count = 0;
    response_ctu = 0;
    drained_count = 0;
    last_drained_picture = 0;
    read_burst_address.delete();
    read_beat = 0;
    burst_done.delete();
    reads_of_config.delete();
    last_leave = cycle;
    ro_held = 0;
    stretch_count = 0;
    for (int bank = 0; bank < 2; bank++) begin
      bank_picture[bank] = 0;
      bank_valid[bank] = 0;
      bank_coloc[bank] = 0;
      bank_motion[bank] = 0;
      bank_factors[bank] = '0;
    end
    for (int number = 0; number < 16; number++)
      number_passed[number] = 0;
    passed_writes = 0;
  endfunction

  // Bank register writes as the block should see them
  function automatic void bank_model_write(input logic [15:0] address, input logic [31:0] data);
    int bank;
    int offset;
    if (address < 16'h0100 || address >= 16'h0300)
      return;
    bank = int'(address[9:8]) - 1;
    offset = int'(address[7:0]);
    if (offset == 0) begin
      bank_picture[bank] = data[3:0];
      bank_valid[bank] = data[8] && !number_passed[data[3:0]];
      if (data[8] && number_passed[data[3:0]])
        passed_writes = passed_writes + 1;
    end else if (offset == 1) begin
      bank_coloc[bank] = data;
    end else if (offset == 2) begin
      bank_motion[bank] = data;
    end else if (offset >= 8'h40 && offset < 8'h60) begin
      bank_factors[bank][13 * (offset - 8'h40) +: 13] = data[12:0];
    end
  endfunction

  // Time at which a CTU row's co-located bursts had all returned
  function automatic longint row_fetch_cycle(input int slot, input int row);
    logic [31:0] address;
    longint latest;
    if (row_fetched[slot][row] >= 0)
      return row_fetched[slot][row];
    resolve_config(slot);
    latest = 0;
    for (int column = 0; column < COLUMNS; column++) begin
      address = picture_coloc[slot] + 32'(256 * (COLUMNS * row + column));
      if (!burst_done.exists(address))
        return -1;
      if (burst_done[address] > latest)
        latest = burst_done[address];
    end
    row_fetched[slot][row] = latest;
    return latest;
  endfunction

  function automatic void close_stretch();
    if (stretch_count > best_count[stretch_kind]) begin
      best_count[stretch_kind] = stretch_count;
      best_first[stretch_kind] = stretch_first;
      best_last[stretch_kind] = stretch_last;
    end
    stretch_count = 0;
  endfunction

  // Check one record leaving ro_
  function automatic void check_output();
    int slot;
    bit concealed;
    logic [127:0] expected;
    longint turn;
    longint row_cycle;
    int latency;
    logic [159:0] reference;
    if (output_count >= writer_count)
      fail($sformatf("ro_ sent CTU %0d area %0d with no picture started by the writer", ro_ctu, ro_area));
    slot = output_count % SLOTS;
    if (ro_ctu != 9'(output_ctu) || ro_area != 6'(output_area))
      fail($sformatf("ro_ sent CTU %0d area %0d, expected CTU %0d area %0d of picture %0d",
                     ro_ctu, ro_area, output_ctu, output_area, picture_number[slot]));
    if (!committed[slot][output_ctu])
      fail($sformatf("ro_ sent CTU %0d of picture %0d before the writer could commit it", output_ctu, picture_number[slot]));
    if (ro_sop != (output_ctu == 0 && output_area == 0))
      fail($sformatf("ro_sop %0d on CTU %0d area %0d", ro_sop, output_ctu, output_area));
    expected = expected_record(slot, output_ctu, output_area, concealed);
    if (ro_conceal != concealed)
      fail($sformatf("ro_conceal %0d on picture %0d CTU %0d area %0d, validity word 0x%04x",
                     ro_conceal, picture_number[slot], output_ctu, output_area, validity[slot][output_ctu]));
    if (ro_data != expected)
      fail($sformatf("ro_data on picture %0d CTU %0d area %0d (concealed %0d): expected %032x, got %032x",
                     picture_number[slot], output_ctu, output_area, concealed, expected, ro_data));

    // Compare with the reference vectors
    if (model_mode) begin
      if (model_out_index >= int'(model_out[0]))
        fail("ro_ sent more records than the reference vectors hold");
      reference = model_out[model_out_index + 1];
      if (ro_data != reference[127:0] || ro_ctu != reference[136:128] || ro_area != reference[142:137] ||
          ro_sop != reference[143] || ro_conceal != reference[144])
        fail($sformatf("ro_ record %0d differs from the reference vectors: expected %040x, got CTU %0d area %0d sop %0d conceal %0d data %032x",
                       model_out_index, reference, ro_ctu, ro_area, ro_sop, ro_conceal, ro_data));
      model_out_index = model_out_index + 1;
    end

    // Expect each row in its buffer before the reader could start it
    // The fabric meets the requirement of the integration notes whenever latencies are checked, so
    // the fetch runs a row ahead. Row 0 is exempt at the first picture after a core reset, and
    // when the writer started its picture after the reader had entered the last row of the
    // picture before, because the fetch may then have guessed another number.
    if (output_area == 0 && output_ctu % COLUMNS == 0) begin
      if (output_ctu == 16 * COLUMNS)
        last_row_cycle[slot] = cycle;
      turn = last_leave;
      if (commit_cycle[slot][output_ctu] > turn)
        turn = commit_cycle[slot][output_ctu];
      row_cycle = row_fetch_cycle(slot, output_ctu / COLUMNS);
      if (row_cycle < 0)
        fail($sformatf("picture %0d CTU %0d sent before its co-located row was read", picture_number[slot], output_ctu));
      if (latency_check && row_cycle > turn && !(output_ctu == 0 && (output_count == 0 ||
          start_cycle[slot] + 20 > last_row_cycle[(output_count - 1) % SLOTS])))
        fail($sformatf("row %0d of picture %0d arrived %0d clocks after the reader could start it: the fetch was not a row ahead",
                       output_ctu / COLUMNS, picture_number[slot], row_cycle - turn));
    end

    // Measure a concealed record's latency from its turn
    // The first row after a core reset is exempt, because the fetch waits for the writer's first
    // picture and so cannot have the row ready at the turn.
    if (concealed) begin
      turn = last_leave;
      if (commit_cycle[slot][output_ctu] > turn)
        turn = commit_cycle[slot][output_ctu];
      row_cycle = row_fetch_cycle(slot, output_ctu / COLUMNS);
      if (row_cycle < 0)
        fail($sformatf("concealed record of picture %0d CTU %0d sent before its co-located row was read",
                       picture_number[slot], output_ctu));

      // Start the turn at the row's last beat, one clock early, so the bound stays an upper one
      if (row_cycle > turn)
        turn = row_cycle;
      if (last_ready_low <= turn && !(output_count == 0 && output_ctu < COLUMNS)) begin
        latency = int'(cycle - turn);
        latency_samples = latency_samples + 1;
        if (latency > worst_latency)
          worst_latency = latency;
        if (latency_check && latency > 8)
          fail($sformatf("concealed record of picture %0d CTU %0d area %0d left %0d clocks after its turn, limit 8",
                         picture_number[slot], output_ctu, output_area, latency));
      end
      if (output_area % 4 == 0)
        concealed_regions = concealed_regions + 1;
    end
    last_leave = cycle;

    // Track stretches of one kind
    if (stretch_count > 0 && (stretch_kind != concealed || last_ready_low > stretch_last))
      close_stretch();
    if (stretch_count == 0) begin
      stretch_kind = concealed;
      stretch_first = cycle;
    end
    stretch_count = stretch_count + 1;
    stretch_last = cycle;

    // Step to the next area
    output_area = output_area + 1;
    if (output_area == AREAS) begin
      output_area = 0;
      output_ctu = output_ctu + 1;
      if (output_ctu == CTUS) begin
        output_ctu = 0;
        output_count = output_count + 1;
        pictures_sent = pictures_sent + 1;
        $display("bench: cycle %0d picture %0d sent", cycle, picture_number[slot]);
      end
    end
  endfunction

  // Check a motion burst address
  function automatic void check_motion_address();
    int slot;
    logic [31:0] expected;
    logic [159:0] reference;
    if (address_count >= writer_count)
      fail($sformatf("mw_ burst at 0x%08x with no picture started", mw_awaddr));
    slot = address_count % SLOTS;
    if (!committed[slot][address_ctu])
      fail($sformatf("mw_ burst for CTU %0d of picture %0d before it was committed", address_ctu, picture_number[slot]));
    resolve_config(slot);
    expected = picture_motion[slot] + 32'(256 * address_ctu);
    if (mw_awaddr != expected)
      fail($sformatf("mw_awaddr 0x%08x, expected 0x%08x for picture %0d CTU %0d", mw_awaddr, expected,
                     picture_number[slot], address_ctu));
    if (model_mode) begin
      if (16 * model_address_index >= int'(model_motion[0]))
        fail("mw_ sent more bursts than the reference vectors hold");
      reference = model_motion[16 * model_address_index + 1];
      if (mw_awaddr != reference[159:128])
        fail($sformatf("mw_awaddr 0x%08x, reference vectors give 0x%08x", mw_awaddr, reference[159:128]));
      model_address_index = model_address_index + 1;
    end
    address_ctu = address_ctu + 1;
    if (address_ctu == CTUS) begin
      address_ctu = 0;
      address_count = address_count + 1;
    end
  endfunction

  // Check a motion write beat
  function automatic void check_motion_beat();
    int slot;
    bit concealed;
    logic [127:0] record;
    logic [127:0] expected;
    logic [159:0] reference;
    if (beat_count >= writer_count)
      fail("mw_ write beat with no picture started");
    slot = beat_count % SLOTS;
    if (!committed[slot][beat_ctu])
      fail($sformatf("mw_ beat for CTU %0d of picture %0d before it was committed", beat_ctu, picture_number[slot]));
    record = expected_record(slot, beat_ctu, 4 * beat_region, concealed);
    expected = motion_entry(record, concealed);
    if (mw_wdata != expected)
      fail($sformatf("mw_wdata for picture %0d CTU %0d region %0d (concealed %0d): expected %032x, got %032x",
                     picture_number[slot], beat_ctu, beat_region, concealed, expected, mw_wdata));
    if (model_mode) begin
      if (model_motion_index >= int'(model_motion[0]))
        fail("mw_ sent more beats than the reference vectors hold");
      reference = model_motion[model_motion_index + 1];
      if (mw_wdata != reference[127:0])
        fail($sformatf("mw_ beat %0d differs from the reference vectors: expected %032x, got %032x",
                       model_motion_index, reference[127:0], mw_wdata));
      model_motion_index = model_motion_index + 1;
    end
    beat_region = beat_region + 1;
    if (beat_region == REGIONS) begin
      beat_region = 0;
      beat_ctu = beat_ctu + 1;
      if (beat_ctu == CTUS) begin
        beat_ctu = 0;
        beat_count = beat_count + 1;
      end
    end
  endfunction

  function automatic void check_response();
    if (mw_bresp != 2'b00)
      write_errors = write_errors + 1;
    response_ctu = response_ctu + 1;
    if (response_ctu == CTUS) begin
      response_ctu = 0;
      response_count = response_count + 1;
    end
  endfunction

  // Name the configuration whose co-located picture holds an address
  function automatic int config_of(input logic [31:0] address);
    return int'((address - 32'h1000_0000) >> 20);
  endfunction

  function automatic void check_read_address();
    bit known;
    known = 0;
    for (int bank = 0; bank < 2; bank++)
      if (bank_valid[bank] && cr_araddr >= (bank_coloc[bank] & 32'hFFFF_FF00) &&
          cr_araddr < (bank_coloc[bank] & 32'hFFFF_FF00) + 32'(256 * CTUS))
        known = 1;
    if (!known)
      fail($sformatf("cr_araddr 0x%08x is outside the co-located picture of every valid bank", cr_araddr));
    read_burst_address.push_back(cr_araddr);
    reads_of_config[config_of(cr_araddr)] = reads_of_config.exists(config_of(cr_araddr)) ?
      reads_of_config[config_of(cr_araddr)] + 1 : 1;
  endfunction

  // Watch every port at each clock edge
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!rst_n && edges_after_release > 0)
      model_reset();
    if (!rst_n)
      edges_after_release = 0;
    else if (edges_after_release < 1000)
      edges_after_release = edges_after_release + 1;

    // Judge the ports from the second edge of the power-on reset, once a reset has surely acted
    if (!rst_n && !reset_acted && cycle > 1)
      reset_acted = 1;
    if (!rst_n || edges_after_release <= 2) begin
      if (reset_acted && (ri_ready || ro_valid || cr_arvalid || cr_rready || mw_awvalid || mw_wvalid || mw_bready))
        fail($sformatf("port active while the core reset is asserted: ri_ready %0d ro_valid %0d cr_arvalid %0d cr_rready %0d mw_awvalid %0d mw_wvalid %0d mw_bready %0d",
                       ri_ready, ro_valid, cr_arvalid, cr_rready, mw_awvalid, mw_wvalid, mw_bready));
    end else begin
      if (!ro_ready)
        last_ready_low = cycle;

      // Records in
      if (ri_valid && ri_ready) begin
        ri_taken = cycle;
        writer_accept(ri_pic, int'(ri_ctu), ri_sos, ri_indep, ri_err, ri_key);
        last_progress = cycle;
      end

      // Records out
      if (ro_held && !(ro_valid && ro_data == ro_held_data && {ro_ctu, ro_area, ro_sop, ro_conceal} == ro_held_tag))
        fail("ro_ record dropped or changed before ro_ready");
      ro_held = ro_valid && !ro_ready;
      ro_held_data = ro_data;
      ro_held_tag = {ro_ctu, ro_area, ro_sop, ro_conceal};
      if (ro_valid && ro_ready) begin
        check_output();
        last_progress = cycle;
      end

      // Co-located reads
      if (cr_arvalid && cr_arready) begin
        check_read_address();
        last_progress = cycle;
        last_read_cycle = cycle;
      end
      if (cr_rvalid && cr_rready) begin
        if (cr_rresp != 2'b00)
          read_errors = read_errors + 1;
        if (cr_rlast) begin
          burst_done[read_burst_address.pop_front()] = cycle;
          read_beat = 0;
        end else begin
          read_beat = read_beat + 1;
        end
        last_progress = cycle;
        last_read_cycle = cycle;
      end

      // Motion write-back
      if (mw_awvalid && mw_awready) begin
        check_motion_address();
        last_progress = cycle;
      end
      if (mw_wvalid && mw_wready) begin
        check_motion_beat();
        last_progress = cycle;
      end
      if (mw_bvalid && mw_bready) begin
        check_response();
        last_progress = cycle;
      end

      // Drained pictures
      while (drained_count < output_count && drained_count < response_count) begin
        last_drained_picture = picture_number[drained_count % SLOTS];
        drained_count = drained_count + 1;
        for (int b = 0; b < 2; b++)
          if (bank_picture[b] == last_drained_picture)
            bank_valid[b] = 0;
      end
    end

    if (last_progress == cycle)
      last_transfer = cycle;
    if (ring_in_valid)
      last_progress = cycle;
    if (cycle - last_progress > WATCHDOG_CLOCKS)
      fail($sformatf("watchdog: no transfer on any port for %0d clocks; %0d records taken, writer at CTU %0d area %0d, reader at picture %0d CTU %0d area %0d, %0d read bursts open, ri_valid %0d ri_ready %0d ro_valid %0d ro_ready %0d",
                     WATCHDOG_CLOCKS, accepted_records, commit_ctu, stored_areas, output_count, output_ctu, output_area,
                     read_burst_address.size(), ri_valid, ri_ready, ro_valid, ro_ready));
    if (cycle > cycle_limit)
      fail("watchdog: run longer than its cycle limit");
  end

  // Back-pressure on ro_
  bit ready_draw;

  always @(posedge clk) begin
    ro_random = mix64(ro_random);
    ready_draw = below_percent(ro_random, ro_ready_percent);
    ro_ready <= ready_draw;
  end

  // Record stream commands
  typedef enum logic [1:0] {
    SEND_RECORD,
    SEND_IDLE,
    SEND_WAIT_READER,
    SEND_FLOW
  } command_kind_t;

  typedef struct packed {
    command_kind_t kind;
    logic [3:0] picture;
    logic [31:0] ctu;
    logic sos;
    logic indep;
    logic err;
    logic [31:0] key;
  } command_t;

  command_t stream [$];
  int slice_length;
  bit stream_busy;

  function automatic void add_record(input int picture, input int ctu, input bit sos, input bit indep, input bit err,
                                     input logic [31:0] key);
    command_t command;
    command.kind = SEND_RECORD;
    command.picture = 4'(picture);
    command.ctu = 32'(ctu);
    command.sos = sos;
    command.indep = indep;
    command.err = err;
    command.key = key;
    stream.push_back(command);
  endfunction

  function automatic void add_idle(input int clocks);
    command_t command;
    command.kind = SEND_IDLE;
    command.key = 32'(clocks);
    stream.push_back(command);
  endfunction

  // Hold the stream until the reader waits at a CTU that is not committed
  function automatic void add_wait_reader(input int instance_number, input int ctu);
    command_t command;
    command.kind = SEND_WAIT_READER;
    command.key = 32'(instance_number);
    command.ctu = 32'(ctu);
    stream.push_back(command);
  endfunction

  // Expect the next records to be taken one a clock
  function automatic void add_flow(input int records);
    command_t command;
    command.kind = SEND_FLOW;
    command.key = 32'(records);
    stream.push_back(command);
  endfunction

  function automatic void add_area(input int picture, input int ctu, input int area, input bit start, input int tag);
    add_record(picture, ctu, start, start, 1'b0, record_key(tag, picture, ctu, area));
  endfunction

  function automatic void add_error(input int picture, input int ctu);
    add_record(picture, ctu, 1'b0, 1'b0, 1'b1, record_key(15, picture, ctu, 63) | 32'h0100_0000);
  endfunction

  // Add areas in stream order with a slice start where due
  function automatic void add_span(input int picture, input int first_ctu, input int first_area, input int last_ctu,
                                   input int last_area, input bit start);
    bit begins;
    int from;
    int to;
    for (int ctu = first_ctu; ctu <= last_ctu; ctu++) begin
      from = ctu == first_ctu ? first_area : 0;
      to = ctu == last_ctu ? last_area : AREAS - 1;
      for (int area = from; area <= to; area++) begin
        begins = (start && ctu == first_ctu && area == first_area) ||
                 (area == 0 && slice_length > 0 && ctu % slice_length == 0);
        add_area(picture, ctu, area, begins, 0);
      end
    end
  endfunction

  function automatic void add_ctus(input int picture, input int first_ctu, input int last_ctu, input bit start);
    add_span(picture, first_ctu, 0, last_ctu, AREAS - 1, start);
  endfunction

  // Add what a decoder emits after a loss, up to the next slice
  function automatic void add_garbage(input int picture, input int ctu, input int count);
    int position;
    for (int i = 0; i < count; i++) begin
      position = ctu + i / AREAS;
      if (position > 509)
        position = 509;
      add_record(picture, position, i % 97 == 5, 1'b0, 1'b0, record_key(14, picture, position, i % AREAS));
    end
  endfunction

  // Add a dependent slice segment of whole CTUs
  function automatic void add_dependent(input int picture, input int first_ctu, input int last_ctu);
    for (int ctu = first_ctu; ctu <= last_ctu; ctu++)
      for (int area = 0; area < AREAS; area++)
        add_record(picture, ctu, ctu == first_ctu && area == 0, 1'b0, 1'b0, record_key(13, picture, ctu, area));
  endfunction

  // Add one picture with random losses of every kind the writer rules cover
  logic [63:0] script_random;

  function automatic int random_below(input int limit);
    script_random = mix64(script_random);
    return int'(script_random[31:0] % 32'(limit));
  endfunction

  function automatic void add_random_picture(input int picture, input int first_ctu, input int event_percent);
    int ctu;
    int area;
    int target;
    int kind;
    bit resume;
    ctu = first_ctu;
    resume = 1;
    while (ctu < CTUS) begin
      kind = random_below(100);
      if (kind >= event_percent || ctu >= 500) begin
        add_ctus(picture, ctu, ctu, resume);
        resume = 0;
        ctu = ctu + 1;
        continue;
      end
      area = random_below(AREAS);
      target = ctu + 1 + random_below(12);
      if (target > 500)
        target = 500;
      if (kind % 6 == 2 || kind % 6 == 3)
        add_span(picture, ctu, 0, ctu, area | 1, resume);
      else if (area > 0)
        add_span(picture, ctu, 0, ctu, area - 1, resume);
      case (kind % 6)
        0: begin
          add_error(picture, ctu);
          add_garbage(picture, ctu, random_below(80));
          ctu = target;
        end
        1: begin
          add_error(picture, ctu);
          ctu = ctu - random_below(3);
          if (ctu < 0)
            ctu = 0;
        end
        2: begin
          if (random_below(2) == 0 || ctu == 0)
            add_area(picture, ctu + 2, 0, 1'b0, 12);
          else
            add_area(picture, ctu - 1, 0, 1'b0, 12);
          add_garbage(picture, ctu, random_below(40));
          ctu = target;
        end
        3: begin
          ctu = target;
        end
        4: begin
          add_record(picture, 510 + (area % 2), 1'b0, 1'b0, 1'b0, record_key(11, picture, ctu, area));
          ctu = target;
        end
        default: begin
          add_error(picture, ctu);
          add_dependent(picture, ctu + 1, ctu + 1);
          ctu = target < ctu + 2 ? ctu + 2 : target;
        end
      endcase
      resume = 1;
    end
  endfunction

  // Drive the queued stream onto ri_
  // Inputs change 1 ns after the clk edge, and a transfer is taken from the monitor's view of the
  // edge, so that no ordering of processes within one edge can decide what the block samples.
  task automatic run_stream();
    command_t command;
    int flow_left;
    int edges;
    flow_left = 0;
    stream_busy = 1;
    @(posedge clk);
    #1.0;
    while (stream.size() > 0 && !stream_stop) begin
      command = stream.pop_front();
      if (command.kind == SEND_IDLE) begin
        ri_valid = 1'b0;
        repeat (int'(command.key))
          @(posedge clk);
        #1.0;
      end else if (command.kind == SEND_FLOW) begin
        flow_left = int'(command.key);
      end else if (command.kind == SEND_WAIT_READER) begin
        ri_valid = 1'b0;
        while (!(output_count == int'(command.key) && output_ctu == command.ctu && output_area == 0))
          @(posedge clk);
        repeat (40)
          @(posedge clk);
        #1.0;
        if (!(output_count == int'(command.key) && output_ctu == command.ctu && output_area == 0))
          fail($sformatf("reader moved past CTU %0d before it was committed", command.ctu));
      end else begin
        ri_random = mix64(ri_random);
        while (below_percent(ri_random, ri_gap_percent)) begin
          ri_valid = 1'b0;
          @(posedge clk);
          #1.0;
          ri_random = mix64(ri_random);
        end
        ri_valid = 1'b1;
        ri_pic = command.picture;
        ri_ctu = 9'(command.ctu);
        ri_sos = command.sos;
        ri_indep = command.indep;
        ri_err = command.err;
        ri_data = key_data(command.key);
        ri_key = command.key;
        edges = 0;
        do begin
          @(posedge clk);
          #1.0;
          edges = edges + 1;
        end while (ri_taken != cycle);
        if (flow_left > 0 && edges > 1)
          fail($sformatf("ri_ready low for %0d clocks on picture %0d CTU %0d, with no skipped CTUs to commit, a free slot and the reader in the writer's picture",
                         edges - 1, command.picture, command.ctu));
        if (flow_left > 0)
          flow_left = flow_left - 1;
      end
    end
    if (!stream_stop)
      ri_valid = 1'b0;
    stream.delete();
    stream_busy = 0;
  endtask

  // Ring requests served one at a time
  typedef struct packed {
    logic read;
    logic [15:0] address;
    logic [31:0] data;
  } ring_request_t;

  ring_request_t ring_requests [$];
  logic [31:0] ring_results [int];
  int ring_issued;
  int ring_completed;

  initial begin
    ring_request_t request;
    bit core_up;
    logic [31:0] data;
    forever begin
      while (ring_requests.size() == 0)
        @(posedge ring_clk);
      request = ring_requests.pop_front();
      core_up = rst_n;
      if (request.read) begin
        u_ring.read(request.address, data);
        ring_results[ring_completed] = data;
      end else begin
        // Update the bank model at the edge that takes byte 11, before the block can use the
        // write, so that a unit waiting for the bank never finds the model behind it
        while (u_ring.busy)
          @(posedge ring_clk);
        fork
          u_ring.write(request.address, request.data);
          begin
            wait (ring_in_valid);
            repeat (12)
              @(posedge ring_clk);
            if (core_up && rst_n)
              bank_model_write(request.address, request.data);
          end
        join
      end
      ring_completed = ring_completed + 1;
    end
  end

  task automatic ring_access(input bit read, input logic [15:0] address, input logic [31:0] data, output logic [31:0] result);
    ring_request_t request;
    int ticket;
    request.read = read;
    request.address = address;
    request.data = data;
    ticket = ring_issued;
    ring_issued = ring_issued + 1;
    ring_requests.push_back(request);
    while (ring_completed <= ticket)
      @(posedge ring_clk);
    result = read ? ring_results[ticket] : 32'h0;
    if (read)
      ring_results.delete(ticket);
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ring_access(1'b0, address, data, unused);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    ring_access(1'b1, address, 32'h0, data);
  endtask

  // Read a list of registers and compare each under its mask
  task automatic expect_registers(input logic [15:0] addresses [$], input logic [31:0] expected [$], input string name);
    logic [31:0] data;
    foreach (addresses[i]) begin
      reg_read(addresses[i], data);
      if (data != expected[i])
        fail($sformatf("%s: register 0x%04x read 0x%08x, expected 0x%08x", name, addresses[i], data, expected[i]));
    end
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [15:0] addresses [$];
    logic [31:0] values [$];
    addresses.push_back(address);
    values.push_back(expected);
    expect_registers(addresses, values, name);
  endtask

  function automatic logic [31:0] coloc_base_of(input int config_index);
    return 32'h1000_0000 + 32'(config_index) * 32'h0010_0000;
  endfunction

  function automatic logic [31:0] motion_base_of(input int config_index);
    return 32'h4000_0000 + 32'(config_index) * 32'h0010_0000 + ((config_index % 2) != 0 ? 32'h5A : 32'h0);
  endfunction

  // Fill one bank for a picture
  task automatic program_bank(input int bank, input int picture, input int config_index);
    logic [15:0] base;
    logic [15:0] addresses [$];
    logic [31:0] values [$];
    base = 16'h0100 + 16'(bank) * 16'h0100;
    addresses = '{base, base + 16'h1, base + 16'h2};
    values = '{32'h0, coloc_base_of(config_index), motion_base_of(config_index)};
    for (int list = 0; list < 2; list++)
      for (int reference = 0; reference < 16; reference++) begin
        addresses.push_back(base + 16'h40 + 16'(16 * list + reference));
        values.push_back(32'(signed'(factor_value(seed, config_index, list, reference))));
      end
    addresses.push_back(base);
    values.push_back(32'h100 | 32'(picture[3:0]));
    foreach (addresses[i])
      reg_write(addresses[i], values[i]);
    $display("bench: cycle %0d bank %0d holds picture %0d", cycle, bank, picture);
  endtask

  // Rewrite the banks as pictures drain
  task automatic bank_schedule(input int pictures [$], input int configs [$]);
    logic [31:0] status;
    int tries;
    for (int i = 2; i < pictures.size(); i++) begin
      while (drained_count < i - 1)
        @(posedge clk);
      tries = 0;
      do begin
        reg_read(REG_STATUS, status);
        tries = tries + 1;
        if (tries > 50)
          fail($sformatf("STATUS 0x%08x never reported picture %0d drained", status, pictures[i - 2]));
      end while (!(status[4] && status[3:0] == 4'(pictures[i - 2])));
      program_bank(i % 2, pictures[i], configs[i]);
      if (output_count > i - 1 || (output_count == i - 1 && output_ctu >= 16 * COLUMNS))
        fail($sformatf("bench committed picture %0d's bank after the last row of the picture before it started", pictures[i]));
    end
  endtask

  // Program the banks as software that follows the programming sequence
  // Numbers are configured in order from first_number, each with its own configuration, into a
  // bank that STATUS shows released. BANK_PICTURE is read back after each write, and a bank that
  // reads released then was written for a picture lost whole, so it takes the next number.
  int software_next;

  // Numbers lost whole whose next write must read back released
  bit lost_number [0:15];

  task automatic software_banks(input int first_number, input int first_config, input int count);
    logic [31:0] status;
    logic [31:0] readback;
    int bank;
    int number;
    bit expect_released;
    while (software_next < count) begin
      // Poll only while the ports move, so that a block that stops is left to the watchdog
      while (writer_count > 0 && cycle - last_transfer > 1000)
        @(posedge clk);
      reg_read(REG_STATUS, status);
      bank = !status[8] ? 0 : !status[9] ? 1 : -1;
      if (bank < 0) begin
        repeat (500)
          @(posedge clk);
        continue;
      end

      // Write the bases and factors, then BANK_PICTURE, and read it back
      number = (first_number + software_next) % 16;
      program_bank(bank, number, first_config + software_next);
      reg_read(16'h0100 + 16'(bank) * 16'h0100, readback);
      software_next = software_next + 1;

      // Hold a lost number's write to a released bank, and any other write to a valid one
      expect_released = lost_number[number];
      lost_number[number] = 0;
      if (readback[8] == expect_released)
        fail($sformatf("BANK_PICTURE of bank %0d read 0x%08x after a write of picture %0d, expected the bank %s",
                       bank, readback, number, expect_released ? "released, since the case lost that number whole and the writer has passed it"
                                                                : string'("valid, since the case did not lose that number")));
      if (readback[8] != bank_valid[bank] || (readback[8] && readback[3:0] != 4'(number)))
        fail($sformatf("BANK_PICTURE of bank %0d read 0x%08x after a write of picture %0d, expected the bank %s",
                       bank, readback, number, bank_valid[bank] ? "valid" : string'("released, since the writer has passed that number")));
      if (!readback[8])
        $display("bench: cycle %0d bank %0d reads 0x%08x after its write: picture %0d was lost whole, so the bank takes the next number",
                 cycle, bank, readback, number);
    end
  endtask

  // Reset both domains and start clean
  task automatic power_on();
    failed = 0;
    coloc_from_file = 0;
    model_mode = 0;
    cycle = 0;
    last_progress = 0;
    last_transfer = 0;
    software_next = 0;
    lost_number = '{default: 0};
    last_read_cycle = 0;
    last_ready_low = 0;
    worst_latency = 0;
    latency_samples = 0;
    best_count = '{0, 0};
    edges_after_release = 0;
    reset_acted = 0;
    stream_stop = 0;
    stream_busy = 0;
    model_out_index = 0;
    model_motion_index = 0;
    model_address_index = 0;
    ring_issued = 0;
    ring_completed = 0;
    model_reset();
    ri_valid = 1'b0;
    ri_data = '0;
    ri_ctu = '0;
    ri_pic = '0;
    ri_sos = 1'b0;
    ri_indep = 1'b0;
    ri_err = 1'b0;
    ri_key = '0;
    ri_taken = -1;
    ri_random = seed ^ 64'h0001;
    ro_random = seed ^ 64'h0002;
    ro_ready = 1'b0;
    slice_length = 10;

    // Give both resets a falling edge, so that they act from any starting state
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #1.0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #100.7;
    ring_rst_n = 1'b1;
    #23.9;
    rst_n = 1'b1;
    repeat (6)
      @(posedge ring_clk);
    @(posedge clk);
  endtask

  task automatic wait_drained(input int instances);
    while (drained_count < instances)
      @(posedge clk);
  endtask

  function automatic logic [31:0] expected_status();
    return {19'd0, !(writer_has_picture && storing), 2'd0, bank_valid[1], bank_valid[0], 3'd0,
            drained_count > 0, drained_count > 0 ? last_drained_picture : 4'd0};
  endfunction

  // Compare every counter with the bench's counts once the fetch is quiet
  task automatic check_counters();
    logic [15:0] addresses [$];
    logic [31:0] expected [$];
    logic [31:0] errors;
    while (cycle - last_read_cycle < 400)
      @(posedge clk);
    reg_read(REG_ERROR_RECORDS, errors);
    if (errors < 32'(definite_errors) || errors > 32'(definite_errors + ambiguous_errors))
      fail($sformatf("ERROR_RECORDS %0d, expected %0d errors in store mode plus up to %0d while discarding",
                     errors, definite_errors, ambiguous_errors));
    addresses = '{REG_DISCARDED_RECORDS, REG_CONCEALED_REGIONS, REG_READ_ERRORS, REG_WRITE_ERRORS, REG_PICTURES, REG_STATUS};
    expected = '{32'(accepted_records - stored_records), 32'(concealed_regions), 32'(read_errors), 32'(write_errors),
                 32'(pictures_sent), expected_status()};
    expect_registers(addresses, expected, "counters and STATUS");
    $display("bench: counters match: %0d errors, %0d discarded, %0d concealed regions, %0d read errors, %0d write errors, %0d pictures",
             errors, accepted_records - stored_records, concealed_regions, read_errors, write_errors, pictures_sent);
  endtask

  task automatic pass();
    if (best_count[0] > 0 || best_count[1] > 0)
      $display("bench: longest stored stretch %0d records, longest concealed stretch %0d records, worst concealed latency %0d clocks over %0d records",
               best_count[0], best_count[1], worst_latency, latency_samples);
    $display("bench: %s done at cycle %0d", test_name, cycle);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  endtask

  function automatic real rate(input int kind);
    if (best_count[kind] == 0)
      return 0.0;
    return 100.0 * real'(best_count[kind]) / real'(best_last[kind] - best_first[kind] + 1);
  endfunction

  // Three full pictures with losses at full rate
  task automatic test_workload();
    int pictures [$];
    int configs [$];
    pictures = '{1, 2, 3};
    configs = '{1, 2, 3};
    program_bank(0, 1, 1);
    program_bank(1, 2, 2);
    fork
      bank_schedule(pictures, configs);
    join_none
    slice_length = 10;

    // Picture 1 with a loss of 57 CTUs
    add_ctus(1, 0, 56, 1);
    add_span(1, 57, 0, 57, 20, 0);
    add_error(1, 57);
    add_garbage(1, 57, 150);
    add_ctus(1, 60, 202, 1);
    add_error(1, 203);
    add_garbage(1, 203, 300);
    add_ctus(1, 260, 387, 1);
    add_span(1, 388, 0, 388, 39, 0);
    add_error(1, 388);
    add_ctus(1, 390, 509, 1);

    // Picture 2
    add_ctus(2, 0, 11, 1);
    add_span(2, 12, 0, 12, 62, 0);
    add_error(2, 12);
    add_garbage(2, 12, 200);
    add_ctus(2, 20, 300, 1);
    add_span(2, 301, 0, 301, 4, 0);
    add_error(2, 301);
    add_ctus(2, 310, 509, 1);

    // Picture 3
    add_ctus(3, 0, 149, 1);
    add_span(3, 150, 0, 150, 29, 0);
    add_error(3, 150);
    add_garbage(3, 150, 100);
    add_ctus(3, 180, 509, 1);
    run_stream();

    wait_drained(3);
    close_stretch();
    check_counters();
    $display("FIGURE stored_rate_pct %0.2f", rate(0));
    $display("FIGURE concealed_rate_pct %0.2f", rate(1));
    $display("FIGURE conceal_latency_clocks %0d", worst_latency);
    $display("FIGURE cycles %0d", cycle);
  endtask

  // Every writer rule on errors and resynchronization
  task automatic test_errors();
    program_bank(0, 4, 1);
    slice_length = 0;

    // Discard everything before the first independent start
    add_garbage(4, 3, 20);
    add_error(4, 5);
    add_dependent(4, 6, 6);

    // Store from CTU 0 and cut CTU 10 short after area 12
    add_ctus(4, 0, 9, 1);
    add_span(4, 10, 0, 10, 12, 0);
    add_error(4, 10);

    // Discard dependent segments after the error
    add_dependent(4, 11, 11);
    add_dependent(4, 12, 12);
    add_ctus(4, 13, 19, 1);

    // Error in area 0 with the reader drained, then resynchronize at the commit point at one
    // record a clock
    add_wait_reader(0, 20);
    add_flow(12);
    add_error(4, 20);
    add_ctus(4, 21, 29, 1);

    // Restart behind the commit point
    add_span(4, 30, 0, 30, 40, 0);
    add_error(4, 30);
    add_ctus(4, 27, 39, 1);

    // Out-of-sequence records ahead and behind
    add_span(4, 40, 0, 40, 20, 0);
    add_area(4, 43, 0, 1'b0, 1);
    add_garbage(4, 43, 30);
    add_ctus(4, 45, 49, 1);
    add_span(4, 50, 0, 50, 30, 0);
    add_area(4, 49, 5, 1'b0, 1);
    add_ctus(4, 51, 54, 1);

    // Drop a record of a committed CTU
    add_area(4, 54, 63, 1'b0, 2);
    add_ctus(4, 55, 59, 0);

    // CTU address above 509
    add_span(4, 60, 0, 60, 7, 0);
    add_record(4, 511, 1'b0, 1'b0, 1'b0, record_key(11, 4, 60, 8));
    add_ctus(4, 62, 64, 1);

    // Independent start ahead without an error
    add_span(4, 65, 0, 65, 50, 0);
    add_ctus(4, 68, 79, 1);

    // Cut a CTU short inside its first region, so that its slot holds records under validity 0
    // and must still be free when the writer comes back to it 16 CTUs later
    add_span(4, 80, 0, 80, 2, 0);
    add_error(4, 80);
    add_ctus(4, 81, 81, 1);

    // Error in area 63
    add_span(4, 82, 0, 82, 62, 0);
    add_error(4, 82);
    add_ctus(4, 83, 509, 1);

    // Records of a complete picture
    add_area(4, 509, 0, 1'b1, 3);
    add_error(4, 509);
    add_area(4, 300, 0, 1'b1, 3);
    run_stream();

    wait_drained(1);
    check_counters();
  endtask

  // Start a picture with a record taken a set number of clk edges after the first edge that
  // follows byte 11 of a BANK_PICTURE write, so that the write crosses beside the release that
  // the picture start causes
  task automatic start_beside_bank_write(input int bank, input int picture, input int offset);
    realtime byte_11_time;
    realtime target_time;
    realtime edge_time;
    int edges_to_first;
    add_ctus(picture, 500, 509, 1);
    fork
      reg_write(16'h0100 + 16'(bank) * 16'h0100, 32'h100 | 32'(picture[3:0]));
    join_none

    // Find the edge that samples byte 11 from the clock in which byte 0 is driven
    wait (ring_in_valid);
    byte_11_time = $realtime - 1.0 + 12.0 * 40.0;

    // Let run_stream drive the first record one clk period before the target edge
    forever begin
      @(posedge clk);
      edge_time = $realtime;
      edges_to_first = int'($floor((byte_11_time - edge_time) / period_ns)) + 1;
      if (edges_to_first + offset <= 1)
        fail("picture start near a bank write: target edge already passed");
      if (edges_to_first + offset == 2)
        break;
    end
    target_time = edge_time + 2.0 * period_ns;
    run_stream();
    if (start_time < target_time - 0.5 || start_time > target_time + 0.5)
      fail($sformatf("picture %0d started at %0.3f ns, expected %0.3f ns: the writer did not take its record at once",
                     picture, start_time, target_time));
    while (ring_completed < ring_issued)
      @(posedge ring_clk);
    expect_register(16'h0100 + 16'(bank) * 16'h0100, 32'h100 | 32'(picture[3:0]),
                    $sformatf("BANK_PICTURE written %0d clk edges from the release of its bank", offset));
    $display("bench: cycle %0d picture %0d started %0d clk edges from bank %0d's BANK_PICTURE write, which took effect",
             cycle, picture, offset, bank);
  endtask

  // Lost picture starts, a number that jumps by two, losses at a picture boundary, a wrong
  // next-picture guess, bank writes beside releases, and banks of numbers lost whole written late
  // and two numbers ahead
  task automatic test_pictures();
    int pictures [$];
    int configs [$];
    pictures = '{3, 4, 5, 7, 8, 9, 10};
    configs = '{1, 2, 3, 4, 5, 6, 7};
    program_bank(0, 3, 1);
    program_bank(1, 4, 2);
    fork
      bank_schedule(pictures, configs);
    join_none
    slice_length = 30;

    // Lose the end of picture 3 and the start of picture 4
    add_ctus(3, 0, 399, 1);
    add_span(3, 400, 0, 400, 5, 0);
    add_error(3, 400);
    add_garbage(3, 400, 100);
    add_wait_reader(0, 401);

    // Resynchronize picture 4 at CTU 100, below the last committed CTU
    add_ctus(4, 100, 299, 1);
    add_span(4, 300, 0, 300, 30, 0);
    add_error(4, 300);
    add_garbage(4, 300, 100);
    add_wait_reader(1, 301);

    // Resynchronize picture 5 at CTU 450, above it
    add_ctus(5, 450, 509, 1);

    // Jump from picture 5 to picture 7 and lose its last CTUs
    add_ctus(7, 0, 504, 1);
    add_span(7, 505, 0, 505, 29, 0);
    add_error(7, 505);
    add_wait_reader(3, 506);

    // End picture 7 with the first record of picture 8
    add_area(8, 0, 0, 1'b1, 0);
    add_wait_reader(4, 0);

    // Lose CTU 0 of picture 8 from area 1
    add_error(8, 0);
    add_wait_reader(4, 1);
    add_ctus(8, 3, 509, 1);
    add_ctus(9, 0, 509, 1);
    run_stream();

    // Let the fetch guess picture 10 from bank 0 during picture 9's last row
    wait_drained(6);
    check_counters();
    if (!reads_of_config.exists(7))
      fail("the fetch did not load row 0 of picture 10 from the other valid bank during picture 9's last row");

    // Jump to picture 11, which passes over bank 0's picture 10, and commit its bank late
    add_ctus(11, 3, 509, 1);
    fork
      run_stream();
    join_none
    while (writer_count < 7)
      @(posedge clk);
    repeat (10)
      @(posedge clk);
    expect_register(REG_STATUS, expected_status(), "STATUS after picture 11 passed over bank 0's picture 10");
    if (expected_status() & 32'h300)
      fail("bench model kept a bank valid after picture 11 started");
    $display("bench: cycle %0d STATUS shows bank 0 released by the start of picture 11", cycle);
    program_bank(0, 11, 8);
    program_bank(1, 12, 9);
    while (stream_busy)
      @(posedge clk);

    // Write BANK_PICTURE beside the release of its bank from three neighbouring start edges, so
    // that one of them meets the release in the same clock
    repeat (100)
      @(posedge clk);
    start_beside_bank_write(1, 13, -1);
    wait_drained(7);
    program_bank(0, 14, 10);
    start_beside_bank_write(0, 15, 0);
    wait_drained(8);
    program_bank(1, 0, 11);
    start_beside_bank_write(1, 1, 1);

    wait_drained(10);
    check_counters();

    // Pictures lost whole whose banks are written after the writer passed their numbers
    power_on();
    picture_lost_whole();
    lost_number_written_ahead();
    power_on();
    two_pictures_lost_whole();
    power_on();
    five_pictures_lost_whole();
  endtask

  // Lose picture 13 whole, write its bank after the start of picture 14, and bring the writer
  // round to picture 11 in the next lap, in which jumps over one, two and three numbers lose eight
  // more pictures whole
  task automatic picture_lost_whole();
    int lost [$];
    int lap [$];
    $display("bench: cycle %0d picture 13 lost whole and its bank written after the start of picture 14", cycle);
    software_banks(11, 1, 2);

    // Expect each lost number's bank, written after the start that passed it, to read released
    lost = '{13, 0, 2, 3, 5, 6, 7, 9, 10};
    foreach (lost[i])
      lost_number[lost[i]] = 1;
    fork
      software_banks(11, 1, 19);
    join_none
    slice_length = 30;

    // Picture 11 whole, picture 12 up to CTU 19, picture 13 lost
    add_ctus(11, 0, 509, 1);
    add_ctus(12, 0, 19, 1);

    // Pictures 14 to 11 with their last ten CTUs, without the lost ones
    lap = '{14, 15, 1, 4, 8, 11};
    foreach (lap[i])
      add_ctus(lap[i], 500, 509, 1);
    run_stream();

    wait_drained(8);
    if (passed_writes != 9)
      fail($sformatf("%0d BANK_PICTURE writes came after the writer had passed their number, expected 9, the first one of picture 13 and those of pictures 0, 2, 3, 5, 6, 7, 9 and 10",
                     passed_writes));
    $display("bench: cycle %0d picture 11 drained, and the banks written for the lost pictures 13, 0, 2, 3, 5, 6, 7, 9 and 10 stayed released", cycle);
  endtask

  // Commit number 13's bank two numbers ahead of the writer, after picture 11 has drained and
  // before picture 12 starts, and send pictures 12 and 13
  task automatic lost_number_written_ahead();
    $display("bench: cycle %0d bank of picture 13 written between the drain of picture 11 and the start of picture 12", cycle);
    while (software_next < 19)
      @(posedge clk);
    if (writer_picture != 4'd11 || drained_count != writer_count)
      fail($sformatf("picture 13's bank was written with the writer at picture %0d and %0d pictures not drained, expected picture 11 drained",
                     writer_picture, writer_count - drained_count));
    if (!(bank_valid[0] && bank_picture[0] == 4'd13) && !(bank_valid[1] && bank_picture[1] == 4'd13))
      fail("bench model left picture 13's bank released, although the writer's last start was picture 11");
    $display("bench: cycle %0d picture 13's bank reads valid with the writer at drained picture 11", cycle);

    // Picture 12 with its last ten CTUs, then picture 13 with its first 20 CTUs lost
    add_ctus(12, 500, 509, 1);
    add_ctus(13, 20, 39, 1);
    add_ctus(13, 500, 509, 1);
    run_stream();

    wait_drained(10);
    check_counters();
    if (passed_writes != 9)
      fail($sformatf("%0d BANK_PICTURE writes came after the writer had passed their number, expected 9, the first one of picture 13 and those of pictures 0, 2, 3, 5, 6, 7, 9 and 10",
                     passed_writes));

    // Expect the second picture 13 to read from configuration 19, the one written for it
    if (!reads_of_config.exists(19))
      fail("picture 13 came again without reading the co-located picture of the bank written for it");
    $display("bench: cycle %0d picture 13 came again and used only the bank written for it", cycle);
  endtask

  // Lose pictures 1 and 4 whole and write each bank after the writer passed its number, so that
  // two such banks would leave none for picture 5
  task automatic two_pictures_lost_whole();
    $display("bench: cycle %0d pictures 1 and 4 lost whole and their banks written after the writer passed them", cycle);
    software_banks(15, 1, 2);
    lost_number[1] = 1;
    lost_number[4] = 1;
    fork
      software_banks(15, 1, 8);
    join_none
    slice_length = 30;
    add_ctus(15, 0, 509, 1);
    add_ctus(0, 0, 19, 1);
    add_ctus(2, 0, 509, 1);
    add_ctus(3, 0, 19, 1);
    add_ctus(5, 490, 509, 1);
    add_ctus(6, 490, 509, 1);
    run_stream();

    wait_drained(6);
    check_counters();
    if (passed_writes != 2)
      fail($sformatf("%0d BANK_PICTURE writes came after the writer had passed their number, expected those of pictures 1 and 4",
                     passed_writes));
    $display("bench: cycle %0d every picture came out after two banks were written for pictures lost whole", cycle);
  endtask

  // Lose pictures 8, 11, 12, 14 and 15 whole in a lap from picture 6 to picture 0, and write each
  // bank after the start that passed its number. With the parts before, every number's mark is
  // then held to a late write.
  task automatic five_pictures_lost_whole();
    int lost [$];
    int lap [$];
    $display("bench: cycle %0d pictures 8, 11, 12, 14 and 15 lost whole and their banks written after the writer passed them", cycle);
    software_banks(6, 1, 2);

    // Expect each lost number's bank, written after the start that passed it, to read released
    lost = '{8, 11, 12, 14, 15};
    foreach (lost[i])
      lost_number[lost[i]] = 1;
    fork
      software_banks(6, 1, 11);
    join_none
    slice_length = 30;

    // Picture 6 whole, then pictures 7 to 0 with their last ten CTUs, without the lost ones
    add_ctus(6, 0, 509, 1);
    lap = '{7, 9, 10, 13, 0};
    foreach (lap[i])
      add_ctus(lap[i], 500, 509, 1);
    run_stream();

    wait_drained(6);
    check_counters();
    if (passed_writes != 5)
      fail($sformatf("%0d BANK_PICTURE writes came after the writer had passed their number, expected those of pictures 8, 11, 12, 14 and 15",
                     passed_writes));

    // Expect pictures 13 and 0 to read from configurations 8 and 11, the ones written for them
    if (!reads_of_config.exists(8) || !reads_of_config.exists(11))
      fail("picture 13 or 0 came out without reading the co-located picture of the bank written for it");
    $display("bench: cycle %0d pictures 13 and 0 came out through their own banks, and the banks written for the lost pictures 8, 11, 12, 14 and 15 stayed released", cycle);

    // Write each lost number again once both banks are released
    // The software's writes above all land before the writer's next start. These writes come after
    // starts that keep none of the five numbers, so every mark must also outlive those.
    foreach (lost[i]) begin
      reg_write(16'h0100, 32'h100 | 32'(lost[i]));
      expect_register(16'h0100, 32'(lost[i]), $sformatf("BANK_PICTURE of bank 0 written again for lost picture %0d after picture 0 drained",
                                                        lost[i]));
    end
    $display("bench: cycle %0d banks written again for the lost pictures 8, 11, 12, 14 and 15 after picture 0 drained stayed released", cycle);
  endtask

  // A loss of 129 CTUs and losses resolved while the reader is drained
  task automatic test_skip();
    program_bank(0, 6, 1);
    program_bank(1, 7, 2);
    slice_length = 0;

    add_ctus(6, 0, 19, 1);
    add_span(6, 20, 0, 20, 39, 0);
    add_error(6, 20);
    add_garbage(6, 20, 200);
    add_wait_reader(0, 21);
    add_ctus(6, 150, 300, 1);

    // Commit skipped CTUs while the reader waits for them
    add_wait_reader(0, 301);
    add_error(6, 301);
    add_ctus(6, 302, 349, 1);
    add_span(6, 350, 0, 350, 16, 0);
    add_error(6, 350);
    add_wait_reader(0, 351);
    add_ctus(6, 355, 469, 1);
    add_span(6, 470, 0, 470, 9, 0);
    add_error(6, 470);
    add_wait_reader(0, 471);

    // Skip the tail with the next picture's first record
    add_area(7, 0, 0, 1'b1, 0);
    run_stream();

    wait_drained(1);
    check_counters();
  endtask

  // Back-pressure on every port, error responses and a slow fabric
  task automatic test_stress();
    script_random = seed ^ 64'h5757;
    ri_gap_percent = 25;
    ro_ready_percent = 70;
    read_latency = 80;
    arready_percent = 50;
    rvalid_percent = 70;
    read_error_one_in = 50;
    awready_percent = 50;
    wready_percent = 60;
    bvalid_percent = 50;
    write_error_one_in = 8;
    latency_check = 0;
    program_bank(0, 2, 1);
    program_bank(1, 3, 2);
    slice_length = 15;
    add_random_picture(2, 0, 4);
    add_random_picture(3, 0, 4);
    run_stream();
    wait_drained(2);
    check_counters();
  endtask

  // Core reset alone with both AXI4 ports in mid-burst
  task automatic test_core_reset();
    logic [31:0] data;
    longint limit;
    logic [15:0] addresses [$];
    logic [31:0] values [$];
    arready_percent = 70;
    rvalid_percent = 50;
    awready_percent = 70;
    wready_percent = 50;
    latency_check = 0;
    program_bank(0, 1, 1);
    program_bank(1, 2, 2);
    slice_length = 0;
    add_ctus(1, 0, 509, 1);
    fork
      run_stream();
    join_none

    // Wait for both ports to be inside a burst
    while (output_ctu < 40)
      @(posedge clk);
    limit = cycle + 200_000;
    while (!(read_beat > 0 && beat_region > 0)) begin
      @(posedge clk);
      if (cycle > limit)
        fail("could not find cr_ and mw_ both in mid-burst");
    end
    $display("bench: cycle %0d core reset with read beat %0d and write beat %0d done", cycle, read_beat, beat_region);
    #3.0;
    stream_stop = 1;
    rst_n = 1'b0;

    // A ring access to a core in reset is lost
    reg_read(REG_ID, data);
    if (data != 32'hFFFF_FFFF)
      fail($sformatf("ring read during the core reset returned 0x%08x, expected 0xFFFFFFFF", data));
    reg_write(16'h0140, 32'h0000_0123);
    #200.0;

    // Release and expect the held record at the third edge
    @(posedge clk);
    #2.9;
    rst_n = 1'b1;
    @(posedge clk);
    @(posedge clk);
    @(posedge clk);
    #1.0;
    if (ri_taken != cycle)
      fail("ri_ did not take the waiting record at the third clk edge after rst_n rose");
    ri_valid = 1'b0;
    $display("bench: cycle %0d first record after the core reset taken at the third edge", cycle);
    while (stream_busy)
      @(posedge clk);
    stream_stop = 0;

    // Records before an independent start are discarded
    add_garbage(1, 45, 100);
    run_stream();
    expect_register(16'h0140, 32'h0, "factor written during the core reset");
    check_counters();

    // Start clean on a new picture
    program_bank(0, 9, 3);
    program_bank(1, 10, 4);
    add_ctus(9, 37, 509, 1);
    run_stream();
    wait_drained(1);
    check_counters();

    // Pulse rst_n in test mode with clk stopped, so that only the asynchronous reset can clear
    // the bank registers
    reg_write(16'h0100, 32'h0000_0105);
    reg_write(16'h0101, 32'h1234_5600);
    expect_register(REG_STATUS, expected_status(), "STATUS with both banks valid");
    @(negedge clk);
    clock_stopped = 1;
    #20.0;
    test_mode = 1'b1;
    #10.0;
    rst_n = 1'b0;
    #30.0;
    rst_n = 1'b1;
    #10.0;
    model_reset();
    clock_stopped = 0;
    repeat (4)
      @(posedge clk);
    #1.0;
    test_mode = 1'b0;
    addresses = '{REG_STATUS, 16'h0100, 16'h0101, 16'h0200};
    values = '{32'h0000_1000, 32'h0, 32'h0, 32'h0};
    expect_registers(addresses, values, "core reset in test mode without a clk edge");
    $display("bench: cycle %0d core reset in test mode cleared the banks without a clk edge", cycle);
  endtask

  // Ring writes cut by a ring reset at several points
  task automatic ring_reset_during_write(input logic [15:0] address, input logic [31:0] value, input real offset_ns);
    logic [7:0] bytes [$];
    logic [7:0] back [$];
    int back_count;
    logic [31:0] old_value;
    logic [31:0] read_value;
    logic [31:0] mask;
    mask = address[7:0] >= 8'h40 ? 32'h0000_1FFF : 32'hFFFF_FF00;
    reg_read(address, old_value);
    u_ring.make_frame(bytes, NODE_ID, 8'h01, address, value, 32'h0);
    fork
      u_ring.frame(bytes, back, back_count);
      begin
        wait (ring_in_valid);
        repeat (7)
          @(posedge ring_clk);
        #(offset_ns + 40.0);
        ring_rst_n = 1'b0;
        #100.0;
        ring_rst_n = 1'b1;
      end
    join
    repeat (4)
      @(posedge ring_clk);
    reg_read(address, read_value);
    if ((read_value & mask) != (old_value & mask) && (read_value & mask) != (value & mask))
      fail($sformatf("ring reset %0.1f ns after byte 7 left 0x%04x at 0x%08x, neither the old 0x%08x nor the new 0x%08x",
                     offset_ns, address, read_value, old_value, value));
    if (offset_ns < 160.0 && (read_value & mask) != (old_value & mask))
      fail($sformatf("write cut by a ring reset %0.1f ns after byte 7, before byte 11, was performed (0x%04x = 0x%08x)",
                     offset_ns, address, read_value));
    if ((read_value & mask) == (value & mask))
      $display("bench: ring reset %0.1f ns after byte 7 of a write: register written", offset_ns);
    else
      $display("bench: ring reset %0.1f ns after byte 7 of a write: register unchanged", offset_ns);
  endtask

  // Send one frame around a ring reset so that the node meets byte 0 at a given edge after release
  task automatic frame_at_release(input int edge_number, input logic [7:0] bytes [$], output logic [7:0] back [$],
                                  output int back_count);
    @(posedge ring_clk);
    #9.0;
    ring_rst_n = 1'b0;
    fork
      u_ring.frame_after_release(edge_number, bytes, back, back_count);
      begin
        #200.0;
        ring_rst_n = 1'b1;
      end
    join
  endtask

  // Ring reset alone in mid-picture
  task automatic test_ring_reset();
    logic [7:0] bytes [$];
    logic [7:0] back [$];
    int back_count;
    logic [31:0] data;
    logic [15:0] address;
    script_random = seed ^ 64'h7272;
    program_bank(0, 1, 1);
    slice_length = 10;
    add_random_picture(1, 0, 3);
    fork
      run_stream();
    join_none
    while (output_ctu < 20)
      @(posedge clk);

    // Reset the ring in the middle of a write frame
    u_ring.make_frame(bytes, NODE_ID, 8'h01, 16'h0250, 32'h0000_0AAA, 32'h0);
    fork
      u_ring.frame(bytes, back, back_count);
      begin
        wait (ring_in_valid);
        repeat (5)
          @(posedge ring_clk);
        #7.0;
        ring_rst_n = 1'b0;
        #250.0;
        ring_rst_n = 1'b1;
      end
    join
    repeat (4)
      @(posedge ring_clk);
    expect_register(16'h0250, 32'h0, "factor whose write frame was cut by a ring reset");
    $display("bench: cycle %0d ring reset in mid-frame done", cycle);

    // A frame met at the second edge after release is lost
    u_ring.make_frame(bytes, NODE_ID, 8'h01, 16'h0251, 32'h0000_0555, 32'h0);
    frame_at_release(2, bytes, back, back_count);
    if (back_count == 12)
      fail("a frame whose byte 0 came at the second ring_clk edge after release was forwarded in full");
    expect_register(16'h0251, 32'h0, "factor written by a frame at the second edge after release");

    // A frame met at the third edge after release is performed
    u_ring.make_frame(bytes, NODE_ID, 8'h01, 16'h0252, 32'h0000_1234, 32'h0);
    frame_at_release(3, bytes, back, back_count);
    if (back_count != 12)
      fail($sformatf("a frame whose byte 0 came at the third ring_clk edge after release forwarded %0d of 12 bytes", back_count));
    expect_register(16'h0252, 32'h0000_1234, "factor written by a frame at the third edge after release");
    u_ring.make_frame(bytes, NODE_ID, 8'h02, REG_ID, 32'h0, 32'h0);
    frame_at_release(3, bytes, back, back_count);
    data = {back[8], back[9], back[10], back[11]};
    if (data != BLOCK_ID)
      fail($sformatf("ID read at the third edge after release returned 0x%08x", data));
    $display("bench: cycle %0d first ring frame after release taken at the third edge", cycle);

    // Ring reset from byte 6 of a write to past the end of its crossing
    for (int step = 0; step < 26; step++) begin
      address = step % 2 == 0 ? 16'h0240 + 16'(step % 16) : (step % 4 == 1 ? 16'h0201 : 16'h0202);
      data = step % 2 == 0 ? 32'hFFFF_E000 | 32'(13'h1555 ^ 13'(step * 331)) : 32'hA5C3_0000 ^ 32'(step << 20);
      ring_reset_during_write(address, data, step == 0 ? -30.0 : 10.7 * real'(step - 1));
    end

    while (stream_busy)
      @(posedge clk);
    wait_drained(1);
    check_counters();
  endtask

  // Every register kind over the ring
  task automatic test_registers();
    logic [7:0] bytes [$];
    logic [7:0] second [$];
    logic [7:0] back [$];
    int back_count;
    logic [31:0] data;
    logic [31:0] previous;
    int low;
    int high;
    logic [15:0] addresses [$];
    logic [31:0] values [$];
    logic [15:0] base;
    script_random = seed ^ 64'h4545;

    // Reset values of every register and of unused addresses
    addresses = '{REG_ID, REG_STATUS, 16'h0010, 16'h0011, 16'h0012, 16'h0013, 16'h0014, 16'h0015,
                  16'h0002, 16'h000F, 16'h0016, 16'h00FF, 16'h0103, 16'h013F, 16'h0160, 16'h01FF, 16'h0300,
                  16'h8000, 16'hFFFF};
    values = '{BLOCK_ID, 32'h0000_1000, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0,
               32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
    for (int bank = 0; bank < 2; bank++) begin
      base = 16'h0100 * 16'(bank + 1);
      addresses.push_back(base);
      addresses.push_back(base + 16'h1);
      addresses.push_back(base + 16'h2);
      values.push_back(32'h0);
      values.push_back(32'h0);
      values.push_back(32'h0);
      for (int offset = 16'h40; offset < 16'h60; offset++) begin
        addresses.push_back(base + 16'(offset));
        values.push_back(32'h0);
      end
    end
    expect_registers(addresses, values, "reset value");

    // Write and read back every bank register
    addresses.delete();
    values.delete();
    for (int bank = 0; bank < 2; bank++) begin
      base = 16'h0100 * 16'(bank + 1);
      addresses.push_back(base);
      values.push_back(32'hFFFF_FF07 ^ 32'(bank));
      addresses.push_back(base + 16'h1);
      values.push_back(32'h1234_5600 + 32'(bank << 12));
      addresses.push_back(base + 16'h2);
      values.push_back(32'h89AB_CD00 - 32'(bank << 12));
      for (int offset = 16'h40; offset < 16'h60; offset++) begin
        addresses.push_back(base + 16'(offset));
        values.push_back(32'(mix64(script_random ^ 64'(addresses.size()))));
      end
    end
    foreach (addresses[i])
      reg_write(addresses[i], values[i]);
    foreach (addresses[i])
      values[i] = addresses[i][7:0] >= 8'h40 ? values[i] & 32'h1FFF : addresses[i][7:0] == 8'h00 ? values[i] & 32'h10F : values[i];
    expect_registers(addresses, values, "bank register read back");
    reg_write(16'h0101, 32'h1234_56FF);
    reg_read(16'h0101, data);
    if (data != 32'h1234_56FF && data != 32'h1234_5600)
      fail($sformatf("BANK_COLOC_BASE read 0x%08x after writing 0x123456FF", data));

    // Read-only and unused addresses ignore writes
    addresses = '{REG_ID, REG_STATUS, REG_ERROR_RECORDS, REG_PICTURES, 16'h0160, 16'h0103};
    foreach (addresses[i])
      reg_write(addresses[i], 32'hFFFF_FFFF);
    values = '{BLOCK_ID, 32'h0000_1300, 32'h0, 32'h0, 32'h0, 32'h0};
    expect_registers(addresses, values, "read-only or unused register after a write");

    // Frames for another node and with an unknown command pass unchanged
    reg_write(16'h0140, 32'h0000_0111);
    u_ring.make_frame(bytes, 8'h5A, 8'h01, 16'h0140, 32'h0000_0222, 32'h0);
    u_ring.frame(bytes, back, back_count);
    u_ring.make_frame(bytes, 8'h5A, 8'h02, 16'h0140, 32'h0, 32'hDEAD_BEEF);
    u_ring.frame(bytes, back, back_count);
    if (back_count != 12 || {back[8], back[9], back[10], back[11]} != 32'hDEAD_BEEF)
      fail("read frame for another node was not forwarded unchanged");
    u_ring.make_frame(bytes, NODE_ID, 8'h03, 16'h0140, 32'h0000_0333, 32'h0);
    u_ring.frame(bytes, back, back_count);

    // A frame cut short is not performed
    u_ring.make_frame(bytes, NODE_ID, 8'h01, 16'h0140, 32'h0000_0444, 32'h0);
    while (bytes.size() > 8)
      void'(bytes.pop_back());
    u_ring.frame(bytes, back, back_count);
    expect_register(16'h0140, 32'h0000_0111, "factor after frames that must not write it");

    // Back-to-back frames are all performed
    u_ring.make_frame(bytes, NODE_ID, 8'h01, 16'h0141, 32'h0000_0555, 32'h0);
    u_ring.make_frame(second, NODE_ID, 8'h01, 16'h0142, 32'h0000_0666, 32'h0);
    foreach (second[i])
      bytes.push_back(second[i]);
    u_ring.frame(bytes, back, back_count);
    u_ring.make_frame(bytes, NODE_ID, 8'h02, 16'h0141, 32'h0, 32'h0);
    u_ring.make_frame(second, NODE_ID, 8'h02, 16'h0142, 32'h0, 32'h0);
    foreach (second[i])
      bytes.push_back(second[i]);
    u_ring.frame(bytes, back, back_count);
    if ({back[8], back[9], back[10], back[11]} != 32'h0000_0555 || {back[20], back[21], back[22], back[23]} != 32'h0000_0666)
      fail($sformatf("back-to-back frames read 0x%02x%02x%02x%02x and 0x%02x%02x%02x%02x, expected 0x555 and 0x666",
                     back[8], back[9], back[10], back[11], back[20], back[21], back[22], back[23]));
    u_ring.make_frame(bytes, NODE_ID, 8'h01, 16'h0143, 32'h0000_0777, 32'h0);
    u_ring.make_frame(second, NODE_ID, 8'h02, 16'h0143, 32'h0, 32'h0);
    foreach (second[i])
      bytes.push_back(second[i]);
    u_ring.frame(bytes, back, back_count);
    if ({back[20], back[21], back[22], back[23]} != 32'h0000_0777)
      fail($sformatf("read right behind a write of 0x777 returned 0x%02x%02x%02x%02x", back[20], back[21], back[22], back[23]));
    bank_model_write(16'h0141, 32'h0000_0555);
    bank_model_write(16'h0142, 32'h0000_0666);
    bank_model_write(16'h0143, 32'h0000_0777);

    // Slow clk to 2.5 MHz at byte 11 of an acknowledged write, so that a frame right behind it
    // finds the crossing busy. The write must still be performed, and the second frame whole or
    // not at all.
    reg_read(16'h0145, previous);
    u_ring.make_frame(bytes, NODE_ID, 8'h01, 16'h0144, 32'h0000_0888, 32'h0);
    u_ring.make_frame(second, NODE_ID, 8'h01, 16'h0145, 32'h0000_0999, 32'h0);
    foreach (second[i])
      bytes.push_back(second[i]);
    fork
      u_ring.frame(bytes, back, back_count);
      begin
        wait (ring_in_valid);
        #479.5;
        period_ns = 400.0;
        #2000.0;
        period_ns = run_period_ns;
      end
    join
    repeat (4)
      @(posedge clk);
    reg_read(16'h0144, data);
    if (data != 32'h0000_0888)
      fail($sformatf("write acknowledged at byte 11 and followed by a frame while clk was slow left 0x%08x, expected 0x888", data));
    reg_read(16'h0145, data);
    if (data != previous && data != 32'h0000_0999)
      fail($sformatf("frame that met a busy crossing left 0x%08x, neither the old 0x%08x nor 0x999", data, previous));
    bank_model_write(16'h0144, 32'h0000_0888);
    bank_model_write(16'h0145, data);
    $display("bench: cycle %0d write followed by a frame while clk was slow: second frame %s", cycle,
             data == previous ? "not performed" : "performed");
    $display("bench: cycle %0d register access checks done", cycle);

    // Read a counter while it counts
    read_error_one_in = 40;
    write_error_one_in = 6;
    program_bank(0, 1, 1);
    program_bank(1, 2, 2);
    add_garbage(1, 0, 3000);
    fork
      run_stream();
    join_none
    repeat (200)
      @(posedge clk);
    previous = 0;
    for (int i = 0; i < 4; i++) begin
      low = accepted_records - stored_records;
      reg_read(REG_DISCARDED_RECORDS, data);
      high = accepted_records - stored_records;
      if (data < 32'(low) || data > 32'(high) || data <= previous)
        fail($sformatf("DISCARDED_RECORDS read %0d while counting, expected %0d to %0d and above %0d", data, low, high, previous));
      previous = data;
    end
    while (stream_busy)
      @(posedge clk);
    repeat (20)
      @(posedge clk);
    expect_register(REG_DISCARDED_RECORDS, 32'd3000, "DISCARDED_RECORDS after 3000 discarded records");

    // Count every kind on one picture
    slice_length = 10;
    add_random_picture(1, 0, 6);
    run_stream();
    wait_drained(1);
    check_counters();

    // STATUS while the writer discards
    add_span(2, 0, 0, 0, 9, 1);
    add_error(2, 0);
    add_idle(100);
    run_stream();
    check_counters();
  endtask

  function automatic bit readable(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  // Replay the reference model's vectors
  task automatic test_model();
    string files [$];
    logic [159:0] entry;
    files = '{"tests/cases/model_config.hex", "tests/cases/model_coloc.hex", "tests/cases/model_in.hex",
              "tests/cases/model_out.hex", "tests/cases/model_motion.hex"};
    foreach (files[i])
      if (!readable(files[i]))
        fail($sformatf("reference vector file %s is missing", files[i]));
    $readmemh("tests/cases/model_config.hex", model_config);
    $readmemh("tests/cases/model_coloc.hex", coloc_file);
    $readmemh("tests/cases/model_in.hex", model_in);
    $readmemh("tests/cases/model_out.hex", model_out);
    $readmemh("tests/cases/model_motion.hex", model_motion);
    if (coloc_file[0] != 128'(MODEL_COLOC_ENTRIES) || model_in[0] == 0 || model_out[0] == 0 || model_motion[0] == 0)
      fail("reference vector files hold no entries or a wrong co-located image size");
    coloc_from_file = 1;
    model_mode = 1;
    $display("bench: vectors hold %0d writes, %0d records in, %0d records out, %0d motion beats",
             model_config[0], model_in[0], model_out[0], model_motion[0]);

    for (int i = 1; i <= int'(model_config[0]); i++)
      reg_write(model_config[i][47:32], model_config[i][31:0]);
    for (int i = 0; i < int'(model_in[0]); i++) begin
      entry = model_in[i + 1];
      add_record(int'(entry[143:140]), int'(entry[136:128]), entry[144], entry[145], entry[146], 32'(i));
    end
    run_stream();
    while (model_out_index < int'(model_out[0]) || model_motion_index < int'(model_motion[0]))
      @(posedge clk);
    repeat (2000)
      @(posedge clk);
    while (response_count * CTUS + response_ctu < address_count * CTUS + address_ctu)
      @(posedge clk);
    check_counters();
  endtask

  // Random mixes of losses and back-pressure
  task automatic test_random();
    int first;
    int second;
    script_random = seed ^ 64'h9A9A;
    if (seed_value % 2 == 0) begin
      ri_gap_percent = random_below(30);
      ro_ready_percent = 60 + random_below(40);
      arready_percent = 40 + random_below(60);
      rvalid_percent = 60 + random_below(40);
      awready_percent = 40 + random_below(60);
      wready_percent = 40 + random_below(60);
      bvalid_percent = 40 + random_below(60);
      read_latency = 1 + random_below(60);
      read_error_one_in = 30 + random_below(100);
      write_error_one_in = 4 + random_below(10);
      latency_check = 0;
    end
    first = random_below(16);
    second = (first + 1 + random_below(2)) % 16;
    program_bank(0, first, 1);
    program_bank(1, second, 2);
    slice_length = 5 + random_below(30);
    $display("bench: pictures %0d and %0d, slices of %0d CTUs, ro_ready %0d%%, ri gaps %0d%%", first, second, slice_length,
             ro_ready_percent, ri_gap_percent);
    add_random_picture(first, 0, 8);
    add_random_picture(second, random_below(40), 8);
    run_stream();
    wait_drained(2);
    check_counters();
  endtask

  // Carry WRITE_ERRORS past bit 21 with an error response to every motion burst
  // Each picture sends only CTU 509, so the writer skips the other 509 CTUs and the reader
  // conceals them at one record a clock, which is the fastest rate at which bursts can leave.
  task automatic test_write_errors();
    int pictures [$];
    int configs [$];
    int count;
    count = (WRITE_ERROR_TARGET + CTUS - 1) / CTUS;
    cycle_limit = longint'(count) * (CTUS * AREAS + 4000);
    write_error_one_in = 1;
    for (int i = 0; i < count; i++) begin
      pictures.push_back(i % 16);
      configs.push_back(1 + i % 16);
    end
    program_bank(0, pictures[0], configs[0]);
    program_bank(1, pictures[1], configs[1]);
    fork
      bank_schedule(pictures, configs);
    join_none
    slice_length = 0;
    foreach (pictures[i])
      add_ctus(pictures[i], 509, 509, 1);
    run_stream();

    wait_drained(count);
    check_counters();
    if (write_errors < WRITE_ERROR_TARGET)
      fail($sformatf("%0d write error responses, fewer than the 2^21 that the run needs", write_errors));
    $display("bench: WRITE_ERRORS read %0d after %0d pictures, bit 21 set", write_errors, count);
  endtask

  initial begin
    read_settings();
    power_on();
    $display("bench: test %s seed %0d clock %0.3f ns", test_name, seed_value, period_ns);
    case (test_name)
      "workload": test_workload();
      "errors": test_errors();
      "pictures": test_pictures();
      "skip": test_skip();
      "stress": test_stress();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "registers": test_registers();
      "model": test_model();
      "random": test_random();
      "write_errors": test_write_errors();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    pass();
  end

endmodule
