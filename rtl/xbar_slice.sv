// Crossbar slice top

module xbar_slice
  import xbar_pkg::*;
(
  // clocks and resets
  input  logic                         core_clk,
  input  logic                         ring_clk,
  input  logic                         core_rst_n,
  input  logic                         ring_rst_n,

  // ingress
  input  logic [PORTS-1:0]             ingress_valid,
  input  logic [PORTS-1:0]             ingress_sop,
  input  logic [PORTS*BEAT_BITS-1:0]   ingress_data,

  // egress
  output logic [PORTS-1:0]             egress_valid,
  output logic [PORTS-1:0]             egress_sop,
  output logic [PORTS*BEAT_BITS-1:0]   egress_data,

  // requests
  input  logic [PORTS-1:0]             request_valid,
  input  logic [PORTS-1:0]             request_set,
  input  logic [PORTS*PORT_BITS-1:0]   request_output,

  // grants
  output logic [PORTS-1:0]             grant_valid,
  output logic [PORTS*PORT_BITS-1:0]   grant_output,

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

  // scan
  input  logic                         scan_en,
  input  logic [SLICE_CHAINS-1:0]      scan_in,
  output logic [SLICE_CHAINS-1:0]      scan_out
);

  // scan chain bases by instance
  localparam int CHAINS_IN0_OUT0 = 0 * QUADRANT_CHAINS;
  localparam int CHAINS_IN1_OUT0 = 1 * QUADRANT_CHAINS;
  localparam int CHAINS_IN1_OUT1 = 2 * QUADRANT_CHAINS;
  localparam int CHAINS_IN0_OUT1 = 3 * QUADRANT_CHAINS;
  localparam int CHAINS_ARBITER = 4 * QUADRANT_CHAINS;
  localparam int CHAINS_OWN = CHAINS_ARBITER + ARBITER_CHAINS;

  localparam int HALF_DATA_BITS = QUADRANT_PORTS * BEAT_BITS;
  localparam int HALF_INPUT_BITS = QUADRANT_PORTS * PORT_BITS;
  localparam int HALF_LANE_BITS = QUADRANT_PORTS * LANE_BITS;

  // core reset pipeline
  logic                         core_reset_pipe;
  logic                         schedule_reset_n;

  // ingress lines
  logic [1:0]                   line_valid [PORTS];
  logic [PORTS-1:0]             line_valid_out0;
  logic [PORTS-1:0]             line_valid_out1;
  logic [PORTS-1:0]             line_sop;
  logic [PORTS*BEAT_BITS-1:0]   line_data;

  // quadrant outputs, indexed by slice output
  logic [PORTS-1:0]             lower_out_valid;
  logic [PORTS-1:0]             lower_out_sop;
  logic [PORTS*BEAT_BITS-1:0]   lower_out_data;
  logic [PORTS-1:0]             upper_out_valid;
  logic [PORTS-1:0]             upper_out_sop;
  logic [PORTS*BEAT_BITS-1:0]   upper_out_data;

  // arbiter schedule
  logic                         schedule_load;
  logic                         schedule_realign;
  logic [PORTS-1:0]             schedule_valid;
  logic [PORTS*PORT_BITS-1:0]   schedule_input;

  // quadrant schedules, indexed by slice output
  logic [1:0]                   lower_schedule_load;
  logic [1:0]                   lower_schedule_realign;
  logic [PORTS-1:0]             lower_schedule_valid;
  logic [PORTS*LANE_BITS-1:0]   lower_schedule_input;
  logic [1:0]                   upper_schedule_load;
  logic [1:0]                   upper_schedule_realign;
  logic [PORTS-1:0]             upper_schedule_valid;
  logic [PORTS*LANE_BITS-1:0]   upper_schedule_input;

  // merge selects
  logic [1:0]                   merge_load;
  logic [PORTS-1:0]             merge_lower;
  logic [PORTS-1:0]             merge_upper;

  // ring links, indexed by the hop of the node that drives them
  logic [4:0]                   ring_valid;
  logic [4:0]                   ring_write;
  logic [RING_HOP_BITS-1:0]     ring_hop [5];
  logic [RING_ADDRESS_BITS-1:0] ring_address [5];
  logic [RING_DATA_BITS-1:0]    ring_data [5];
  logic [4:0]                   ring_ack;

  // top ring node
  logic                         access_request;
  logic                         access_write;
  logic [RING_ADDRESS_BITS-1:0] access_address;
  logic [RING_DATA_BITS-1:0]    unused_access_data;
  logic                         access_done;
  logic [RING_DATA_BITS-1:0]    access_read_data;
  logic [SLICE_OWN_CHAINS-1:0]  unused_scan_in;

  // scan head registers of the quadrants' chains
  logic [4*QUADRANT_CHAINS-1:0] scan_head;

  // register the core reset at the south pins
  always_ff @(posedge core_clk) begin
    core_reset_pipe <= core_rst_n;
  end

  // The schedule pipelines, each ingress lane and each egress merge register the
  // core reset once more, so that every copy drives only the flops beside it. The
  // copies load the same value and carry keep to stop synthesis merging them.
  (* keep *) always_ff @(posedge core_clk) begin
    schedule_reset_n <= core_reset_pipe;
  end

  // The line registers of inputs 0 to 15 are placed at mid-column, because those lanes
  // reach both row 1 and row 4. Inputs 16 to 31 place theirs in front of rows 2 and 3.
  for (genvar i = 0; i < PORTS; i++) begin : g_input
    logic lane_reset_n;

    (* keep *) always_ff @(posedge core_clk) begin
      lane_reset_n <= core_reset_pipe;
    end

    xbar_ingress_lane u_ingress_lane (
      .core_clk      (core_clk),
      .reset_n       (lane_reset_n),
      .scan_en       (scan_en),
      .ingress_valid (ingress_valid[i]),
      .ingress_sop   (ingress_sop[i]),
      .ingress_data  (ingress_data[BEAT_BITS*i +: BEAT_BITS]),
      .line_valid    (line_valid[i]),
      .line_sop      (line_sop[i]),
      .line_data     (line_data[BEAT_BITS*i +: BEAT_BITS])
    );

    assign line_valid_out0[i] = line_valid[i][0];
    assign line_valid_out1[i] = line_valid[i][1];
  end

  // schedule pipelines, one per output half
  for (genvar h = 0; h < 2; h++) begin : g_output_half
    xbar_schedule_pipe u_schedule_pipe (
      .core_clk         (core_clk),
      .reset_n          (schedule_reset_n),
      .schedule_load    (schedule_load),
      .schedule_realign (schedule_realign),
      .schedule_valid   (schedule_valid[QUADRANT_PORTS*h +: QUADRANT_PORTS]),
      .schedule_input   (schedule_input[HALF_INPUT_BITS*h +: HALF_INPUT_BITS]),
      .lower_load       (lower_schedule_load[h]),
      .lower_realign    (lower_schedule_realign[h]),
      .lower_valid      (lower_schedule_valid[QUADRANT_PORTS*h +: QUADRANT_PORTS]),
      .lower_input      (lower_schedule_input[HALF_LANE_BITS*h +: HALF_LANE_BITS]),
      .upper_load       (upper_schedule_load[h]),
      .upper_realign    (upper_schedule_realign[h]),
      .upper_valid      (upper_schedule_valid[QUADRANT_PORTS*h +: QUADRANT_PORTS]),
      .upper_input      (upper_schedule_input[HALF_LANE_BITS*h +: HALF_LANE_BITS]),
      .merge_load       (merge_load[h]),
      .merge_lower      (merge_lower[QUADRANT_PORTS*h +: QUADRANT_PORTS]),
      .merge_upper      (merge_upper[QUADRANT_PORTS*h +: QUADRANT_PORTS])
    );
  end

  // egress merges
  for (genvar o = 0; o < PORTS; o++) begin : g_output
    logic merge_reset_n;

    (* keep *) always_ff @(posedge core_clk) begin
      merge_reset_n <= core_reset_pipe;
    end

    xbar_egress_merge u_egress_merge (
      .core_clk     (core_clk),
      .reset_n      (merge_reset_n),
      .scan_en      (scan_en),
      .select_load  (merge_load[o / QUADRANT_PORTS]),
      .select_lower (merge_lower[o]),
      .select_upper (merge_upper[o]),
      .lower_valid  (lower_out_valid[o]),
      .lower_sop    (lower_out_sop[o]),
      .lower_data   (lower_out_data[BEAT_BITS*o +: BEAT_BITS]),
      .upper_valid  (upper_out_valid[o]),
      .upper_sop    (upper_out_sop[o]),
      .upper_data   (upper_out_data[BEAT_BITS*o +: BEAT_BITS]),
      .egress_valid (egress_valid[o]),
      .egress_sop   (egress_sop[o]),
      .egress_data  (egress_data[BEAT_BITS*o +: BEAT_BITS])
    );
  end

  // arbiter, ring hop 0
  xbar_arbiter u_arbiter (
    .core_clk         (core_clk),
    .ring_clk         (ring_clk),
    .core_rst_n       (core_reset_pipe),
    .ring_rst_n       (ring_rst_n),
    .request_valid    (request_valid),
    .request_set      (request_set),
    .request_output   (request_output),
    .grant_valid      (grant_valid),
    .grant_output     (grant_output),
    .schedule_load    (schedule_load),
    .schedule_realign (schedule_realign),
    .schedule_valid   (schedule_valid),
    .schedule_input   (schedule_input),
    .ring_in_valid    (ring_in_valid),
    .ring_in_write    (ring_in_write),
    .ring_in_hop      (ring_in_hop),
    .ring_in_address  (ring_in_address),
    .ring_in_data     (ring_in_data),
    .ring_in_ack      (ring_in_ack),
    .ring_out_valid   (ring_valid[0]),
    .ring_out_write   (ring_write[0]),
    .ring_out_hop     (ring_hop[0]),
    .ring_out_address (ring_address[0]),
    .ring_out_data    (ring_data[0]),
    .ring_out_ack     (ring_ack[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[CHAINS_ARBITER +: ARBITER_CHAINS]),
    .scan_out         (scan_out[CHAINS_ARBITER +: ARBITER_CHAINS])
  );

  // row 4, ring hop 1
  xbar_quadrant u_quadrant_in0_out1 (
    .core_clk         (core_clk),
    .ring_clk         (ring_clk),
    .core_rst_n       (core_reset_pipe),
    .ring_rst_n       (ring_rst_n),
    .lane_in_valid    (line_valid_out1[0 +: QUADRANT_PORTS]),
    .lane_in_sop      (line_sop[0 +: QUADRANT_PORTS]),
    .lane_in_data     (line_data[0 +: HALF_DATA_BITS]),
    .lane_out_valid   (lower_out_valid[QUADRANT_PORTS +: QUADRANT_PORTS]),
    .lane_out_sop     (lower_out_sop[QUADRANT_PORTS +: QUADRANT_PORTS]),
    .lane_out_data    (lower_out_data[HALF_DATA_BITS +: HALF_DATA_BITS]),
    .schedule_load    (lower_schedule_load[1]),
    .schedule_realign (lower_schedule_realign[1]),
    .schedule_valid   (lower_schedule_valid[QUADRANT_PORTS +: QUADRANT_PORTS]),
    .schedule_input   (lower_schedule_input[HALF_LANE_BITS +: HALF_LANE_BITS]),
    .ring_in_valid    (ring_valid[0]),
    .ring_in_write    (ring_write[0]),
    .ring_in_hop      (ring_hop[0]),
    .ring_in_address  (ring_address[0]),
    .ring_in_data     (ring_data[0]),
    .ring_in_ack      (ring_ack[0]),
    .ring_out_valid   (ring_valid[1]),
    .ring_out_write   (ring_write[1]),
    .ring_out_hop     (ring_hop[1]),
    .ring_out_address (ring_address[1]),
    .ring_out_data    (ring_data[1]),
    .ring_out_ack     (ring_ack[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_head[CHAINS_IN0_OUT1 +: QUADRANT_CHAINS]),
    .scan_out         (scan_out[CHAINS_IN0_OUT1 +: QUADRANT_CHAINS])
  );

  // row 3, ring hop 2
  xbar_quadrant u_quadrant_in1_out1 (
    .core_clk         (core_clk),
    .ring_clk         (ring_clk),
    .core_rst_n       (core_reset_pipe),
    .ring_rst_n       (ring_rst_n),
    .lane_in_valid    (line_valid_out1[QUADRANT_PORTS +: QUADRANT_PORTS]),
    .lane_in_sop      (line_sop[QUADRANT_PORTS +: QUADRANT_PORTS]),
    .lane_in_data     (line_data[HALF_DATA_BITS +: HALF_DATA_BITS]),
    .lane_out_valid   (upper_out_valid[QUADRANT_PORTS +: QUADRANT_PORTS]),
    .lane_out_sop     (upper_out_sop[QUADRANT_PORTS +: QUADRANT_PORTS]),
    .lane_out_data    (upper_out_data[HALF_DATA_BITS +: HALF_DATA_BITS]),
    .schedule_load    (upper_schedule_load[1]),
    .schedule_realign (upper_schedule_realign[1]),
    .schedule_valid   (upper_schedule_valid[QUADRANT_PORTS +: QUADRANT_PORTS]),
    .schedule_input   (upper_schedule_input[HALF_LANE_BITS +: HALF_LANE_BITS]),
    .ring_in_valid    (ring_valid[1]),
    .ring_in_write    (ring_write[1]),
    .ring_in_hop      (ring_hop[1]),
    .ring_in_address  (ring_address[1]),
    .ring_in_data     (ring_data[1]),
    .ring_in_ack      (ring_ack[1]),
    .ring_out_valid   (ring_valid[2]),
    .ring_out_write   (ring_write[2]),
    .ring_out_hop     (ring_hop[2]),
    .ring_out_address (ring_address[2]),
    .ring_out_data    (ring_data[2]),
    .ring_out_ack     (ring_ack[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_head[CHAINS_IN1_OUT1 +: QUADRANT_CHAINS]),
    .scan_out         (scan_out[CHAINS_IN1_OUT1 +: QUADRANT_CHAINS])
  );

  // row 2, ring hop 3
  xbar_quadrant u_quadrant_in1_out0 (
    .core_clk         (core_clk),
    .ring_clk         (ring_clk),
    .core_rst_n       (core_reset_pipe),
    .ring_rst_n       (ring_rst_n),
    .lane_in_valid    (line_valid_out0[QUADRANT_PORTS +: QUADRANT_PORTS]),
    .lane_in_sop      (line_sop[QUADRANT_PORTS +: QUADRANT_PORTS]),
    .lane_in_data     (line_data[HALF_DATA_BITS +: HALF_DATA_BITS]),
    .lane_out_valid   (upper_out_valid[0 +: QUADRANT_PORTS]),
    .lane_out_sop     (upper_out_sop[0 +: QUADRANT_PORTS]),
    .lane_out_data    (upper_out_data[0 +: HALF_DATA_BITS]),
    .schedule_load    (upper_schedule_load[0]),
    .schedule_realign (upper_schedule_realign[0]),
    .schedule_valid   (upper_schedule_valid[0 +: QUADRANT_PORTS]),
    .schedule_input   (upper_schedule_input[0 +: HALF_LANE_BITS]),
    .ring_in_valid    (ring_valid[2]),
    .ring_in_write    (ring_write[2]),
    .ring_in_hop      (ring_hop[2]),
    .ring_in_address  (ring_address[2]),
    .ring_in_data     (ring_data[2]),
    .ring_in_ack      (ring_ack[2]),
    .ring_out_valid   (ring_valid[3]),
    .ring_out_write   (ring_write[3]),
    .ring_out_hop     (ring_hop[3]),
    .ring_out_address (ring_address[3]),
    .ring_out_data    (ring_data[3]),
    .ring_out_ack     (ring_ack[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_head[CHAINS_IN1_OUT0 +: QUADRANT_CHAINS]),
    .scan_out         (scan_out[CHAINS_IN1_OUT0 +: QUADRANT_CHAINS])
  );

  // row 1, ring hop 4
  xbar_quadrant u_quadrant_in0_out0 (
    .core_clk         (core_clk),
    .ring_clk         (ring_clk),
    .core_rst_n       (core_reset_pipe),
    .ring_rst_n       (ring_rst_n),
    .lane_in_valid    (line_valid_out0[0 +: QUADRANT_PORTS]),
    .lane_in_sop      (line_sop[0 +: QUADRANT_PORTS]),
    .lane_in_data     (line_data[0 +: HALF_DATA_BITS]),
    .lane_out_valid   (lower_out_valid[0 +: QUADRANT_PORTS]),
    .lane_out_sop     (lower_out_sop[0 +: QUADRANT_PORTS]),
    .lane_out_data    (lower_out_data[0 +: HALF_DATA_BITS]),
    .schedule_load    (lower_schedule_load[0]),
    .schedule_realign (lower_schedule_realign[0]),
    .schedule_valid   (lower_schedule_valid[0 +: QUADRANT_PORTS]),
    .schedule_input   (lower_schedule_input[0 +: HALF_LANE_BITS]),
    .ring_in_valid    (ring_valid[3]),
    .ring_in_write    (ring_write[3]),
    .ring_in_hop      (ring_hop[3]),
    .ring_in_address  (ring_address[3]),
    .ring_in_data     (ring_data[3]),
    .ring_in_ack      (ring_ack[3]),
    .ring_out_valid   (ring_valid[4]),
    .ring_out_write   (ring_write[4]),
    .ring_out_hop     (ring_hop[4]),
    .ring_out_address (ring_address[4]),
    .ring_out_data    (ring_data[4]),
    .ring_out_ack     (ring_ack[4]),
    .scan_en          (scan_en),
    .scan_in          (scan_head[CHAINS_IN0_OUT0 +: QUADRANT_CHAINS]),
    .scan_out         (scan_out[CHAINS_IN0_OUT0 +: QUADRANT_CHAINS])
  );

  // top ring node, hop 5
  xbar_ring_stage u_ring_stage (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .scan_en          (scan_en),
    .in_valid         (ring_valid[4]),
    .in_write         (ring_write[4]),
    .in_hop           (ring_hop[4]),
    .in_address       (ring_address[4]),
    .in_data          (ring_data[4]),
    .in_ack           (ring_ack[4]),
    .out_valid        (ring_out_valid),
    .out_write        (ring_out_write),
    .out_hop          (ring_out_hop),
    .out_address      (ring_out_address),
    .out_data         (ring_out_data),
    .out_ack          (ring_out_ack),
    .access_request   (access_request),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_data      (unused_access_data),
    .access_done      (access_done),
    .access_read_data (access_read_data)
  );

  xbar_slice_registers u_slice_registers (
    .access_request   (access_request),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_done      (access_done),
    .access_read_data (access_read_data)
  );

  // Each quadrant chain starts with one plain register in the top, clocked as
  // the chain is (chain 9 of each quadrant on ring_clk, the others on
  // core_clk). The northmost quadrant's scan pins stand about 900 um from the
  // south scan pins, more wire than the func mode's port budget leaves, so the
  // wire to the partition pin gets a cycle of its own. The flow keeps these
  // registers out of the top's own chains, so each adds one flop to its chain.
  for (genvar c = 0; c < 4 * QUADRANT_CHAINS; c++) begin : g_scan_head
    if (c % QUADRANT_CHAINS == QUADRANT_CHAINS - 1) begin : g_ring
      always_ff @(posedge ring_clk) begin
        scan_head[c] <= scan_in[c];
      end
    end else begin : g_core
      always_ff @(posedge core_clk) begin
        scan_head[c] <= scan_in[c];
      end
    end
  end

  // Own chains are stitched by the scan flow, so their pins carry nothing here.
  assign unused_scan_in = scan_in[CHAINS_OWN +: SLICE_OWN_CHAINS];
  assign scan_out[CHAINS_OWN +: SLICE_OWN_CHAINS] = '0;

endmodule
