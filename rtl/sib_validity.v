// Validity bitmap
module sib_validity (
  input clk,
  input read,
  input [1:0] read_bank,
  input [7:0] read_address,
  output [15:0] read_data,
  input write,
  input [1:0] write_bank,
  input [7:0] write_address,
  input [15:0] write_data,
  output write_grant
);

  // Serve the reader first
  wire write_now = write && !read;
  wire [1:0] bank_now = read ? read_bank : write_bank;
  wire [7:0] address = read ? read_address : write_address;
  reg [1:0] bank_read;
  wire [15:0] bank_data [0:3];

  assign write_grant = !read;

  // Remember which bank a read went to
  always @(posedge clk)
    if (read)
      bank_read <= read_bank;

  // Bank is {picture parity, ctu[8]}
  sib_sram_256x16 u_bank_0 (
    .clk(clk),
    .select((read || write_now) && bank_now == 2'd0),
    .write(write_now),
    .address(address),
    .write_data(write_data),
    .read_data(bank_data[0])
  );

  sib_sram_256x16 u_bank_1 (
    .clk(clk),
    .select((read || write_now) && bank_now == 2'd1),
    .write(write_now),
    .address(address),
    .write_data(write_data),
    .read_data(bank_data[1])
  );

  sib_sram_256x16 u_bank_2 (
    .clk(clk),
    .select((read || write_now) && bank_now == 2'd2),
    .write(write_now),
    .address(address),
    .write_data(write_data),
    .read_data(bank_data[2])
  );

  sib_sram_256x16 u_bank_3 (
    .clk(clk),
    .select((read || write_now) && bank_now == 2'd3),
    .write(write_now),
    .address(address),
    .write_data(write_data),
    .read_data(bank_data[3])
  );

  assign read_data = bank_data[bank_read];

endmodule
