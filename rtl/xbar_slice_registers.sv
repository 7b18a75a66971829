// Top ring node registers

module xbar_slice_registers
  import xbar_pkg::*;
(
  input  logic                         access_request,
  input  logic                         access_write,
  input  logic [RING_ADDRESS_BITS-1:0] access_address,
  output logic                         access_done,
  output logic [RING_DATA_BITS-1:0]    access_read_data
);

  localparam logic [RING_ADDRESS_BITS-1:0] IDENT_ADDRESS = 8'h00;

  // identification register, read only
  assign access_done = access_request & ~access_write & (access_address == IDENT_ADDRESS);
  assign access_read_data = IDENT;

endmodule
