// Record buffer
module sib_record_buffer (
  input clk,
  input read,
  input [8:0] read_address,
  output [255:0] read_data,
  input write,
  input [8:0] write_address,
  input [255:0] write_data,
  output write_grant
);

  // Serve the reader first
  wire write_now = write && !read;
  wire [8:0] address = read ? read_address : write_address;

  assign write_grant = !read;

  // Bank i holds bits 64i+63 to 64i of the word
  sib_sram_512x64 u_bank_0 (
    .clk(clk),
    .select(read || write_now),
    .write(write_now),
    .address(address),
    .write_data(write_data[63:0]),
    .read_data(read_data[63:0])
  );

  sib_sram_512x64 u_bank_1 (
    .clk(clk),
    .select(read || write_now),
    .write(write_now),
    .address(address),
    .write_data(write_data[127:64]),
    .read_data(read_data[127:64])
  );

  sib_sram_512x64 u_bank_2 (
    .clk(clk),
    .select(read || write_now),
    .write(write_now),
    .address(address),
    .write_data(write_data[191:128]),
    .read_data(read_data[191:128])
  );

  sib_sram_512x64 u_bank_3 (
    .clk(clk),
    .select(read || write_now),
    .write(write_now),
    .address(address),
    .write_data(write_data[255:192]),
    .read_data(read_data[255:192])
  );

endmodule
