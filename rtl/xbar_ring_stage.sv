// Ring register stage

module xbar_ring_stage
  import xbar_pkg::*;
(
  input  logic                         ring_clk,
  input  logic                         ring_rst_n,
  input  logic                         scan_en,

  // message in
  input  logic                         in_valid,
  input  logic                         in_write,
  input  logic [RING_HOP_BITS-1:0]     in_hop,
  input  logic [RING_ADDRESS_BITS-1:0] in_address,
  input  logic [RING_DATA_BITS-1:0]    in_data,
  input  logic                         in_ack,

  // message out
  output logic                         out_valid,
  output logic                         out_write,
  output logic [RING_HOP_BITS-1:0]     out_hop,
  output logic [RING_ADDRESS_BITS-1:0] out_address,
  output logic [RING_DATA_BITS-1:0]    out_data,
  output logic                         out_ack,

  // access to the node's registers
  output logic                         access_request,
  output logic                         access_write,
  output logic [RING_ADDRESS_BITS-1:0] access_address,
  output logic [RING_DATA_BITS-1:0]    access_data,
  input  logic                         access_done,
  input  logic [RING_DATA_BITS-1:0]    access_read_data
);

  logic                         here;
  logic                         fields_clock;
  logic [RING_HOP_BITS-1:0]     next_hop;
  logic [RING_DATA_BITS-1:0]    next_data;
  logic                         next_ack;

  // decode the access
  assign here = in_hop == '0;
  assign access_request = in_valid & here;
  assign access_write = in_write;
  assign access_address = in_address;
  assign access_data = in_data;

  // count the hop down
  always_comb begin
    if (here || in_hop == RING_HOP_DONE) begin
      next_hop = RING_HOP_DONE;
    end else begin
      next_hop = in_hop - 1'b1;
    end
  end

  assign next_ack = here ? access_done : in_ack;
  assign next_data = (here && !in_write && access_done) ? access_read_data : in_data;

  // valid runs free
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // gate the message fields
  xbar_clock_gate u_fields_gate (
    .clock       (ring_clk),
    .enable      (in_valid | ~ring_rst_n),
    .test_enable (scan_en),
    .gated_clock (fields_clock)
  );

  always_ff @(posedge fields_clock) begin
    out_write <= in_write;
    out_hop <= next_hop;
    out_address <= in_address;
    out_data <= next_data;
    out_ack <= next_ack;
  end

endmodule
