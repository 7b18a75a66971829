// Arbiter ring node

module xbar_arbiter_registers
  import xbar_pkg::*;
(
  input  logic                         ring_clk,
  input  logic                         ring_rst_n,
  input  logic                         core_clk,
  input  logic                         core_rst_n,
  input  logic                         scan_en,

  // ring in
  input  logic                         ring_in_valid,
  input  logic                         ring_in_write,
  input  logic [RING_HOP_BITS-1:0]     ring_in_hop,
  input  logic [RING_ADDRESS_BITS-1:0] ring_in_address,
  input  logic [RING_DATA_BITS-1:0]    ring_in_data,
  input  logic                         ring_in_ack,

  // ring out
  output logic                         ring_out_valid,
  output logic                         ring_out_write,
  output logic [RING_HOP_BITS-1:0]     ring_out_hop,
  output logic [RING_ADDRESS_BITS-1:0] ring_out_address,
  output logic [RING_DATA_BITS-1:0]    ring_out_data,
  output logic                         ring_out_ack,

  // core copies
  output logic                         matching_enable,
  output logic [OFFSET_BITS-1:0]       pending_offset
);

  localparam logic [RING_ADDRESS_BITS-1:0] CONTROL_ADDRESS = 8'h00;
  localparam logic [RING_ADDRESS_BITS-1:0] OFFSET_ADDRESS = 8'h01;
  localparam int HELD_BITS = OFFSET_BITS + 1;
  localparam logic [HELD_BITS-1:0] HELD_RESET = {OFFSET_BITS'(OFFSET_RESET), 1'b0};

  logic                         access_request;
  logic                         access_write;
  logic [RING_ADDRESS_BITS-1:0] access_address;
  // Data bits above the widest field are ignored on a write.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [RING_DATA_BITS-1:0]    access_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                         access_done;
  logic [RING_DATA_BITS-1:0]    access_read_data;

  logic                         control_hit;
  logic                         offset_hit;
  logic                         offset_legal;
  logic                         write_strobe;
  logic [HELD_BITS-1:0]         write_value;
  logic [HELD_BITS-1:0]         held_value;
  logic                         core_load;
  logic [HELD_BITS-1:0]         core_value;

  // pass the ring
  xbar_ring_stage u_ring_stage (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .scan_en          (scan_en),
    .in_valid         (ring_in_valid),
    .in_write         (ring_in_write),
    .in_hop           (ring_in_hop),
    .in_address       (ring_in_address),
    .in_data          (ring_in_data),
    .in_ack           (ring_in_ack),
    .out_valid        (ring_out_valid),
    .out_write        (ring_out_write),
    .out_hop          (ring_out_hop),
    .out_address      (ring_out_address),
    .out_data         (ring_out_data),
    .out_ack          (ring_out_ack),
    .access_request   (access_request),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_data      (access_data),
    .access_done      (access_done),
    .access_read_data (access_read_data)
  );

  // decode the access
  assign control_hit = access_address == CONTROL_ADDRESS;
  assign offset_hit = access_address == OFFSET_ADDRESS;
  assign offset_legal = access_data[OFFSET_BITS-1:0] >= OFFSET_BITS'(OFFSET_MIN)
                      && access_data[OFFSET_BITS-1:0] <= OFFSET_BITS'(OFFSET_MAX);
  assign access_done = control_hit | (offset_hit & (!access_write | offset_legal));
  assign write_strobe = access_request & access_write & access_done;

  // merge the written field into the held pair
  assign write_value = control_hit ? {held_value[HELD_BITS-1:1], access_data[0]}
                                   : {access_data[OFFSET_BITS-1:0], held_value[0]};

  // return the addressed field
  assign access_read_data = control_hit ? RING_DATA_BITS'(held_value[0])
                                        : RING_DATA_BITS'(held_value[HELD_BITS-1:1]);

  // hand the pair to the core
  xbar_held_transfer #(
    .WIDTH       (HELD_BITS),
    .RESET_VALUE (HELD_RESET)
  ) u_transfer (
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .write_strobe (write_strobe),
    .write_value  (write_value),
    .held_value   (held_value),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .core_load    (core_load),
    .core_value   (core_value)
  );

  // keep the core copies
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      matching_enable <= 1'b0;
      pending_offset <= OFFSET_BITS'(OFFSET_RESET);
    end else if (core_load) begin
      matching_enable <= core_value[0];
      pending_offset <= core_value[HELD_BITS-1:1];
    end
  end

endmodule
