// Alness-SIB bench package
`timescale 1ns/1ps
package alness_sib_tb_pkg;

  localparam int CTUS = 510;
  localparam int COLUMNS = 30;
  localparam int AREAS = 64;
  localparam int REGIONS = 16;
  localparam logic [7:0] NODE_ID = 8'h5B;
  localparam logic [31:0] BLOCK_ID = 32'h51B0_0001;
  localparam logic [31:0] MODEL_COLOC_BASE = 32'h1000_0000;
  localparam int MODEL_COLOC_ENTRIES = 8160;

  // Register addresses
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0001;
  localparam logic [15:0] REG_ERROR_RECORDS = 16'h0010;
  localparam logic [15:0] REG_DISCARDED_RECORDS = 16'h0011;
  localparam logic [15:0] REG_CONCEALED_REGIONS = 16'h0012;
  localparam logic [15:0] REG_READ_ERRORS = 16'h0013;
  localparam logic [15:0] REG_WRITE_ERRORS = 16'h0014;
  localparam logic [15:0] REG_PICTURES = 16'h0015;

  bit failed;

  // Co-located image from the reference vectors
  logic [127:0] coloc_file [0:MODEL_COLOC_ENTRIES];
  bit coloc_from_file;

  // Report a mismatch and stop the run
  function automatic void fail(input string message);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL at %0t ps: %s", $time, message);
    end
    $finish;
  endfunction

  function automatic logic [63:0] mix64(input logic [63:0] value);
    /*verilator no_inline_task*/
    logic [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  // Draw true below a percentage from an advanced random state
  function automatic bit below_percent(input logic [63:0] state, input int percent);
    /*verilator no_inline_task*/
    logic [31:0] draw;
    draw = state[31:0] % 32'd100;
    return draw < 32'(percent);
  endfunction

  function automatic logic [31:0] record_key(input int tag, input int picture, input int ctu, input int area);
    /*verilator no_inline_task*/
    return {9'd0, tag[3:0], picture[3:0], ctu[8:0], area[5:0]};
  endfunction

  function automatic logic [127:0] record_data(input logic [63:0] seed, input logic [31:0] key);
    /*verilator no_inline_task*/
    logic [63:0] high;
    logic [63:0] low;
    high = mix64(seed ^ {32'h5EC0_4D00, key});
    low = mix64(high ^ {key, 32'h0A11_E55B});
    return {high, low};
  endfunction

  // Generate a co-located entry with every kind of motion
  function automatic logic [127:0] coloc_entry(input logic [63:0] seed, input logic [31:0] address);
    logic [63:0] first;
    logic [63:0] second;
    logic [63:0] third;
    logic [127:0] entry;
    int index;
    if (coloc_from_file) begin
      index = int'((address - MODEL_COLOC_BASE) >> 4);
      if (address < MODEL_COLOC_BASE || index >= MODEL_COLOC_ENTRIES)
        fail($sformatf("co-located read at 0x%08x outside the model image", address));
      return coloc_file[index + 1];
    end
    first = mix64(seed ^ {32'hC010_CA7E, address});
    second = mix64(first);
    third = mix64(second);
    entry = {third, second};
    entry[75] = first[3:0] != 4'd0;
    entry[74] = first[7:4] < 4'd3;
    case (first[11:10])
      2'd0: entry[73:72] = 2'b01;
      2'd1: entry[73:72] = 2'b10;
      2'd2: entry[73:72] = 2'b11;
      default: entry[73:72] = first[12] ? 2'b00 : 2'b11;
    endcase
    if (first[15:13] == 3'd0) begin
      entry[15:0] = 16'h7FFF;
      entry[31:16] = 16'h8000;
      entry[47:32] = 16'h8000;
      entry[63:48] = 16'h7FFF;
    end
    return entry;
  endfunction

  // Pick the beats that return an error response
  function automatic bit read_error(input logic [63:0] seed, input logic [31:0] address, input int one_in);
    /*verilator no_inline_task*/
    logic [63:0] value;
    if (one_in <= 0)
      return 0;
    value = mix64(seed ^ {32'hBADB_EA70, address});
    return (value[31:0] % one_in) == 0;
  endfunction

  function automatic logic [12:0] factor_value(input logic [63:0] seed, input int config_index, input int list, input int reference);
    /*verilator no_inline_task*/
    logic [63:0] value;
    value = mix64(seed ^ {16'hFAC7, 16'(config_index), 16'(list), 16'(reference)});
    case (value[2:0])
      3'd0: return 13'd256;
      3'd1: return 13'h1000;
      3'd2: return 13'h0FFF;
      3'd3: return value[15:3] & 13'h03FF;
      default: return value[15:3];
    endcase
  endfunction

  // Scale one component with temporal motion rounding
  function automatic logic [15:0] scale_component(input logic [12:0] factor, input logic [15:0] component);
    /*verilator no_inline_task*/
    longint product;
    longint magnitude;
    longint result;
    product = longint'($signed(factor)) * longint'($signed(component));
    magnitude = product < 0 ? -product : product;
    result = (magnitude + 127) >>> 8;
    if (product < 0)
      result = -result;
    if (result > 32767)
      result = 32767;
    if (result < -32768)
      result = -32768;
    return result[15:0];
  endfunction

  // Build the skip record of a region from its co-located entry
  function automatic logic [127:0] concealed_record(input logic [127:0] entry, input bit beat_error, input logic [415:0] factors);
    /*verilator no_inline_task*/
    logic [127:0] record;
    logic [3:0] reference;
    logic [12:0] factor;
    bit usable;
    record = '0;
    record[75] = 1'b1;
    usable = entry[75] && !entry[74] && (entry[72] || entry[73]) && !beat_error;
    if (!usable) begin
      record[72] = 1'b1;
      return record;
    end
    if (entry[72]) begin
      reference = entry[67:64];
      factor = factors[13 * reference +: 13];
      record[15:0] = scale_component(factor, entry[15:0]);
      record[31:16] = scale_component(factor, entry[31:16]);
      record[67:64] = reference;
      record[72] = 1'b1;
    end
    if (entry[73]) begin
      reference = entry[71:68];
      factor = factors[13 * (16 + reference) +: 13];
      record[47:32] = scale_component(factor, entry[47:32]);
      record[63:48] = scale_component(factor, entry[63:48]);
      record[71:68] = reference;
      record[73] = 1'b1;
    end
    return record;
  endfunction

  function automatic logic [127:0] motion_entry(input logic [127:0] record, input bit concealed);
    /*verilator no_inline_task*/
    return {51'd0, concealed, 1'b1, record[74:0]};
  endfunction

endpackage
