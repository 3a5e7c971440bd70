// Register ring master
`timescale 1ns/1ps
module sib_tb_ring_master
  import alness_sib_tb_pkg::*;
(
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic       ring_in_valid,
  output logic [7:0] ring_in_data,
  input  logic       ring_out_valid,
  input  logic [7:0] ring_out_data
);

  int stream_index;
  int byte_tag;
  int edges_up;
  bit busy;
  bit sent_valid;
  logic [7:0] sent_data;
  int sent_index;
  int sent_position;
  bit sent_read_here;
  logic [7:0] frame_id;
  logic [7:0] frame_command;
  int position;
  logic [7:0] returned [0:255];
  bit returned_valid [0:255];

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    stream_index = 0;
    byte_tag = 0;
    edges_up = 0;
    busy = 0;
    position = 0;
    sent_valid = 0;
  end

  // Check forwarding and collect returned bytes
  always @(posedge ring_clk) begin
    int sampled_edge;
    sampled_edge = edges_up;
    if (!ring_rst_n)
      edges_up = 0;
    else if (edges_up < 1000)
      edges_up = edges_up + 1;
    if (ring_rst_n && sampled_edge >= 3) begin
      if (ring_out_valid != sent_valid)
        fail($sformatf("ring_out_valid %0d, expected the forwarded %0d", ring_out_valid, sent_valid));
      if (sent_valid) begin
        returned[sent_index % 256] = ring_out_data;
        returned_valid[sent_index % 256] = 1;
        if (!(sent_read_here && sent_position >= 8) && ring_out_data != sent_data)
          fail($sformatf("ring_out_data 0x%02x, expected the forwarded 0x%02x (frame byte %0d)",
                         ring_out_data, sent_data, sent_position));
      end
    end
    if (ring_rst_n && sampled_edge == 2 && ring_out_valid)
      fail("a byte taken at the second ring_clk edge after ring_rst_n rose was forwarded");

    // Track the byte that the node takes at this edge
    if (ring_in_valid) begin
      if (position == 0)
        frame_id = ring_in_data;
      if (position == 1)
        frame_command = ring_in_data;
      sent_position = position;
      sent_read_here = frame_id == NODE_ID && frame_command == 8'h02 && position >= 2;
      sent_index = byte_tag;
      position = position == 11 ? 0 : position + 1;
    end else begin
      position = 0;
    end
    sent_valid = ring_in_valid;
    sent_data = ring_in_data;
  end

  // Send bytes as one stream and collect what came back
  task automatic frame(input logic [7:0] bytes [$], output logic [7:0] back [$], output int back_count);
    while (busy)
      @(posedge ring_clk);
    busy = 1;
    @(posedge ring_clk);
    send(bytes, back, back_count);
    busy = 0;
  endtask

  // Start a frame so that the node takes byte 0 at a given edge after ring_rst_n rises
  task automatic frame_after_release(input int edge_number, input logic [7:0] bytes [$], output logic [7:0] back [$],
                                     output int back_count);
    busy = 1;
    wait (ring_rst_n);
    repeat (edge_number - 1)
      @(posedge ring_clk);
    send(bytes, back, back_count);
    busy = 0;
  endtask

  // Drive each byte 1 ns after the edge, so that the node takes it at the next edge whatever the
  // order of processes within one edge
  task automatic send(input logic [7:0] bytes [$], output logic [7:0] back [$], output int back_count);
    int first;
    first = stream_index;
    #1.0;
    for (int i = 0; i < bytes.size(); i++) begin
      returned_valid[(first + i) % 256] = 0;
      ring_in_valid = 1'b1;
      ring_in_data = bytes[i];
      byte_tag = first + i;
      stream_index = stream_index + 1;
      @(posedge ring_clk);
      #1.0;
    end
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    repeat (3)
      @(posedge ring_clk);
    back.delete();
    back_count = 0;
    for (int i = 0; i < bytes.size(); i++) begin
      if (returned_valid[(first + i) % 256]) begin
        back.push_back(returned[(first + i) % 256]);
        back_count = back_count + 1;
      end else begin
        back.push_back(8'h00);
      end
    end
  endtask

  function automatic void make_frame(output logic [7:0] bytes [$], input logic [7:0] id, input logic [7:0] command,
                                     input logic [15:0] address, input logic [31:0] write_data, input logic [31:0] read_data);
    bytes.delete();
    bytes.push_back(id);
    bytes.push_back(command);
    bytes.push_back(address[15:8]);
    bytes.push_back(address[7:0]);
    bytes.push_back(write_data[31:24]);
    bytes.push_back(write_data[23:16]);
    bytes.push_back(write_data[15:8]);
    bytes.push_back(write_data[7:0]);
    bytes.push_back(read_data[31:24]);
    bytes.push_back(read_data[23:16]);
    bytes.push_back(read_data[15:8]);
    bytes.push_back(read_data[7:0]);
  endfunction

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    logic [7:0] bytes [$];
    logic [7:0] back [$];
    int back_count;
    make_frame(bytes, NODE_ID, 8'h01, address, data, 32'h0);
    frame(bytes, back, back_count);
    if (back_count != 12)
      fail($sformatf("ring write to 0x%04x forwarded %0d of 12 bytes", address, back_count));
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data);
    logic [7:0] bytes [$];
    logic [7:0] back [$];
    int back_count;
    make_frame(bytes, NODE_ID, 8'h02, address, 32'h0, 32'h0);
    frame(bytes, back, back_count);
    if (back_count != 12)
      fail($sformatf("ring read of 0x%04x forwarded %0d of 12 bytes", address, back_count));
    data = {back[8], back[9], back[10], back[11]};
  endtask

endmodule
