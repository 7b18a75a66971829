// Slice testbench

module xbar_tb;

  import xbar_pkg::*;
  import xbar_bench_pkg::*;

  localparam int HOP_QUADRANT_IN0_OUT1 = 1;
  localparam int HOP_QUADRANT_IN1_OUT1 = 2;
  localparam int HOP_QUADRANT_IN1_OUT0 = 3;
  localparam int HOP_QUADRANT_IN0_OUT0 = 4;
  localparam int HOP_TOP = 5;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h00;
  localparam logic [7:0] ADDRESS_OFFSET = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h00;
  localparam logic [7:0] ADDRESS_IDENT = 8'h00;
  localparam real RING_PERIOD = 10.0;
  localparam real WATCHDOG_NS = 60000.0;

  // run settings
  real core_period;
  string test_name;
  int seed;
  bit revision_b0;
  int errors;
  int offset;
  longint cycle;
  longint slot_origin;
  longint part_start;

  // clocks, resets and scan
  logic core_clk;
  logic ring_clk;
  logic core_rst_n;
  logic ring_rst_n;
  logic scan_en;
  logic [SLICE_CHAINS-1:0] scan_in;
  logic [SLICE_CHAINS-1:0] scan_out;

  // ports as the bench sees them: the slice's, or the model's in a model-only run
  bit model_only;
  logic [PORTS-1:0] slice_egress_valid;
  logic [PORTS-1:0] slice_egress_sop;
  logic [PORTS*BEAT_BITS-1:0] slice_egress_data;
  logic [PORTS-1:0] slice_grant_valid;
  logic [PORTS*PORT_BITS-1:0] slice_grant_output;
  logic slice_ring_out_valid;
  logic slice_ring_out_write;
  logic [RING_HOP_BITS-1:0] slice_ring_out_hop;
  logic [RING_ADDRESS_BITS-1:0] slice_ring_out_address;
  logic [RING_DATA_BITS-1:0] slice_ring_out_data;
  logic slice_ring_out_ack;

  // slice ports
  logic [PORTS-1:0] ingress_valid;
  logic [PORTS-1:0] ingress_sop;
  logic [PORTS*BEAT_BITS-1:0] ingress_data;
  logic [PORTS-1:0] egress_valid;
  logic [PORTS-1:0] egress_sop;
  logic [PORTS*BEAT_BITS-1:0] egress_data;
  logic [PORTS-1:0] request_valid;
  logic [PORTS-1:0] request_set;
  logic [PORTS*PORT_BITS-1:0] request_output;
  logic [PORTS-1:0] grant_valid;
  logic [PORTS*PORT_BITS-1:0] grant_output;
  logic ring_in_valid;
  logic ring_in_write;
  logic [RING_HOP_BITS-1:0] ring_in_hop;
  logic [RING_ADDRESS_BITS-1:0] ring_in_address;
  logic [RING_DATA_BITS-1:0] ring_in_data;
  logic ring_in_ack;
  logic ring_out_valid;
  logic ring_out_write;
  logic [RING_HOP_BITS-1:0] ring_out_hop;
  logic [RING_ADDRESS_BITS-1:0] ring_out_address;
  logic [RING_DATA_BITS-1:0] ring_out_data;
  logic ring_out_ack;

  // model outputs
  logic [PORTS-1:0] model_grant_valid;
  logic [PORTS*PORT_BITS-1:0] model_grant_output;
  logic model_grant_uncertain;
  int model_grant_offset;
  logic [PORTS-1:0] model_egress_valid;
  logic [PORTS-1:0] model_egress_sop;
  logic [PORTS*BEAT_BITS-1:0] model_egress_data;
  logic [PORTS-1:0] model_egress_data_known;
  logic model_ring_out_valid;
  logic model_ring_out_write;
  logic [RING_HOP_BITS-1:0] model_ring_out_hop;
  logic [RING_ADDRESS_BITS-1:0] model_ring_out_address;
  logic [RING_DATA_BITS-1:0] model_ring_out_data;
  logic model_ring_out_ack;
  logic model_ring_fields_known;
  logic model_ring_ack_known;
  logic model_ring_data_known;
  logic model_core_ready;
  logic model_ring_ready;
  int model_errors;
  int model_settled_enabled;
  int model_settled_idle;
  logic [PORTS-1:0] observed_grant_valid;

  xbar_slice dut (
    .core_clk         (core_clk),
    .ring_clk         (ring_clk),
    .core_rst_n       (core_rst_n),
    .ring_rst_n       (ring_rst_n),
    .ingress_valid    (ingress_valid),
    .ingress_sop      (ingress_sop),
    .ingress_data     (ingress_data),
    .egress_valid     (slice_egress_valid),
    .egress_sop       (slice_egress_sop),
    .egress_data      (slice_egress_data),
    .request_valid    (request_valid),
    .request_set      (request_set),
    .request_output   (request_output),
    .grant_valid      (slice_grant_valid),
    .grant_output     (slice_grant_output),
    .ring_in_valid    (ring_in_valid),
    .ring_in_write    (ring_in_write),
    .ring_in_hop      (ring_in_hop),
    .ring_in_address  (ring_in_address),
    .ring_in_data     (ring_in_data),
    .ring_in_ack      (ring_in_ack),
    .ring_out_valid   (slice_ring_out_valid),
    .ring_out_write   (slice_ring_out_write),
    .ring_out_hop     (slice_ring_out_hop),
    .ring_out_address (slice_ring_out_address),
    .ring_out_data    (slice_ring_out_data),
    .ring_out_ack     (slice_ring_out_ack),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // A model-only run loops the model's outputs back in place of the slice's. It checks the
  // model and the bench against the line cards' and scoreboard's own rules alone.
  assign egress_valid = model_only ? model_egress_valid : slice_egress_valid;
  assign egress_sop = model_only ? model_egress_sop : slice_egress_sop;
  assign egress_data = model_only ? model_egress_data : slice_egress_data;
  assign grant_valid = model_only ? model_grant_valid : slice_grant_valid;
  assign grant_output = model_only ? model_grant_output : slice_grant_output;
  assign ring_out_valid = model_only ? model_ring_out_valid : slice_ring_out_valid;
  assign ring_out_write = model_only ? model_ring_out_write : slice_ring_out_write;
  assign ring_out_hop = model_only ? model_ring_out_hop : slice_ring_out_hop;
  assign ring_out_address = model_only ? model_ring_out_address : slice_ring_out_address;
  assign ring_out_data = model_only ? model_ring_out_data : slice_ring_out_data;
  assign ring_out_ack = model_only ? model_ring_out_ack : slice_ring_out_ack;

  xbar_model model (
    .core_clk             (core_clk),
    .ring_clk             (ring_clk),
    .core_rst_n           (core_rst_n),
    .ring_rst_n           (ring_rst_n),
    .ingress_valid        (ingress_valid),
    .ingress_sop          (ingress_sop),
    .ingress_data         (ingress_data),
    .request_valid        (request_valid),
    .request_set          (request_set),
    .request_output       (request_output),
    .ring_in_valid        (ring_in_valid),
    .ring_in_write        (ring_in_write),
    .ring_in_hop          (ring_in_hop),
    .ring_in_address      (ring_in_address),
    .ring_in_data         (ring_in_data),
    .ring_in_ack          (ring_in_ack),
    .observed_grant_valid (observed_grant_valid),
    .grant_valid          (model_grant_valid),
    .grant_output         (model_grant_output),
    .grant_uncertain      (model_grant_uncertain),
    .grant_offset         (model_grant_offset),
    .egress_valid         (model_egress_valid),
    .egress_sop           (model_egress_sop),
    .egress_data          (model_egress_data),
    .egress_data_known    (model_egress_data_known),
    .ring_out_valid       (model_ring_out_valid),
    .ring_out_write       (model_ring_out_write),
    .ring_out_hop         (model_ring_out_hop),
    .ring_out_address     (model_ring_out_address),
    .ring_out_data        (model_ring_out_data),
    .ring_out_ack         (model_ring_out_ack),
    .ring_fields_known    (model_ring_fields_known),
    .ring_ack_known       (model_ring_ack_known),
    .ring_data_known      (model_ring_data_known),
    .core_ready           (model_core_ready),
    .ring_ready           (model_ring_ready),
    .model_errors         (model_errors),
    .settled_enabled      (model_settled_enabled),
    .settled_idle         (model_settled_idle)
  );

  xbar_line_cards line_cards (
    .core_clk       (core_clk),
    .cycle          (cycle),
    .grant_valid    (grant_valid),
    .grant_output   (grant_output),
    .grant_offset   (model_grant_offset),
    .ingress_valid  (ingress_valid),
    .ingress_sop    (ingress_sop),
    .ingress_data   (ingress_data),
    .request_valid  (request_valid),
    .request_set    (request_set),
    .request_output (request_output)
  );

  xbar_ring_driver ring (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_write   (ring_in_write),
    .ring_in_hop     (ring_in_hop),
    .ring_in_address (ring_in_address),
    .ring_in_data    (ring_in_data),
    .ring_in_ack     (ring_in_ack),
    .ring_out_valid  (ring_out_valid),
    .ring_out_ack    (ring_out_ack),
    .ring_out_data   (ring_out_data)
  );

  xbar_scoreboard scoreboard (
    .core_clk                (core_clk),
    .ring_clk                (ring_clk),
    .cycle                   (cycle),
    .dut_grant_valid         (grant_valid),
    .dut_grant_output        (grant_output),
    .dut_egress_valid        (egress_valid),
    .dut_egress_sop          (egress_sop),
    .dut_egress_data         (egress_data),
    .dut_ring_out_valid      (ring_out_valid),
    .dut_ring_out_write      (ring_out_write),
    .dut_ring_out_hop        (ring_out_hop),
    .dut_ring_out_address    (ring_out_address),
    .dut_ring_out_data       (ring_out_data),
    .dut_ring_out_ack        (ring_out_ack),
    .model_grant_valid       (model_grant_valid),
    .model_grant_output      (model_grant_output),
    .model_grant_uncertain   (model_grant_uncertain),
    .model_egress_valid      (model_egress_valid),
    .model_egress_sop        (model_egress_sop),
    .model_egress_data       (model_egress_data),
    .model_egress_data_known (model_egress_data_known),
    .model_ring_out_valid    (model_ring_out_valid),
    .model_ring_out_write    (model_ring_out_write),
    .model_ring_out_hop      (model_ring_out_hop),
    .model_ring_out_address  (model_ring_out_address),
    .model_ring_out_data     (model_ring_out_data),
    .model_ring_out_ack      (model_ring_out_ack),
    .model_ring_fields_known (model_ring_fields_known),
    .model_ring_ack_known    (model_ring_ack_known),
    .model_ring_data_known   (model_ring_data_known),
    .model_core_ready        (model_core_ready),
    .model_ring_ready        (model_ring_ready),
    .observed_grant_valid    (observed_grant_valid)
  );

  // start the clocks, with ring edges between core edges
  initial begin
    core_clk = 1'b0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(0.2);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // cycle n begins at core edge n
  initial cycle = 0;
  always @(posedge core_clk) cycle = cycle + 1;

  // watchdog
  initial begin
    #(WATCHDOG_NS);
    $display("BENCH FAIL: watchdog expired in run %s at cycle %0d", test_name, cycle);
    $finish;
  end

  // bench error
  task automatic fail(input string text);
    errors++;
    if (errors <= 40) $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_ns(input real time_ns);
    #(time_ns);
  endtask

  // wait until the middle of the cycle that follows a snapshot edge by phase cycles
  task automatic wait_phase(input int phase);
    @(negedge core_clk);
    while (((cycle - slot_origin) % 8 + 8) % 8 != phase) @(negedge core_clk);
  endtask

  // one ring access, checked against the register map
  task automatic ring_access(
    input  logic                      write,
    input  int                        hop,
    input  logic [7:0]                address,
    input  logic [31:0]               data,
    output logic                      ack,
    output logic [31:0]               result
  );
    int ticket;
    bit came_back;
    @(posedge ring_clk);
    ring.issue(write, RING_HOP_BITS'(hop), address, data, 1'b0, ticket);
    ring.wait_ticket(ticket, came_back, ack, result);
    if (!came_back) fail($sformatf("ring message to hop %0d address %h was lost", hop, address));
  endtask

  task automatic ring_write(input int hop, input logic [7:0] address, input logic [31:0] data, input logic expect_ack);
    logic ack;
    logic [31:0] result;
    ring_access(1'b1, hop, address, data, ack, result);
    if (ack !== expect_ack) fail($sformatf("write hop %0d address %h data %h: ack %b, expected %b", hop, address, data, ack, expect_ack));
    if (result !== data) fail($sformatf("write hop %0d address %h: data field came back as %h", hop, address, result));
  endtask

  task automatic ring_read(input int hop, input logic [7:0] address, input logic expect_ack, input logic [31:0] expect_data);
    logic ack;
    logic [31:0] result;
    ring_access(1'b0, hop, address, 32'h0bad_cafe, ack, result);
    if (ack !== expect_ack) fail($sformatf("read hop %0d address %h: ack %b, expected %b", hop, address, ack, expect_ack));
    if (expect_ack && result !== expect_data) fail($sformatf("read hop %0d address %h: %h, expected %h", hop, address, result, expect_data));
    if (!expect_ack && result !== 32'h0bad_cafe) fail($sformatf("read hop %0d address %h not performed but data changed to %h", hop, address, result));
  endtask

  // poll a status register until the expected value appears; a subject heads the failure
  task automatic poll_status(input int hop, input logic [17:0] expect_value, input int bound_reads, input string subject = "");
    logic ack;
    logic [31:0] result;
    int reads;
    reads = 0;
    do begin
      ring_access(1'b0, hop, ADDRESS_STATUS, 32'h0, ack, result);
      reads++;
    end while ((ack !== 1'b1 || result !== {14'b0, expect_value}) && reads < bound_reads);
    if (ack !== 1'b1 || result !== {14'b0, expect_value}) begin
      fail($sformatf("%sstatus of hop %0d reads %h (ack %b), expected %h", subject == "" ? "" : {subject, ": "},
                     hop, result, ack, expect_value));
    end else begin
      $display("status of hop %0d reads %h after %0d reads", hop, result[17:0], reads);
    end
  endtask

  // let a configuration write cross into the core
  task automatic settle();
    wait_ns(RING_PERIOD + 20.0 * core_period);
  endtask

  // configure matching through the ring
  task automatic set_offset(input int value);
    ring_write(0, ADDRESS_OFFSET, value, 1'b1);
    settle();
    offset = value;
  endtask

  task automatic set_matching(input bit enable);
    ring_write(0, ADDRESS_CONTROL, {31'b0, enable}, 1'b1);
    settle();
  endtask

  // Each input sends a cell whose sop reaches the pins at the last edge of the cell holdoff
  // (R+1+8N), which every quadrant must discard. The output half alternates with each reset,
  // and later grants of the lane would read the cell if it were stored.
  task automatic holdoff_edge_cells(input longint release_edge, input int reset_count, input int skipped_input);
    int half;
    for (int i = 0; i < PORTS; i++) begin
      half = (i + reset_count) % 2;
      if (i != skipped_input) begin
        line_cards.queue_cell_at(i, half * QUADRANT_PORTS + (5 * i + 3 * reset_count + 1) % QUADRANT_PORTS,
                                 KIND_UNREQUESTED, release_edge + 8 * STAGING_CELLS);
      end
    end
  endtask

  // release both resets and enable matching
  task automatic start_up(input int start_offset);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;

    // hold the cards' messages until the slice accepts them (edge R+2)
    line_cards.reset_begin(cycle + 3);
    repeat (4) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;

    // Write another offset while the core is still in reset, so that the core takes it as the
    // reset ends. Written later, it would hold matching off and realign the lanes, which
    // empties the FIFOs of any cell wrongly kept from the last holdoff edge.
    if (start_offset != OFFSET_RESET) begin
      ring_write(0, ADDRESS_OFFSET, start_offset, 1'b1);
      ring_write(0, ADDRESS_CONTROL, 32'h1, 1'b1);
      settle();
    end
    @(negedge core_clk);
    core_rst_n = 1'b1;
    slot_origin = cycle + 3;
    line_cards.reset_release(cycle + 1);
    line_cards.active = 1'b1;
    holdoff_edge_cells(cycle + 1, 0, -1);
    $display("resets released, first slot at cycle %0d", slot_origin);
    if (start_offset == OFFSET_RESET) set_matching(1'b1);
    offset = start_offset;
  endtask

  // pulse the core reset for some cycles; returns the release edge
  task automatic core_reset_pulse(input int low_cycles, output longint release_edge);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    line_cards.reset_begin(cycle + 3);
    $display("core reset asserted in cycle %0d", cycle);
    repeat (low_cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
    release_edge = cycle + 1;
    slot_origin = cycle + 3;
    line_cards.reset_release(release_edge);
    $display("core reset released, sampled high at edge %0d", release_edge);
  endtask

  // traffic settings
  task automatic set_delays(input int minimum, input int maximum, input int gaps);
    line_cards.delay_min = minimum;
    line_cards.delay_max = maximum;
    line_cards.gap_percent = gaps;
  endtask

  task automatic random_traffic(input int permille, input int burst, input int cap);
    line_cards.traffic_permille = permille;
    line_cards.burst_max = burst;
    for (int i = 0; i < PORTS; i++) begin
      line_cards.queue_cap[i] = cap;
      line_cards.traffic_on[i] = 1'b1;
      line_cards.output_allow[i] = '1;
    end
  endtask

  // stop traffic and wait for every granted cell to leave
  task automatic drain();
    int waited;
    line_cards.stop_traffic();
    waited = 0;
    while (!line_cards.idle() && waited < 3000) begin
      wait_cycles(8);
      waited += 8;
    end
    if (!line_cards.idle()) fail("line cards still hold cells after the drain");
    wait_cycles(8 * (OFFSET_MAX + 3) + 16);
  endtask

  // Start the second part of a run from empty FIFOs and clear flags, as after a reset. The
  // first part may leave cells that no grant will read, so realign every lane by the
  // recovery procedure.
  task automatic next_part(input string name);
    int realigns_before;
    realigns_before = model.realign_count;
    set_matching(1'b0);
    wait_cycles(8 * (offset + 2));
    set_matching(1'b1);
    if (model.realign_count == realigns_before) fail($sformatf("no realignment before part %s", name));
    for (int hop = 1; hop <= 4; hop++) ring_write(hop, ADDRESS_STATUS, 32'h3_ffff, 1'b1);
    for (int hop = 1; hop <= 4; hop++) poll_status(hop, 18'h0, 8);
    scoreboard.late_slots_allowed = 1'b0;
    scoreboard.unrequested_allowed = 1'b0;
    part_start = cycle;
    $display("part %s from cycle %0d", name, part_start);
  endtask

  // end of run: compare counts and print the verdict
  task automatic finish_run();
    int expected;
    int offset_changes;
    string offset_summary;
    expected = line_cards.expected_deliveries();
    $display("cells: %0d granted, %0d expected at egress, %0d delivered, %0d late slots seen",
             line_cards.grants_seen, expected, scoreboard.cells_delivered, scoreboard.late_slots_seen);
    if (scoreboard.cells_delivered != expected) fail($sformatf("%0d cells delivered, %0d expected", scoreboard.cells_delivered, expected));
    if (scoreboard.cells_delivered > 0) begin
      $display("FIGURE egress_latency_cycles %0d", scoreboard.egress_latency_max);
    end
    if (scoreboard.excused_delivered > 0 || line_cards.cells_dropped > 0) begin
      $display("faulted inputs: %0d cells dropped by their links, %0d of their cells delivered",
               line_cards.cells_dropped, scoreboard.excused_delivered);
    end
    offset_changes = scoreboard.offset_changes(offset_summary);
    $display("offset changes seen at egress: %0d%s", offset_changes, offset_summary);
    $display("ring: %0d messages compared, %0d with ack or data left open by the crossings",
             scoreboard.ring_messages, scoreboard.ring_masked);
    $display("matching: %0d slots settled as enabled and %0d as idle by the grants seen",
             model_settled_enabled, model_settled_idle);
    if (scoreboard.compared_cycles < 100) fail("the model was compared in too few cycles");
    errors += line_cards.errors + scoreboard.errors + model_errors;
    if (errors == 0) begin
      $display("run %s: %0d cycles compared", test_name, scoreboard.compared_cycles);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors (bench %0d, line cards %0d, scoreboard %0d, model %0d)",
               errors, errors - line_cards.errors - scoreboard.errors - model_errors, line_cards.errors, scoreboard.errors, model_errors);
    end
    $finish;
  endtask

  // sustained full load for throughput and power
  task automatic run_workload();
    longint window_start;
    longint window_end;
    real throughput;
    set_delays(6, 6, 0);
    for (int i = 0; i < PORTS; i++) begin
      line_cards.backlog[i] = 1'b1;
      line_cards.backlog_mask[i] = '1;
    end
    wait_cycles(8 * (STAGING_CELLS + OFFSET_MAX + 24));
    wait_phase(7);
    window_start = cycle + 1;
    window_end = window_start + 8 * 200;
    scoreboard.measure_from = window_start;
    scoreboard.measure_to = window_end;
    while (cycle < window_end) @(negedge core_clk);
    throughput = real'(scoreboard.measured_beats) * BEAT_BITS / (real'(window_end - window_start) * core_period);
    $display("FIGURE throughput_gbps %0.1f", throughput);
    $display("FIGURE workload_window_start_ns %0.1f", real'(window_start) * core_period);
    $display("FIGURE workload_window_end_ns %0.1f", real'(window_end) * core_period);
    drain();
  endtask

  // unopposed requests driven in every phase of the slot
  task automatic run_latency();
    int source;
    int destination;
    int granted_before;
    set_delays(1, 8 * OFFSET_RESET - 11, 0);
    wait_cycles(8 * STAGING_CELLS + 16);
    for (int trial = 0; trial < 24; trial++) begin
      source = (trial * 5 + 1) % PORTS;
      destination = (trial * 11 + 3) % PORTS;
      wait_phase(trial % 8);
      granted_before = line_cards.probes_granted;
      line_cards.add_probe(source, destination);
      wait_cycles(30);
      if (line_cards.probes_granted != granted_before + 1) fail($sformatf("probe %0d from input %0d to output %0d was not granted", trial, source, destination));
    end
    $display("grant latency of unopposed requests: %0d to %0d cycles", line_cards.grant_latency_min, line_cards.grant_latency_max);
    $display("FIGURE grant_latency_cycles %0d", line_cards.grant_latency_max);
    if (line_cards.grant_latency_max > 24) fail($sformatf("grant latency %0d exceeds 24 cycles", line_cards.grant_latency_max));
    drain();
  endtask

  // round-robin service of contended outputs
  int contended_output [PORTS];
  int previous_input [PORTS];
  int group_size [PORTS];
  int contended_grants [PORTS];
  longint last_contended_grant [PORTS];
  longint grant_deadline [PORTS];
  bit deadline_missed [PORTS];
  int contended_wait_max;
  bit watch_contention;

  // Every contended input must be granted by its deadline, which starts 8k+9 cycles after its
  // request and moves to 8k cycles after each grant. An input that is never granted fails too.
  always @(negedge core_clk) begin
    int o;
    int wait_slots;
    int expected_input;
    if (watch_contention) begin
      for (int i = 0; i < PORTS; i++) begin
        o = int'(grant_output[i*PORT_BITS +: PORT_BITS]);
        if (contended_output[i] >= 0 && grant_valid[i] && contended_output[i] == o) begin
          if (previous_input[o] >= 0) begin
            expected_input = previous_input[o];
            do expected_input = (expected_input + 1) % PORTS; while (contended_output[expected_input] != o);
            if (i != expected_input) fail($sformatf("output %0d granted input %0d out of round-robin order (expected %0d)", o, i, expected_input));
          end
          if (last_contended_grant[i] >= 0) begin
            wait_slots = int'((cycle - last_contended_grant[i]) / 8);
            if (wait_slots > contended_wait_max) contended_wait_max = wait_slots;
          end
          contended_grants[i]++;
          last_contended_grant[i] = cycle;
          grant_deadline[i] = cycle + 8 * group_size[o];
          previous_input[o] = i;
        end else if (contended_output[i] >= 0 && cycle > grant_deadline[i] && !deadline_missed[i]) begin
          deadline_missed[i] = 1'b1;
          fail($sformatf("input %0d not granted output %0d by cycle %0d with %0d requesters", i, contended_output[i],
                         grant_deadline[i], group_size[contended_output[i]]));
        end
      end
    end
  end

  task automatic run_contention();
    int least;
    int total;
    set_delays(1, 8 * OFFSET_RESET - 11, 10);
    contended_wait_max = 0;
    for (int o = 0; o < PORTS; o++) begin
      previous_input[o] = -1;
      group_size[o] = 0;
    end
    for (int i = 0; i < PORTS; i++) begin
      contended_output[i] = (i < 12) ? 5 : ((i < 24) ? 20 : 9);
      group_size[contended_output[i]]++;
    end

    // each card drives its set message in this cycle or the next
    for (int i = 0; i < PORTS; i++) begin
      contended_grants[i] = 0;
      last_contended_grant[i] = -1;
      deadline_missed[i] = 1'b0;
      grant_deadline[i] = cycle + 1 + 8 * group_size[contended_output[i]] + 9;
      line_cards.backlog[i] = 1'b1;
      line_cards.backlog_mask[i] = '0;
      line_cards.backlog_mask[i][contended_output[i]] = 1'b1;
    end
    watch_contention = 1'b1;
    wait_cycles(8 * 90);
    watch_contention = 1'b0;

    // each input at least once in every k slots of the window
    total = 0;
    for (int i = 0; i < PORTS; i++) begin
      least = 90 / group_size[contended_output[i]] - 2;
      total += contended_grants[i];
      if (contended_grants[i] < least) begin
        fail($sformatf("input %0d got %0d contended grants for output %0d, at least %0d expected", i, contended_grants[i],
                       contended_output[i], least));
      end
    end
    $display("round-robin groups of 12, 12 and 8 requesters: %0d contended grants, longest wait %0d slots", total, contended_wait_max);
    $display("FIGURE contended_wait_slots %0d", contended_wait_max);
    for (int i = 0; i < PORTS; i++) contended_output[i] = -1;
    line_cards.stop_traffic();
    wait_cycles(64);

    // heavy contention on eight outputs from every input
    random_traffic(400, 3, 12);
    for (int i = 0; i < PORTS; i++) line_cards.output_allow[i] = 32'h0000_00ff | (32'h1 << ((i * 7) % PORTS));
    wait_cycles(8 * 120);
    drain();
  endtask

  // Give one cell to every output from each input half with another output of that half in its
  // header. Each is suppressed at its quadrant output and sets that quadrant's lane fault.
  task automatic misaddressed_cells();
    int source;
    int pending;
    int waited;
    int suppressed_before;
    int excused_before;
    int sent_before;
    suppressed_before = model.cells_suppressed;
    excused_before = scoreboard.excused_delivered;
    sent_before = line_cards.cells_misaddressed;
    for (int o = 0; o < PORTS; o++) begin
      for (int half = 0; half < 2; half++) begin
        source = half * QUADRANT_PORTS + (3 * o + 5 * half + 1) % QUADRANT_PORTS;
        line_cards.misaddress[source][o]++;
        line_cards.add_cells(source, o, 1);
      end
    end

    // wait for every such cell to be granted and read
    waited = 0;
    do begin
      pending = 0;
      for (int i = 0; i < PORTS; i++) begin
        for (int o = 0; o < PORTS; o++) pending += line_cards.misaddress[i][o];
      end
      if (pending != 0) begin
        wait_cycles(8);
        waited += 8;
      end
    end while (pending != 0 && waited < 3000);
    if (pending != 0) fail($sformatf("%0d misaddressed cells were never granted", pending));
    wait_cycles(8 * (offset + 3));
    $display("misaddressed cells: %0d sent, %0d suppressed at the quadrant outputs", line_cards.cells_misaddressed - sent_before,
             model.cells_suppressed - suppressed_before);
    if (line_cards.cells_misaddressed - sent_before != 2 * PORTS) fail("not every misaddressed cell was sent");
    if (model.cells_suppressed - suppressed_before != 2 * PORTS) fail("the suppressed cells do not match the misaddressed cells");
    if (scoreboard.excused_delivered != excused_before) fail("a misaddressed cell left the slice");

    // every quadrant holds the lane fault, and nothing else
    for (int hop = 1; hop <= 4; hop++) poll_status(hop, 18'h2_0000, 8);
    for (int hop = 1; hop <= 4; hop++) ring_write(hop, ADDRESS_STATUS, 32'h2_0000, 1'b1);
    for (int hop = 1; hop <= 4; hop++) poll_status(hop, 18'h0, 8);
  endtask

  // Random traffic checking that every cell leaves on its own output. The run starts at D = 5,
  // taken during the reset, and matching stays on, so no realignment may empty a FIFO.
  task automatic run_random();
    int realigns_before;
    set_delays(1, 8 * 5 - 11, 25);
    random_traffic(45, 4, 10);
    while (cycle < slot_origin + 8 * (STAGING_CELLS + 1)) wait_cycles(1);
    realigns_before = model.realign_count;
    wait_cycles(1000);
    misaddressed_cells();
    wait_cycles(1200);
    drain();
    $display("realignments after the holdoff: %0d", model.realign_count - realigns_before);
    if (model.realign_count != realigns_before) fail("a realignment after the holdoff could hide a cell kept from the holdoff edge");
    if (scoreboard.offsets_seen(0, cycle) != 16'h0020) fail("grants of the run did not all use D = 5");
  endtask

  // single cells under the last-cell rule
  task automatic run_single_cell();
    set_delays(1, 8 * OFFSET_RESET - 11, 10);
    random_traffic(30, 1, 1);
    for (int i = PORTS / 2; i < PORTS; i++) line_cards.queue_cap[i] = 2;
    wait_cycles(1500);
    line_cards.burst_max = 2;
    wait_cycles(1500);
    drain();
  endtask

  // wait until a line card has sent everything it was granted
  task automatic wait_sent(input int source);
    int waited;
    waited = 0;
    while ((line_cards.sending[source] || line_cards.queue_count[source] != 0 || line_cards.total_ungranted(source) != 0) && waited < 400) begin
      wait_cycles(1);
      waited++;
    end
    if (waited >= 400) fail($sformatf("input %0d did not send its cells", source));
  endtask

  // a late cell followed by normal cells
  // With second below 0 the late cell goes to the output of its half that the stale word
  // names (bits 3:0 of beat 7 of the first cell), so its A0 late slot passes the destination check.
  task automatic late_sequence(input int source, input int first, input int second, input int third, input int extra);
    logic [63:0] stale;
    line_cards.add_cells(source, first, 1);
    wait_sent(source);
    if (second < 0) begin
      stale = mix_word(source, line_cards.sequence_counter[source] - 1, CELL_BEATS - 1);
      second = (first / QUADRANT_PORTS) * QUADRANT_PORTS + int'(stale[3:0]);
      $display("input %0d: late cell for output %0d, which its stale word names", source, second);
    end
    line_cards.late_next[source] = 1'b1;
    line_cards.late_extra[source] = extra;
    line_cards.add_cells(source, second, 1);
    wait_sent(source);
    line_cards.add_cells(source, third, 1);
    wait_sent(source);
    line_cards.add_cells(source, first, 1);
    wait_sent(source);
  endtask

  task automatic run_late_cell();
    int late_expected;
    logic [17:0] late_bit;
    logic [17:0] fault_bit;
    set_delays(1, 8 * OFFSET_RESET - 11, 0);
    random_traffic(20, 2, 4);
    line_cards.traffic_on[3] = 1'b0;
    line_cards.traffic_on[20] = 1'b0;
    scoreboard.late_slots_allowed = 1'b1;
    wait_cycles(8 * STAGING_CELLS + 16);
    fork
      begin
        late_sequence(3, 2, 9, 5, 1);
        late_sequence(3, 6, 7, 11, 12);
        late_sequence(3, 13, -1, 8, 3);
      end
      begin
        late_sequence(20, 18, 25, 30, 4);
        late_sequence(20, 17, 22, 31, 9);
      end
    join
    wait_cycles(8 * (OFFSET_RESET + 3));

    // in A0 a late slot whose stale word names another output is suppressed and raises the lane fault
    $display("late slots: %0d granted, %0d sent with a stale word, %0d suppressed", line_cards.late_cells_granted(),
             model.late_slots_sent, model.late_slots_suppressed);
    late_expected = revision_b0 ? 0 : model.late_slots_sent;
    if (!revision_b0 && model.late_slots_sent == 0) fail("no late slot went out with its stale word");
    if (scoreboard.late_slots_seen != late_expected) fail($sformatf("%0d late slots seen at egress, expected %0d", scoreboard.late_slots_seen, late_expected));
    if (!revision_b0 && model.late_slots_sent + model.late_slots_suppressed != line_cards.late_cells_granted()) begin
      fail($sformatf("%0d late slots checked at the quadrant outputs, %0d cells granted late",
                     model.late_slots_sent + model.late_slots_suppressed, line_cards.late_cells_granted()));
    end
    late_bit = revision_b0 ? 18'h1_0000 : 18'h0;
    fault_bit = model.fault_flag[0][0] ? 18'h2_0000 : 18'h0;
    poll_status(HOP_QUADRANT_IN0_OUT0, late_bit | fault_bit, 6);
    fault_bit = model.fault_flag[1][1] ? 18'h2_0000 : 18'h0;
    poll_status(HOP_QUADRANT_IN1_OUT1, late_bit | fault_bit, 6);
    poll_status(HOP_QUADRANT_IN0_OUT1, 18'h0, 2);
    ring_write(HOP_QUADRANT_IN0_OUT0, ADDRESS_STATUS, 32'h3_0000, 1'b1);
    poll_status(HOP_QUADRANT_IN0_OUT0, 18'h0, 6);
    drain();
  endtask

  // output of the cells sent ahead on one input and output half
  function automatic int ahead_destination(input int source, input int half);
    return half * QUADRANT_PORTS + (source + 5 * half) % QUADRANT_PORTS;
  endfunction

  // Fill every FIFO with N cells sent ahead of their grants and drop one more cell at each.
  // A dropped cell must not reach the SRAM, because at N cells its words are those of the head cell.
  task automatic overflow_every_fifo();
    logic [15:0] subset [1:4];
    int waited;
    subset[1] = 16'h00ff;
    subset[2] = 16'h0f0f;
    subset[3] = 16'h3333;
    subset[4] = 16'h5555;
    for (int i = 0; i < PORTS; i++) begin
      for (int half = 0; half < 2; half++) line_cards.send_ahead(i, ahead_destination(i, half), STAGING_CELLS);
      for (int half = 0; half < 2; half++) line_cards.send_unrequested(i, ahead_destination(i, half), 1);
    end
    for (int i = 0; i < PORTS; i++) wait_sent(i);
    for (int hop = 1; hop <= 4; hop++) poll_status(hop, 17'h0_ffff, 8);

    // writes that are not performed clear nothing
    for (int hop = 1; hop <= 4; hop++) begin
      ring_write(hop, 8'h01, 32'hffff_ffff, 1'b0);
      ring_write(hop, 8'hff, 32'hffff_ffff, 1'b0);
    end
    ring_write(0, ADDRESS_OFFSET, 32'hffff_ffff, 1'b0);
    ring_write(HOP_TOP, ADDRESS_IDENT, 32'hffff_ffff, 1'b0);
    ring_write(6, ADDRESS_STATUS, 32'hffff_ffff, 1'b0);
    for (int hop = 1; hop <= 4; hop++) poll_status(hop, 17'h0_ffff, 1);

    // clear each flag by one write after another write has kept it
    for (int hop = 1; hop <= 4; hop++) begin
      ring_write(hop, ADDRESS_STATUS, 32'hfffe_0000, 1'b1);
      poll_status(hop, 17'h0_ffff, 1);
      ring_write(hop, ADDRESS_STATUS, {16'h0000, subset[hop]}, 1'b1);
      poll_status(hop, {1'b0, ~subset[hop]}, 8);
      ring_write(hop, ADDRESS_STATUS, {16'h0001, ~subset[hop]}, 1'b1);
      poll_status(hop, 17'h0, 8);
    end

    // grant the cells sent ahead and check each leaves intact
    for (int i = 0; i < PORTS; i++) begin
      for (int half = 0; half < 2; half++) line_cards.add_cells(i, ahead_destination(i, half), STAGING_CELLS);
    end
    waited = 0;
    while (line_cards.total_ahead() != 0 && waited < 2000) begin
      wait_cycles(8);
      waited += 8;
    end
    wait_cycles(8 * (offset + 3));
    $display("cells sent ahead: %0d delivered, %0d grants still expected", scoreboard.ahead_delivered, line_cards.total_ahead());
    if (scoreboard.ahead_delivered != 2 * PORTS * STAGING_CELLS) begin
      fail($sformatf("%0d cells sent ahead were delivered, expected %0d", scoreboard.ahead_delivered, 2 * PORTS * STAGING_CELLS));
    end
    for (int hop = 1; hop <= 4; hop++) poll_status(hop, 17'h0, 1);
  endtask

  // unrequested cells overflow two FIFOs
  task automatic run_overflow();
    wait_cycles(8 * STAGING_CELLS + 16);
    overflow_every_fifo();
    set_delays(1, 8 * OFFSET_RESET - 11, 10);
    random_traffic(30, 2, 6);
    line_cards.traffic_on[3] = 1'b0;
    line_cards.traffic_on[20] = 1'b0;
    line_cards.output_allow[3] = 32'hffff_0000;
    line_cards.output_allow[20] = 32'h0000_ffff;
    wait_cycles(8 * STAGING_CELLS + 16);
    line_cards.send_unrequested(3, 4, STAGING_CELLS + 2);
    line_cards.send_unrequested(20, 27, STAGING_CELLS + 1);
    wait_sent(3);
    wait_sent(20);
    line_cards.traffic_on[3] = 1'b1;
    line_cards.traffic_on[20] = 1'b1;
    poll_status(HOP_QUADRANT_IN0_OUT0, 17'h0_0008, 8);
    poll_status(HOP_QUADRANT_IN1_OUT1, 17'h0_0010, 8);
    poll_status(HOP_QUADRANT_IN0_OUT1, 17'h0, 2);
    poll_status(HOP_QUADRANT_IN1_OUT0, 17'h0, 2);

    // clear by write-1 only
    ring_write(HOP_QUADRANT_IN0_OUT0, ADDRESS_STATUS, 32'h0001_fff7, 1'b1);
    poll_status(HOP_QUADRANT_IN0_OUT0, 17'h0_0008, 2);
    ring_write(HOP_QUADRANT_IN0_OUT0, ADDRESS_STATUS, 32'h0000_0008, 1'b1);
    poll_status(HOP_QUADRANT_IN0_OUT0, 17'h0, 8);
    poll_status(HOP_QUADRANT_IN1_OUT1, 17'h0_0010, 2);

    // the FIFO is still full, so one more cell sets the flag again
    line_cards.traffic_on[3] = 1'b0;
    wait_sent(3);
    line_cards.send_unrequested(3, 4, 1);
    wait_sent(3);
    poll_status(HOP_QUADRANT_IN0_OUT0, 17'h0_0008, 8);
    ring_write(HOP_QUADRANT_IN0_OUT0, ADDRESS_STATUS, 32'hffff_ffff, 1'b1);
    ring_write(HOP_QUADRANT_IN1_OUT1, ADDRESS_STATUS, 32'h0000_0010, 1'b1);
    poll_status(HOP_QUADRANT_IN0_OUT0, 17'h0, 8);
    poll_status(HOP_QUADRANT_IN1_OUT1, 17'h0, 8);

    // a cell meeting N-1 cells while a slot reads the FIFO is dropped as full
    line_cards.traffic_on[20] = 1'b0;
    wait_sent(20);
    scoreboard.unrequested_allowed = 1'b1;
    line_cards.late_next[20] = 1'b1;
    line_cards.late_extra[20] = 11;
    line_cards.add_cells(20, 27, 1);
    wait_sent(20);
    poll_status(HOP_QUADRANT_IN1_OUT1, 17'h0_0010, 8);
    ring_write(HOP_QUADRANT_IN1_OUT1, ADDRESS_STATUS, 32'h0000_0010, 1'b1);
    poll_status(HOP_QUADRANT_IN1_OUT1, 17'h0, 8);

    // with no read in progress, N-1 cells still take one more
    line_cards.send_unrequested(20, 27, 1);
    wait_sent(20);
    wait_cycles(60);
    poll_status(HOP_QUADRANT_IN1_OUT1, 17'h0, 1);
    line_cards.send_unrequested(20, 27, 1);
    wait_sent(20);
    poll_status(HOP_QUADRANT_IN1_OUT1, 17'h0_0010, 8);
    ring_write(HOP_QUADRANT_IN1_OUT1, ADDRESS_STATUS, 32'h0000_0010, 1'b1);
    poll_status(HOP_QUADRANT_IN1_OUT1, 17'h0, 8);

    // a cell cut short and stray beats leave the next cells in place
    line_cards.send_fragment(20, 5, 3, 2);
    wait_sent(20);
    line_cards.traffic_on[20] = 1'b1;
    wait_cycles(300);
    drain();
  endtask

  // busy and idle slots alternating on every output
  task automatic run_idle_busy();
    set_delays(1, 8 * OFFSET_RESET - 11, 0);
    line_cards.traffic_permille = 1000;
    line_cards.burst_max = 1;
    for (int i = 0; i < PORTS; i++) begin
      line_cards.queue_cap[i] = 1;
      line_cards.output_allow[i] = '0;
      line_cards.output_allow[i][(i + 17) % PORTS] = 1'b1;
    end
    wait_phase(0);
    for (int i = 0; i < PORTS; i += 2) line_cards.traffic_on[i] = 1'b1;
    wait_cycles(8);
    for (int i = 1; i < PORTS; i += 2) line_cards.traffic_on[i] = 1'b1;
    wait_cycles(1800);
    drain();
  endtask

  // core reset alone in mid-traffic, then accesses in the first cycles after it
  task automatic run_core_reset();
    longint release_edge;
    int ahead_before;
    set_offset(6);
    set_delays(1, 8 * 6 - 11, 15);
    random_traffic(40, 3, 8);
    line_cards.junk_in_reset = 1'b1;
    wait_cycles(300);
    line_cards.traffic_on[7] = 1'b0;
    line_cards.traffic_on[8] = 1'b0;
    line_cards.traffic_on[11] = 1'b0;
    line_cards.output_allow[11] = 32'h0000_ffff;
    wait_cycles(300);
    wait_sent(7);
    wait_sent(8);
    wait_sent(11);
    core_reset_pulse(12, release_edge);

    // cycle R: this set message must be ignored
    @(posedge core_clk);
    line_cards.force_message(8, 1'b1, 10);

    // cycle R+1: a real request and an unrequested cell start together
    @(posedge core_clk);
    line_cards.add_cells(7, 9, 1);
    line_cards.send_unrequested(11, 12, 1);

    // the last discarded and the first accepted sop, the latter a cell sent ahead of its grant
    ahead_before = scoreboard.ahead_delivered;
    holdoff_edge_cells(release_edge, 1, 8);
    line_cards.queue_cell_at(8, 27, KIND_AHEAD, release_edge + 8 * STAGING_CELLS + 1);
    line_cards.add_cells(8, 27, 1);
    ring_read(0, ADDRESS_OFFSET, 1'b1, 32'd6);
    ring_read(0, ADDRESS_CONTROL, 1'b1, 32'd1);
    line_cards.traffic_on[7] = 1'b1;
    line_cards.traffic_on[11] = 1'b1;
    wait_cycles(400);
    $display("cell sent ahead at the first accepted edge: %0d delivered", scoreboard.ahead_delivered - ahead_before);
    if (scoreboard.ahead_delivered - ahead_before != 1) fail("the cell whose sop came at the first edge after the holdoff was not delivered");

    // every input to both halves again
    line_cards.output_allow[11] = '1;
    line_cards.traffic_on[8] = 1'b1;
    wait_cycles(500);

    // a reset of a single cycle
    core_reset_pulse(1, release_edge);
    holdoff_edge_cells(release_edge, 2, -1);
    wait_cycles(800);
    drain();
    ring_read(0, ADDRESS_OFFSET, 1'b1, 32'd6);
    poll_status(HOP_QUADRANT_IN0_OUT0, 17'h0, 2);
  endtask

  // ring reset alone in mid-traffic
  task automatic run_ring_reset();
    int ticket_before;
    int ticket_during;
    int ticket_after;
    bit came_back;
    logic ack;
    logic [31:0] result;
    set_offset(6);
    set_delays(1, 8 * OFFSET_RESET - 11, 10);
    random_traffic(40, 3, 8);
    line_cards.traffic_on[3] = 1'b0;
    line_cards.output_allow[3] = 32'hffff_0000;
    wait_cycles(8 * STAGING_CELLS + 16);
    line_cards.send_unrequested(3, 4, STAGING_CELLS + 1);
    wait_sent(3);
    line_cards.traffic_on[3] = 1'b1;
    poll_status(HOP_QUADRANT_IN0_OUT0, 17'h0_0008, 8);
    wait_cycles(200);

    // a message on the ring when the reset hits is lost
    @(posedge ring_clk);
    ring.issue(1'b0, RING_HOP_BITS'(HOP_TOP), ADDRESS_IDENT, 32'h0, 1'b0, ticket_before);
    @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    $display("ring reset asserted at %0.1f ns", $realtime);
    repeat (2) @(negedge ring_clk);

    // last cycle in reset, then the first cycle after it
    @(posedge ring_clk);
    ring.issue(1'b0, 3'd0, ADDRESS_CONTROL, 32'h1234, 1'b0, ticket_during);
    @(posedge ring_clk);
    ring.issue(1'b0, 3'd0, ADDRESS_CONTROL, 32'h5678, 1'b0, ticket_after);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    $display("ring reset released at %0.1f ns", $realtime);
    ring.wait_ticket(ticket_before, came_back, ack, result);
    if (came_back) fail("a message on the ring survived the ring reset");
    ring.wait_ticket(ticket_during, came_back, ack, result);
    if (came_back) fail("a message sampled during the ring reset came back");
    ring.wait_ticket(ticket_after, came_back, ack, result);
    if (!came_back || ack !== 1'b1 || result !== 32'h0) fail($sformatf("first access after the ring reset: back %b ack %b data %h", came_back, ack, result));

    // the registers are back at reset values and the core follows them
    ring_read(0, ADDRESS_OFFSET, 1'b1, OFFSET_RESET);
    ring_read(HOP_TOP, ADDRESS_IDENT, 1'b1, IDENT);
    poll_status(HOP_QUADRANT_IN0_OUT0, 17'h0_0008, 8);
    wait_cycles(8 * (6 + STAGING_CELLS));
    if (scoreboard.grant_cycles == 0) fail("no grants were seen before the ring reset");
    set_matching(1'b1);
    offset = OFFSET_RESET;
    wait_cycles(800);
    ring_write(HOP_QUADRANT_IN0_OUT0, ADDRESS_STATUS, 32'h0000_0008, 1'b1);
    poll_status(HOP_QUADRANT_IN0_OUT0, 17'h0, 8);
    drain();
  endtask

  // every register of the ring map
  task automatic run_ring_map();
    int tickets [16];
    bit came_back;
    logic ack;
    logic [31:0] result;
    longint release_edge;

    // identification and unknown addresses in the top node
    ring_read(HOP_TOP, ADDRESS_IDENT, 1'b1, IDENT);
    ring_write(HOP_TOP, ADDRESS_IDENT, 32'hffff_ffff, 1'b0);
    ring_read(HOP_TOP, ADDRESS_IDENT, 1'b1, IDENT);
    ring_read(HOP_TOP, 8'h01, 1'b0, 32'h0);
    ring_read(HOP_TOP, 8'hff, 1'b0, 32'h0);

    // arbiter control
    ring_read(0, ADDRESS_CONTROL, 1'b1, 32'h1);
    ring_write(0, ADDRESS_CONTROL, 32'h0, 1'b1);
    ring_read(0, ADDRESS_CONTROL, 1'b1, 32'h0);
    ring_write(0, ADDRESS_CONTROL, 32'hffff_ffff, 1'b1);
    ring_read(0, ADDRESS_CONTROL, 1'b1, 32'h1);
    ring_write(0, ADDRESS_CONTROL, 32'hffff_fffe, 1'b1);
    ring_read(0, ADDRESS_CONTROL, 1'b1, 32'h0);

    // arbiter offset, legal and illegal values
    ring_read(0, ADDRESS_OFFSET, 1'b1, OFFSET_RESET);
    for (int value = OFFSET_MIN; value <= OFFSET_MAX; value++) begin
      ring_write(0, ADDRESS_OFFSET, value, 1'b1);
      ring_read(0, ADDRESS_OFFSET, 1'b1, value);
    end
    for (int value = 0; value < 16; value++) begin
      if (value < OFFSET_MIN || value > OFFSET_MAX) begin
        ring_write(0, ADDRESS_OFFSET, value, 1'b0);
        ring_read(0, ADDRESS_OFFSET, 1'b1, OFFSET_MAX);
      end
    end
    ring_write(0, ADDRESS_OFFSET, 32'hffff_fff0 | OFFSET_MIN, 1'b1);
    ring_read(0, ADDRESS_OFFSET, 1'b1, OFFSET_MIN);
    ring_read(0, 8'h02, 1'b0, 32'h0);
    ring_write(0, 8'h02, 32'h1, 1'b0);
    ring_read(0, 8'h81, 1'b0, 32'h0);
    ring_read(0, ADDRESS_CONTROL, 1'b1, 32'h0);
    ring_read(0, ADDRESS_OFFSET, 1'b1, OFFSET_MIN);

    // quadrant status and unknown addresses
    for (int hop = 1; hop <= 4; hop++) begin
      ring_read(hop, ADDRESS_STATUS, 1'b1, 32'h0);
      ring_write(hop, ADDRESS_STATUS, 32'h0, 1'b1);
      ring_read(hop, 8'h01, 1'b0, 32'h0);
      ring_write(hop, 8'h01, 32'hffff_ffff, 1'b0);
      ring_read(hop, 8'hf0, 1'b0, 32'h0);
    end

    // messages for no node, and a burst of back-to-back messages
    @(posedge ring_clk);
    ring.issue(1'b0, 3'd6, 8'h00, 32'hcafe_0006, 1'b0, tickets[0]);
    ring.issue(1'b1, 3'd7, 8'h00, 32'hcafe_0007, 1'b1, tickets[1]);
    ring.issue(1'b0, 3'd7, 8'h01, 32'hcafe_0008, 1'b0, tickets[2]);
    for (int k = 3; k < 16; k++) begin
      ring.issue(k % 3 == 0, RING_HOP_BITS'(k % 6), 8'(k % 2), 32'h0000_0004 + k % 4, k % 2 == 1, tickets[k]);
    end
    for (int k = 0; k < 16; k++) begin
      ring.wait_ticket(tickets[k], came_back, ack, result);
      if (!came_back) fail($sformatf("burst message %0d was lost", k));
    end
    ring.wait_ticket(tickets[1], came_back, ack, result);
    if (ack !== 1'b1 || result !== 32'hcafe_0007) fail("a message for no node lost its ack or data");

    // the ring side stays available while the core is in reset
    @(negedge core_clk);
    core_rst_n = 1'b0;
    line_cards.reset_begin(cycle + 3);
    wait_ns(6.0 * RING_PERIOD);
    for (int hop = 1; hop <= 4; hop++) begin
      ring_read(hop, ADDRESS_STATUS, 1'b0, 32'h0);
      ring_write(hop, ADDRESS_STATUS, 32'h1_ffff, 1'b0);
    end
    ring_read(0, ADDRESS_CONTROL, 1'b1, 32'h0);
    ring_write(0, ADDRESS_OFFSET, 32'h5, 1'b1);
    ring_write(0, ADDRESS_CONTROL, 32'h1, 1'b1);
    ring_read(0, ADDRESS_OFFSET, 1'b1, 32'h5);
    ring_read(HOP_TOP, ADDRESS_IDENT, 1'b1, IDENT);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    release_edge = cycle + 1;
    slot_origin = cycle + 3;
    line_cards.reset_release(release_edge);
    holdoff_edge_cells(release_edge, 1, -1);
    offset = 5;
    wait_ns(6.0 * RING_PERIOD);
    for (int hop = 1; hop <= 4; hop++) begin
      ring_read(hop, ADDRESS_STATUS, 1'b1, 32'h0);
    end

    // the core took the values written during its reset
    set_delays(1, 8 * 5 - 11, 0);
    wait_cycles(8 * STAGING_CELLS);
    for (int k = 0; k < 8; k++) begin
      line_cards.add_cells(k * 4, (k * 9 + 2) % PORTS, 1);
      wait_cycles(5);
    end
    wait_cycles(8 * 10);
    drain();
  endtask

  // schedule_offset at its least and largest values, changed by the stated procedure
  task automatic run_offset();
    set_offset(OFFSET_MIN);
    set_delays(8 * OFFSET_MIN - 16, 8 * OFFSET_MIN - 11, 0);
    random_traffic(50, 3, 8);
    wait_cycles(8 * (STAGING_CELLS + 60));

    // procedure: disable, wait for the delay line, write, enable
    set_matching(1'b0);
    wait_cycles(8 * (OFFSET_MIN + 2));
    set_offset(OFFSET_MAX);
    set_delays(8 * OFFSET_MAX - 30, 8 * OFFSET_MAX - 11, 20);
    set_matching(1'b1);
    wait_cycles(8 * 70);

    // a write under traffic holds matching until the delay line is empty
    set_delays(1, 8 * 5 - 11, 10);
    ring_write(0, ADDRESS_OFFSET, 5, 1'b1);
    offset = 5;
    wait_cycles(8 * 40);

    // back down to the least value by the procedure
    set_matching(1'b0);
    wait_cycles(8 * 7);
    set_offset(OFFSET_MIN);
    set_delays(1, 8 * OFFSET_MIN - 11, 0);
    set_matching(1'b1);
    wait_cycles(8 * 40);
    ring_read(0, ADDRESS_OFFSET, 1'b1, OFFSET_MIN);
    drain();
  endtask

  // wait for a number of grants to one input, counted from the start of its history
  task automatic wait_grants(input int source, input int count, input int bound_cycles);
    int waited;
    waited = 0;
    while (line_cards.grant_history[source].size() < count && waited < bound_cycles) begin
      wait_cycles(8);
      waited += 8;
    end
    if (line_cards.grant_history[source].size() < count) fail($sformatf("input %0d got %0d grants, %0d awaited", source, line_cards.grant_history[source].size(), count));
  endtask

  // cells must keep flowing on an input after its lane was recovered
  task automatic check_flow(input int source, input int delivered_before, input int least);
    int delivered;
    delivered = scoreboard.delivered_from[source] - delivered_before;
    $display("input %0d: %0d cells delivered after the recovery", source, delivered);
    if (delivered < least) fail($sformatf("input %0d delivered %0d cells after the recovery, at least %0d expected", source, delivered, least));
  endtask

  // long links under the last-cell rule at the largest offset, then one card on the naive rule
  task automatic run_long_link();
    int naive_input;
    int naive_output;
    int waited;
    int delivered_before;
    int errors_before;
    int grants_before;
    int cells_before;
    int missing_before;
    naive_input = 12;
    naive_output = 21;
    grants_before = line_cards.grants_seen;
    cells_before = scoreboard.cells_delivered;
    errors_before = line_cards.errors;
    line_cards.link_delay = 10;
    set_offset(OFFSET_MAX);
    $display("link delay 10 cycles each way, D = %0d: %0d cycles from grant to first beat at the card", offset, 8 * offset - 11 - 20);
    set_delays(1, 8 * OFFSET_MAX - 11, 10);
    line_cards.pair_traffic = 1'b1;
    random_traffic(60, 2, 4);
    wait_cycles(2400);
    drain();
    $display("last-cell rule over the long link: %0d grants, %0d cells delivered, %0d line card errors",
             line_cards.grants_seen - grants_before, scoreboard.cells_delivered - cells_before, line_cards.errors - errors_before);
    if (line_cards.grants_seen - grants_before < 500) fail($sformatf("only %0d grants under the long link", line_cards.grants_seen - grants_before));

    // A card that clears its bit only when it sees its last grant leaves the bit in the
    // snapshots taken while that grant and the clear cross the link. The bench must report
    // the grants that find no cell; only then does this part pass.
    $display("naive rule on input %0d: two cells for output %0d", naive_input, naive_output);
    errors_before = line_cards.errors;
    missing_before = line_cards.missing_cell_grants;
    line_cards.naive_rule[naive_input] = 1'b1;
    line_cards.expect_missing[naive_input] = 1'b1;
    line_cards.fault_window[naive_input] = 1'b1;
    if (!revision_b0) scoreboard.late_slots_allowed = 1'b1;
    line_cards.add_cells(naive_input, naive_output, 2);
    waited = 0;
    while (line_cards.missing_cell_grants == missing_before && waited < 600) begin
      wait_cycles(8);
      waited += 8;
    end
    wait_cycles(8 * 8);
    line_cards.naive_rule[naive_input] = 1'b0;
    if (line_cards.missing_cell_grants == missing_before) begin
      fail("the naive card was never granted without a cell, or the bench missed it");
    end else begin
      $display("expected failure detected: %0d grants without a cell for the naive card", line_cards.missing_cell_grants - missing_before);
    end
    if (line_cards.errors != errors_before) fail("the naive card's grants were reported as line card errors");

    // the extra grants left its lane behind, so recover it and send normal cells
    set_matching(1'b0);
    line_cards.fault_window[naive_input] = 1'b0;
    line_cards.expect_missing[naive_input] = 1'b0;
    wait_cycles(8 * (offset + 2));
    scoreboard.late_slots_allowed = 1'b0;
    set_matching(1'b1);
    ring_write(HOP_QUADRANT_IN0_OUT1, ADDRESS_STATUS, 32'h3_0000, 1'b1);
    poll_status(HOP_QUADRANT_IN0_OUT1, 18'h0, 8);
    delivered_before = scoreboard.delivered_from[naive_input];
    line_cards.add_cells(naive_input, naive_output, 2);
    line_cards.add_cells(naive_input, 4, 1);
    wait_sent(naive_input);
    wait_cycles(8 * (offset + 4));
    check_flow(naive_input, delivered_before, 3);
    drain();
  endtask

  // first sequence number, from the card's next one, whose beat 7 names the output within its half
  function automatic int sequence_naming(input int source, input int destination);
    int number;
    logic [63:0] word;
    number = line_cards.sequence_counter[source];
    word = mix_word(source, number, CELL_BEATS - 1);
    while (int'(word[3:0]) != destination % QUADRANT_PORTS) begin
      number++;
      word = mix_word(source, number, CELL_BEATS - 1);
    end
    return number;
  endfunction

  // One input in each quadrant whose link stops delivering cells while it keeps being granted.
  // Each lane last reads a cell whose beat 7 names the lane's output, so that its late slots
  // pass the destination check and only the lost lane can set the lane fault.
  task automatic run_lost_lane();
    int victims [4];
    int victim_outputs [4];
    int first [4];
    int delivered_before [4];
    int drops_before [4];
    int victim;
    int half;
    int fault_grants;
    int late_sent_before;
    int late_suppressed_before;
    int late_seen_before;
    int suppressed_before;
    int realigns_before;
    longint expected_lost;
    logic [17:0] late_bit;
    victims = '{6, 21, 13, 28};
    victim_outputs = '{9, 2, 26, 19};
    late_bit = revision_b0 ? 18'h1_0000 : 18'h0;
    set_delays(1, 8 * OFFSET_RESET - 11, 10);
    random_traffic(30, 2, 6);
    for (int v = 0; v < 4; v++) begin
      victim = victims[v];
      delivered_before[v] = scoreboard.delivered_from[victim];
      drops_before[v] = line_cards.dropped_grant_cycle[victim].size();
      line_cards.traffic_on[victim] = 1'b0;
      for (int i = 0; i < PORTS; i++) line_cards.output_allow[i][victim_outputs[v]] = 1'b0;
      line_cards.backlog[victim] = 1'b1;
      line_cards.backlog_mask[victim] = 32'h1 << victim_outputs[v];
    end
    wait_cycles(8 * STAGING_CELLS + 200);
    for (int v = 0; v < 4; v++) begin
      if (scoreboard.delivered_from[victims[v]] == delivered_before[v]) fail($sformatf("input %0d delivered nothing before its link failed", victims[v]));
    end

    // end each backlog with a cell whose last word names the output
    for (int v = 0; v < 4; v++) line_cards.stop_backlog(victims[v]);
    for (int v = 0; v < 4; v++) begin
      while (line_cards.draining[victims[v]]) wait_cycles(8);
      wait_sent(victims[v]);
    end
    for (int v = 0; v < 4; v++) begin
      line_cards.sequence_counter[victims[v]] = sequence_naming(victims[v], victim_outputs[v]);
      line_cards.add_cells(victims[v], victim_outputs[v], 1);
    end
    for (int v = 0; v < 4; v++) wait_sent(victims[v]);
    wait_cycles(8 * (offset + 3));

    // the links drop N-1 cells, whose slots are late without losing the lanes
    late_sent_before = model.late_slots_sent;
    late_suppressed_before = model.late_slots_suppressed;
    late_seen_before = scoreboard.late_slots_seen;
    suppressed_before = model.cells_suppressed;
    if (!revision_b0) scoreboard.late_slots_allowed = 1'b1;
    for (int v = 0; v < 4; v++) begin
      first[v] = line_cards.grant_history[victims[v]].size();
      line_cards.fault_window[victims[v]] = 1'b1;
      line_cards.link_down[victims[v]] = 1'b1;
      line_cards.add_cells(victims[v], victim_outputs[v], STAGING_CELLS - 1);
    end
    $display("links of inputs %0d, %0d, %0d and %0d down in cycle %0d", victims[0], victims[1], victims[2], victims[3], cycle);
    for (int v = 0; v < 4; v++) wait_grants(victims[v], first[v] + STAGING_CELLS - 1, 600);
    wait_cycles(8 * (offset + 6));
    for (int v = 0; v < 4; v++) begin
      if (model.lane_lost[victims[v]][victim_outputs[v] / QUADRANT_PORTS]) fail($sformatf("lane of input %0d lost before its N-th late slot", victims[v]));
    end
    if (model.cells_suppressed != suppressed_before) fail("a late slot was suppressed, so the lost lanes would not be the only lane faults");
    for (int hop = 1; hop <= 4; hop++) poll_status(hop, late_bit, 2);

    // the read index stops at the slot of the N-th cell that never came
    for (int v = 0; v < 4; v++) line_cards.add_cells(victims[v], victim_outputs[v], 3);
    for (int v = 0; v < 4; v++) begin
      victim = victims[v];
      half = victim_outputs[v] / QUADRANT_PORTS;
      wait_grants(victim, first[v] + STAGING_CELLS, 400);
      expected_lost = line_cards.grant_history[victim][first[v] + STAGING_CELLS - 1] + 8 * offset + 1;
      while (cycle <= expected_lost + 1) wait_cycles(1);
      $display("lane of input %0d lost at edge %0d in the model (%0d lane losses), expected at the slot start %0d", victim,
               model.lost_edge[victim][half], model.lane_losses, expected_lost);
      if (model.lost_edge[victim][half] != expected_lost) fail($sformatf("lane of input %0d lost at edge %0d, expected %0d", victim, model.lost_edge[victim][half], expected_lost));
    end
    for (int hop = 1; hop <= 4; hop++) poll_status(hop, late_bit | 18'h2_0000, 8);

    // cells that arrive while the lane is lost are dropped
    for (int v = 0; v < 4; v++) wait_sent(victims[v]);
    for (int v = 0; v < 4; v++) begin
      line_cards.link_down[victims[v]] = 1'b0;
      line_cards.add_cells(victims[v], victim_outputs[v], 2);
    end
    $display("links back in cycle %0d", cycle);
    for (int v = 0; v < 4; v++) wait_sent(victims[v]);
    wait_cycles(8 * 12);
    for (int v = 0; v < 4; v++) begin
      if (line_cards.dropped_grant_cycle[victims[v]].size() - drops_before[v] != STAGING_CELLS + 2) begin
        fail($sformatf("input %0d: %0d cells dropped by the link, %0d expected", victims[v],
                       line_cards.dropped_grant_cycle[victims[v]].size() - drops_before[v], STAGING_CELLS + 2));
      end
      if (!model.lane_lost[victims[v]][victim_outputs[v] / QUADRANT_PORTS]) fail($sformatf("the lane of input %0d left the lost state without a realignment", victims[v]));
    end

    // recovery: matching off for D+2 slots, on again, then clear the flags
    realigns_before = model.realign_count;
    set_matching(1'b0);
    fault_grants = 0;
    for (int v = 0; v < 4; v++) begin
      line_cards.fault_window[victims[v]] = 1'b0;
      fault_grants += line_cards.grant_history[victims[v]].size() - first[v];
    end
    wait_cycles(8 * (offset + 2));
    scoreboard.late_slots_allowed = 1'b0;
    set_matching(1'b1);
    if (model.realign_count == realigns_before) fail("no realignment recovered the lanes");
    for (int v = 0; v < 4; v++) begin
      if (model.lane_lost[victims[v]][victim_outputs[v] / QUADRANT_PORTS]) fail($sformatf("the lane of input %0d is still lost", victims[v]));
    end
    for (int hop = 1; hop <= 4; hop++) ring_write(hop, ADDRESS_STATUS, 32'h3_0000, 1'b1);
    for (int hop = 1; hop <= 4; hop++) poll_status(hop, 18'h0, 8);

    // every slot of the lanes from the first missing cell on was late, and each passed the check
    if (!revision_b0) begin
      $display("late slots of the failed links: %0d granted, %0d sent with a stale word, %0d suppressed", fault_grants,
               model.late_slots_sent - late_sent_before, model.late_slots_suppressed - late_suppressed_before);
      if (model.late_slots_sent - late_sent_before + model.late_slots_suppressed - late_suppressed_before != fault_grants) begin
        fail("the late slots checked at the quadrant output do not match the grants without cells");
      end
      if (model.late_slots_suppressed != late_suppressed_before) fail("a late slot of a failed link was suppressed");
      if (scoreboard.late_slots_seen - late_seen_before != model.late_slots_sent - late_sent_before) begin
        fail("the stale slots seen at egress do not match those that passed the destination check");
      end
    end

    // normal traffic on the inputs afterwards
    for (int v = 0; v < 4; v++) begin
      delivered_before[v] = scoreboard.delivered_from[victims[v]];
      line_cards.backlog_mask[victims[v]] = 32'h1 << victim_outputs[v];
      line_cards.backlog[victims[v]] = 1'b1;
    end
    wait_cycles(400);
    for (int v = 0; v < 4; v++) check_flow(victims[v], delivered_before[v], 20);
    drain();
  endtask

  // Send N+2 extra cells with the lane's FIFO empty, so that the last two meet a full FIFO
  // and are discarded with the overflow flag. The card holds its requests meanwhile, because
  // a granted cell queued behind the burst would start past its allowance.
  task automatic extra_cells_at_full_fifo(input int source, input int hop, input int extra_output, input int granted_output);
    int half;
    int extra;
    logic [17:0] overflow_bit;
    logic [PORTS-1:0] mask;
    int full_before;
    int suppressed_before;
    int excused_before;
    int delivered_before;
    int realigns_before;
    half = extra_output / QUADRANT_PORTS;
    extra = STAGING_CELLS + 2;
    overflow_bit = 18'h1 << (source % QUADRANT_PORTS);
    mask = line_cards.backlog_mask[source];

    // hold the requests until the last granted slot has read the FIFO empty
    line_cards.stop_backlog(source);
    while (line_cards.draining[source]) wait_cycles(8);
    wait_sent(source);
    wait_cycles(8 * (offset + 2));

    // the burst, with no grant for the lane
    full_before = model.full_drops[source][half];
    suppressed_before = model.cells_suppressed;
    excused_before = scoreboard.excused_from[source];
    line_cards.fault_window[source] = 1'b1;
    line_cards.send_unrequested(source, extra_output, extra);
    wait_sent(source);
    wait_cycles(16);
    $display("input %0d: %0d extra cells for output %0d, %0d discarded at a full FIFO", source, extra, extra_output,
             model.full_drops[source][half] - full_before);
    if (model.full_drops[source][half] - full_before != extra - STAGING_CELLS) fail("the FIFO did not fill with exactly N extra cells");
    poll_status(hop, overflow_bit, 8);

    // four grants for the lane read the first four extra cells, and each is suppressed
    line_cards.add_cells(source, granted_output, 4);
    wait_sent(source);
    wait_cycles(8 * (offset + 3));
    $display("input %0d: %0d cells suppressed after four grants", source, model.cells_suppressed - suppressed_before);
    if (model.cells_suppressed - suppressed_before != 4) fail("the four grants did not each read a stored extra cell");
    if (scoreboard.excused_from[source] != excused_before) fail("a shifted cell left the slice");
    poll_status(hop, overflow_bit | 18'h2_0000, 8);

    // recovery, then the backlog again
    realigns_before = model.realign_count;
    set_matching(1'b0);
    line_cards.fault_window[source] = 1'b0;
    wait_cycles(8 * (offset + 2));
    set_matching(1'b1);
    if (model.realign_count == realigns_before) fail("no realignment emptied the FIFO of the extra cells");
    ring_write(hop, ADDRESS_STATUS, {14'b0, overflow_bit | 18'h2_0000}, 1'b1);
    poll_status(hop, 18'h0, 8);
    delivered_before = scoreboard.delivered_from[source];
    line_cards.backlog_mask[source] = mask;
    line_cards.backlog[source] = 1'b1;
    wait_cycles(400);
    check_flow(source, delivered_before, 20);
  endtask

  // hop of the quadrant of an input half and an output half
  function automatic int quadrant_hop(input int input_half, input int output_half);
    if (input_half == 0) return output_half == 0 ? HOP_QUADRANT_IN0_OUT0 : HOP_QUADRANT_IN0_OUT1;
    return output_half == 0 ? HOP_QUADRANT_IN1_OUT0 : HOP_QUADRANT_IN1_OUT1;
  endfunction

  // A dropped cell and an extra cell, each shifting every later cell of its lane. The seed
  // picks the two quadrants, in0_out0 and in1_out1 for seed 1, so that the seeds of the run
  // list cover every quadrant for both faults.
  task automatic run_misroute();
    int dropping;
    int adding;
    int drop_half;
    int add_half;
    int drop_hop;
    int add_hop;
    int suppressed_before;
    int dropping_before;
    int adding_before;
    int link_drops_before;
    int dropping_excused;
    int adding_excused;
    logic [PORTS-1:0] reserved;
    logic [17:0] expected [1:4];
    case (seed % 4)
      1: begin dropping = 9; drop_half = 0; adding = 22; add_half = 1; end
      2: begin dropping = 25; drop_half = 0; adding = 6; add_half = 1; end
      3: begin dropping = 9; drop_half = 1; adding = 22; add_half = 0; end
      default: begin dropping = 25; drop_half = 1; adding = 6; add_half = 0; end
    endcase
    drop_hop = quadrant_hop(dropping / QUADRANT_PORTS, drop_half);
    add_hop = quadrant_hop(adding / QUADRANT_PORTS, add_half);
    reserved = (32'he << (QUADRANT_PORTS * drop_half)) | (32'he << (QUADRANT_PORTS * add_half));
    $display("misroute: input %0d drops a cell in hop %0d, input %0d adds one in hop %0d", dropping, drop_hop, adding, add_hop);
    dropping_before = scoreboard.delivered_from[dropping];
    adding_before = scoreboard.delivered_from[adding];
    dropping_excused = scoreboard.excused_from[dropping];
    adding_excused = scoreboard.excused_from[adding];
    link_drops_before = line_cards.cells_dropped;
    set_delays(1, 4, 0);
    random_traffic(30, 2, 6);
    line_cards.traffic_on[dropping] = 1'b0;
    line_cards.traffic_on[adding] = 1'b0;
    for (int i = 0; i < PORTS; i++) line_cards.output_allow[i] = line_cards.output_allow[i] & ~reserved;
    line_cards.backlog[dropping] = 1'b1;
    line_cards.backlog_mask[dropping] = 32'he << (QUADRANT_PORTS * drop_half);
    line_cards.backlog[adding] = 1'b1;
    line_cards.backlog_mask[adding] = 32'he << (QUADRANT_PORTS * add_half);
    wait_cycles(300);
    if (scoreboard.delivered_from[dropping] == dropping_before || scoreboard.delivered_from[adding] == adding_before) begin
      fail("the victims delivered nothing before the faults");
    end

    // drop the next cell granted for the first output of the group, and slip in a cell nobody granted
    suppressed_before = model.cells_suppressed;
    if (!revision_b0) scoreboard.late_slots_allowed = 1'b1;
    line_cards.fault_window[dropping] = 1'b1;
    line_cards.drop_output[dropping] = QUADRANT_PORTS * drop_half + 1;
    line_cards.drop_count[dropping] = 1;
    line_cards.fault_window[adding] = 1'b1;
    line_cards.send_unrequested(adding, QUADRANT_PORTS * add_half + 4, 1);
    wait_cycles(8 * 24);
    if (line_cards.cells_dropped - link_drops_before != 1) begin
      fail($sformatf("%0d cells dropped by the link, 1 expected", line_cards.cells_dropped - link_drops_before));
    end
    dropping_excused = scoreboard.excused_from[dropping] - dropping_excused;
    adding_excused = scoreboard.excused_from[adding] - adding_excused;
    $display("after the faults: %0d cells suppressed by the destination check, %0d cells of input %0d and %0d of input %0d delivered",
             model.cells_suppressed - suppressed_before, dropping_excused, dropping, adding_excused, adding);
    // The dropping lane comes back in step by itself once its FIFO is empty at one of its
    // slots, so its later cells may leave. The scoreboard holds each to its own output.
    if (adding_excused != 0) fail("a shifted cell left the slice");
    if (model.cells_suppressed - suppressed_before < 20) fail("too few cells were suppressed for the shift");

    // recovery, then the flags: only the two faulted quadrants, and a late slot in B0 where the cell was lost
    set_matching(1'b0);
    dropping_before = line_cards.grant_history[dropping].size();
    adding_before = line_cards.grant_history[adding].size();
    line_cards.fault_window[dropping] = 1'b0;
    line_cards.fault_window[adding] = 1'b0;
    wait_cycles(8 * (offset + 2));
    scoreboard.late_slots_allowed = 1'b0;
    set_matching(1'b1);
    for (int hop = 1; hop <= 4; hop++) expected[hop] = 18'h0;
    expected[drop_hop] = revision_b0 ? 18'h3_0000 : 18'h2_0000;
    expected[add_hop] = 18'h2_0000;
    for (int hop = 1; hop <= 4; hop++) poll_status(hop, expected[hop], expected[hop] == 18'h0 ? 1 : 8);
    ring_write(drop_hop, ADDRESS_STATUS, 32'h3_0000, 1'b1);
    ring_write(add_hop, ADDRESS_STATUS, 32'h3_0000, 1'b1);
    poll_status(drop_hop, 18'h0, 8);
    poll_status(add_hop, 18'h0, 8);

    // normal traffic on both inputs afterwards
    dropping_before = scoreboard.delivered_from[dropping];
    adding_before = scoreboard.delivered_from[adding];
    wait_cycles(400);
    check_flow(dropping, dropping_before, 20);
    check_flow(adding, adding_before, 20);

    // the extra-cell fault again, now with enough cells to fill the FIFO
    extra_cells_at_full_fifo(adding, add_hop, QUADRANT_PORTS * add_half + 4, QUADRANT_PORTS * add_half + 1);
    drain();
  endtask

  // Requests held by backlogged cards, with their grants counted. Loops over the requests run
  // to the variable pattern_count, because Verilator unrolls loops with a constant bound, and
  // nested ones over all ports multiply the bench's build time several times over.
  localparam int PATTERN_REQUESTS = 16;
  bit watch_pattern;
  int pattern_count;
  int pattern_input [PATTERN_REQUESTS];
  int pattern_output [PATTERN_REQUESTS];
  int pattern_bound [PATTERN_REQUESTS];
  int pattern_grants [PATTERN_REQUESTS];
  longint pattern_deadline [PATTERN_REQUESTS];
  bit pattern_missed [PATTERN_REQUESTS];
  longint pattern_count_from;

  // In B0 a request of the pattern must be granted by its deadline, which moves to
  // k_o * k_max slots after each grant.
  always @(negedge core_clk) begin
    int i;
    int o;
    if (watch_pattern) begin
      for (int r = 0; r < pattern_count; r++) begin
        i = pattern_input[r];
        o = pattern_output[r];
        if (grant_valid[i] && int'(grant_output[i*PORT_BITS +: PORT_BITS]) == o) begin
          if (cycle >= pattern_count_from) pattern_grants[r]++;
          pattern_deadline[r] = cycle + 8 * pattern_bound[r];
        end else if (revision_b0 && cycle > pattern_deadline[r] && !pattern_missed[r]) begin
          pattern_missed[r] = 1'b1;
          fail($sformatf("request (%0d, %0d) not granted by cycle %0d, with a bound of %0d slots", i, o,
                         pattern_deadline[r], pattern_bound[r]));
        end
      end
    end
  end

  // Input 2 requests outputs 4, 5, 7 and 9, input 4 requests 4, 7 and 9, and input 9 requests
  // 9, with a copy of the pattern 16 ports higher. In A0 the pointers that move in later
  // iterations keep passing over input 2 at output 9, so that request is never granted. In B0
  // each request (i, o) is granted within k_o * k_max slots.
  task automatic run_starvation();
    int base [8][2];
    int victims [2];
    int requesters;
    int widest;
    int width;
    longint start;
    base = '{'{2, 4}, '{2, 5}, '{2, 7}, '{2, 9}, '{4, 4}, '{4, 7}, '{4, 9}, '{9, 9}};
    victims = '{3, 11};
    pattern_count = PATTERN_REQUESTS;
    for (int r = 0; r < pattern_count; r++) begin
      pattern_input[r] = base[r % 8][0] + QUADRANT_PORTS * (r / 8);
      pattern_output[r] = base[r % 8][1] + QUADRANT_PORTS * (r / 8);
      pattern_grants[r] = 0;
      pattern_missed[r] = 1'b0;
    end

    // bound of each request: requesters of its output times the most outputs any of them requests
    for (int r = 0; r < pattern_count; r++) begin
      requesters = 0;
      widest = 0;
      for (int q = 0; q < pattern_count; q++) begin
        if (pattern_output[q] == pattern_output[r]) begin
          requesters++;
          width = 0;
          for (int t = 0; t < pattern_count; t++) width += int'(pattern_input[t] == pattern_input[q]);
          if (width > widest) widest = width;
        end
      end
      pattern_bound[r] = requesters * widest;
    end

    // Each card sets one bit a cycle, so every bit is in the matrix within 6 cycles and in a
    // snapshot within 14.
    set_delays(1, 8 * OFFSET_RESET - 11, 0);
    start = cycle;
    pattern_count_from = start + 8 * 40;
    for (int r = 0; r < pattern_count; r++) begin
      pattern_deadline[r] = start + 14 + 8 * pattern_bound[r] - 1;
      line_cards.backlog[pattern_input[r]] = 1'b1;
      line_cards.backlog_mask[pattern_input[r]][pattern_output[r]] = 1'b1;
    end
    watch_pattern = 1'b1;
    wait_cycles(8 * 100);
    watch_pattern = 1'b0;

    // grants counted over the last 60 slots
    for (int r = 0; r < pattern_count; r++) begin
      $display("request (%0d, %0d): %0d grants in 60 slots, bound %0d slots", pattern_input[r], pattern_output[r], pattern_grants[r],
               pattern_bound[r]);
      if (pattern_grants[r] == 0 && (revision_b0 || r % 8 != victims[0])) begin
        fail($sformatf("request (%0d, %0d) was not granted in 60 slots", pattern_input[r], pattern_output[r]));
      end
    end
    for (int v = 0; v < 2; v++) begin
      if (!revision_b0 && pattern_grants[victims[v]] != 0) begin
        fail($sformatf("A0 granted request (%0d, %0d), which its pointers must starve", pattern_input[victims[v]], pattern_output[victims[v]]));
      end
      if (revision_b0 && pattern_grants[victims[v]] < 60 / pattern_bound[victims[v]]) begin
        fail($sformatf("B0 granted request (%0d, %0d) %0d times in 60 slots, at least %0d expected", pattern_input[victims[v]],
                       pattern_output[victims[v]], pattern_grants[victims[v]], 60 / pattern_bound[victims[v]]));
      end
    end
    $display("FIGURE starved_grants %0d", pattern_grants[victims[0]] + pattern_grants[victims[1]]);
    drain();
  endtask

  // one input and output for a late slot in each quadrant, by hop
  int late_input [1:4];
  int late_output [1:4];

  task automatic choose_late_lanes();
    late_input = '{10, 27, 20, 3};
    late_output = '{24, 30, 12, 5};
    for (int hop = 1; hop <= 4; hop++) begin
      line_cards.traffic_on[late_input[hop]] = 1'b0;
      for (int i = 0; i < PORTS; i++) line_cards.output_allow[i][late_output[hop]] = 1'b0;
    end
  endtask

  // Grant one cell that the card sends extra cycles past its allowance, too late for its
  // slot. In B0 the slot shows nothing at egress.
  task automatic late_cell_slot(input int source, input int destination, input int extra);
    int granted_before;
    int shown;
    longint slot_start;
    wait_sent(source);
    granted_before = line_cards.grant_history[source].size();
    line_cards.late_next[source] = 1'b1;
    line_cards.late_extra[source] = extra;
    line_cards.add_cells(source, destination, 1);
    wait_grants(source, granted_before + 1, 200);
    slot_start = line_cards.grant_history[source][granted_before] + 8 * offset + 1;
    while (cycle < slot_start + 5) @(negedge core_clk);
    shown = 0;
    repeat (CELL_BEATS) begin
      shown += int'(egress_valid[destination]);
      @(negedge core_clk);
    end
    $display("late slot of input %0d at output %0d from edge %0d: %0d beats shown", source, destination, slot_start, shown);
    if (revision_b0 && shown != 0) fail($sformatf("late slot of input %0d at output %0d shows %0d beats in B0", source, destination, shown));
    wait_sent(source);
  endtask

  // late slot on the chosen lane of one quadrant
  task automatic late_slot(input int hop);
    late_cell_slot(late_input[hop], late_output[hop], 2);
  endtask

  // read STATUS of every quadrant, each flag in the core for long enough to be seen
  task automatic check_all_status(input logic [17:0] expected [1:4]);
    settle();
    for (int hop = 1; hop <= 4; hop++) ring_read(hop, ADDRESS_STATUS, 1'b1, {14'b0, expected[hop]});
  endtask

  // One late cell on a lane, followed by a normal cell. The late cell must set the late-cell
  // flag of the lane's quadrant and not that of the quadrant with the other output half, and
  // a write of one must clear the flag again.
  task automatic late_lane(input int source, input int output_half);
    int hop;
    int other_hop;
    string subject;
    logic [17:0] late_bit;
    hop = quadrant_hop(source / QUADRANT_PORTS, output_half);
    other_hop = quadrant_hop(source / QUADRANT_PORTS, 1 - output_half);
    subject = $sformatf("late cell on lane %0d of hop %0d (input %0d)", source % QUADRANT_PORTS, hop, source);
    late_bit = revision_b0 ? 18'h1_0000 : 18'h0;

    // Send the late cell 12 cycles past its allowance, so that its sop is decided after S.
    // Two cycles, as in the first part, make a cell that completes in its slot, which the
    // write controller stores instead of taking its late case.
    late_cell_slot(source, late_output[hop], 12);
    line_cards.add_cells(source, late_output[hop], 1);

    // check the flag of this quadrant alone
    poll_status(hop, late_bit, 8, subject);
    poll_status(other_hop, 18'h0, 1, subject);

    // clear it for the next lane
    ring_write(hop, ADDRESS_STATUS, 32'h0001_0000, 1'b1);
    poll_status(hop, 18'h0, 8, subject);
  endtask

  // Every lane of one input half, in both output halves. The lane's next cell must still be
  // delivered, since the late cell advances the write index without being stored.
  task automatic late_every_lane(input int input_half);
    int source;
    int delivered_before;
    int delivered;
    bit traffic_before;
    for (int lane = 0; lane < QUADRANT_PORTS; lane++) begin
      source = input_half * QUADRANT_PORTS + lane;

      // Stop the random cells of the input and let its last ones leave, so that the count of
      // cells delivered from it starts from the two lanes alone.
      traffic_before = line_cards.traffic_on[source];
      line_cards.traffic_on[source] = 1'b0;
      wait_sent(source);
      wait_cycles(8 * (offset + 3));
      delivered_before = scoreboard.delivered_from[source];

      for (int output_half = 0; output_half < 2; output_half++) late_lane(source, output_half);

      // count the cells delivered after the late ones
      wait_sent(source);
      wait_cycles(8 * (offset + 3));
      delivered = scoreboard.delivered_from[source] - delivered_before;
      if (delivered != 2) fail($sformatf("input %0d delivered %0d cells after its two late ones, 2 expected", source, delivered));
      line_cards.traffic_on[source] = traffic_before;
    end
  endtask

  // A late slot in each quadrant in turn sets that quadrant's late-cell flag and no other.
  // The flag stays through normal slots, reads and writes of zero to it, and clears on a
  // write of one to bit 16. Then each of the 64 lanes sets its own quadrant's flag.
  task automatic run_late_flag();
    logic [17:0] expected [1:4];
    set_delays(1, 8 * OFFSET_RESET - 11, 10);
    random_traffic(30, 2, 6);
    choose_late_lanes();
    scoreboard.late_slots_allowed = !revision_b0;
    wait_cycles(200);
    for (int hop = 1; hop <= 4; hop++) expected[hop] = 18'h0;
    check_all_status(expected);
    for (int hop = 4; hop >= 1; hop--) begin
      late_slot(hop);
      poll_status(hop, revision_b0 ? 18'h1_0000 : 18'h0, 8);
      expected[hop] = revision_b0 ? 18'h1_0000 : 18'h0;
      check_all_status(expected);

      // sticky through normal slots of the same lane
      line_cards.add_cells(late_input[hop], late_output[hop], 3);
      wait_sent(late_input[hop]);
      wait_cycles(8 * (offset + 3));
      check_all_status(expected);

      // writes that leave bit 16 at zero keep the flag
      ring_write(hop, ADDRESS_STATUS, 32'hfffe_ffff, 1'b1);
      ring_write(hop, ADDRESS_STATUS, 32'h0, 1'b1);
      check_all_status(expected);

      // a write of one clears it
      ring_write(hop, ADDRESS_STATUS, 32'h0001_0000, 1'b1);
      poll_status(hop, 18'h0, 8);
      expected[hop] = 18'h0;
      check_all_status(expected);
    end
    if (line_cards.late_cells_granted() != 4) fail("not every quadrant had its late slot");

    // Make every lane of every quadrant late in turn. The two input halves run side by side,
    // since they share no input, quadrant or late output.
    $display("part late cell on every lane");
    fork
      late_every_lane(0);
      late_every_lane(1);
    join
    check_all_status(expected);
    $display("late slots: %0d granted, %0d seen at egress", line_cards.late_cells_granted(), scoreboard.late_slots_seen);
    if (line_cards.late_cells_granted() != 4 + 2 * PORTS) fail("not every lane had its late slot");
    if (revision_b0 && scoreboard.late_slots_seen != 0) fail("a late slot went out with valid high in B0");
    scoreboard.late_slots_allowed = 1'b0;
    drain();
  endtask

  // the late-cell flag under a core reset alone and a ring reset alone, in mid-traffic
  task automatic run_late_flag_resets();
    logic [17:0] expected [1:4];
    logic [17:0] late_bit;
    longint release_edge;
    int tickets [1:4];
    bit came_back;
    logic ack;
    logic [31:0] result;
    late_bit = revision_b0 ? 18'h1_0000 : 18'h0;
    set_delays(1, 8 * OFFSET_RESET - 11, 10);
    random_traffic(40, 3, 8);
    choose_late_lanes();
    scoreboard.late_slots_allowed = !revision_b0;
    wait_cycles(200);

    // set the flag in every quadrant
    for (int hop = 4; hop >= 1; hop--) late_slot(hop);
    for (int hop = 1; hop <= 4; hop++) expected[hop] = late_bit;
    for (int hop = 1; hop <= 4; hop++) poll_status(hop, expected[hop], 8);

    // A core reset alone clears every flag. STATUS is refused while the core is in reset,
    // and read again from the first ring cycle after the reset ends.
    $display("part core reset with the flags set");
    @(negedge core_clk);
    core_rst_n = 1'b0;
    line_cards.reset_begin(cycle + 3);
    $display("core reset asserted in cycle %0d", cycle);
    wait_ns(6.0 * RING_PERIOD);
    for (int hop = 1; hop <= 4; hop++) ring_read(hop, ADDRESS_STATUS, 1'b0, 32'h0);
    ring_write(HOP_QUADRANT_IN0_OUT0, ADDRESS_STATUS, 32'h1_0000, 1'b0);
    ring_read(0, ADDRESS_CONTROL, 1'b1, 32'h1);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    release_edge = cycle + 1;
    slot_origin = cycle + 3;
    line_cards.reset_release(release_edge);
    holdoff_edge_cells(release_edge, 1, -1);
    $display("core reset released, sampled high at edge %0d", release_edge);
    @(posedge ring_clk);
    for (int hop = 1; hop <= 4; hop++) ring.issue(1'b0, RING_HOP_BITS'(hop), ADDRESS_STATUS, 32'h0, 1'b0, tickets[hop]);
    for (int hop = 1; hop <= 4; hop++) begin
      ring.wait_ticket(tickets[hop], came_back, ack, result);
      if (!came_back) fail($sformatf("STATUS read of hop %0d after the core reset was lost", hop));
      if (ack === 1'b1 && result[16] !== 1'b0) fail($sformatf("hop %0d reads a late flag after the core reset", hop));
    end
    for (int hop = 1; hop <= 4; hop++) poll_status(hop, 18'h0, 8);

    // the flag works again once the holdoff is over
    while (cycle < slot_origin + 8 * (STAGING_CELLS + 2)) wait_cycles(8);
    wait_cycles(200);
    late_slot(HOP_QUADRANT_IN1_OUT1);
    late_slot(HOP_QUADRANT_IN0_OUT1);
    for (int hop = 1; hop <= 4; hop++) expected[hop] = 18'h0;
    expected[HOP_QUADRANT_IN1_OUT1] = late_bit;
    expected[HOP_QUADRANT_IN0_OUT1] = late_bit;
    for (int hop = 1; hop <= 4; hop++) poll_status(hop, expected[hop], 8);

    // A ring reset alone keeps the flags in the core. A read in the first ring cycle after it
    // is performed, and a write of one clears a flag as before.
    $display("part ring reset with the flags set");
    @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    $display("ring reset asserted at %0.1f ns", $realtime);
    repeat (2) @(negedge ring_clk);
    @(posedge ring_clk);
    ring.issue(1'b0, RING_HOP_BITS'(HOP_QUADRANT_IN1_OUT1), ADDRESS_STATUS, 32'h0, 1'b0, tickets[1]);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    $display("ring reset released at %0.1f ns", $realtime);
    ring.wait_ticket(tickets[1], came_back, ack, result);
    if (!came_back || ack !== 1'b1) fail($sformatf("first STATUS read after the ring reset: back %b ack %b", came_back, ack));
    for (int hop = 1; hop <= 4; hop++) poll_status(hop, expected[hop], 8);
    ring_read(0, ADDRESS_CONTROL, 1'b1, 32'h0);
    set_matching(1'b1);
    ring_write(HOP_QUADRANT_IN1_OUT1, ADDRESS_STATUS, 32'h1_0000, 1'b1);
    expected[HOP_QUADRANT_IN1_OUT1] = 18'h0;
    poll_status(HOP_QUADRANT_IN1_OUT1, 18'h0, 8);
    check_all_status(expected);
    ring_write(HOP_QUADRANT_IN0_OUT1, ADDRESS_STATUS, 32'h1_0000, 1'b1);
    expected[HOP_QUADRANT_IN0_OUT1] = 18'h0;
    poll_status(HOP_QUADRANT_IN0_OUT1, 18'h0, 8);
    check_all_status(expected);

    // traffic goes on after both resets
    wait_cycles(400);
    scoreboard.late_slots_allowed = 1'b0;
    drain();
  endtask

  // three writes in consecutive ring cycles under traffic, then a ring reset
  task automatic run_offset_burst();
    int tickets [3];
    bit came_back;
    logic ack;
    logic [31:0] result;
    longint burst_cycle;
    longint reset_cycle;
    longint enable_cycle;
    logic [15:0] seen;
    set_offset(OFFSET_MIN);
    set_delays(1, 8 * OFFSET_MIN - 11, 10);
    random_traffic(50, 3, 8);
    wait_cycles(8 * (STAGING_CELLS + 40));

    // CONTROL 0, OFFSET 6 and CONTROL 1 back to back
    @(posedge ring_clk);
    ring.issue(1'b1, 3'd0, ADDRESS_CONTROL, 32'h0, 1'b0, tickets[0]);
    ring.issue(1'b1, 3'd0, ADDRESS_OFFSET, 32'h6, 1'b0, tickets[1]);
    ring.issue(1'b1, 3'd0, ADDRESS_CONTROL, 32'h1, 1'b0, tickets[2]);
    burst_cycle = cycle;
    $display("offset burst issued in cycle %0d", burst_cycle);
    set_delays(1, 8 * 6 - 11, 10);
    for (int k = 0; k < 3; k++) begin
      ring.wait_ticket(tickets[k], came_back, ack, result);
      if (!came_back || ack !== 1'b1) fail($sformatf("burst write %0d: back %b ack %b", k, came_back, ack));
      if (result !== (k == 1 ? 32'h6 : (k == 2 ? 32'h1 : 32'h0))) fail($sformatf("burst write %0d came back with data %h", k, result));
    end
    offset = 6;
    ring_read(0, ADDRESS_OFFSET, 1'b1, 32'd6);
    ring_read(0, ADDRESS_CONTROL, 1'b1, 32'd1);
    wait_cycles(8 * 60);

    // a ring reset while the delay line holds matches
    if (cycle - line_cards.last_grant_cycle > 8 * offset) fail("the delay line was empty before the ring reset");
    @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    reset_cycle = cycle;
    $display("ring reset asserted in cycle %0d, last grant in cycle %0d", reset_cycle, line_cards.last_grant_cycle);
    repeat (2) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_read(0, ADDRESS_OFFSET, 1'b1, OFFSET_RESET);
    ring_read(0, ADDRESS_CONTROL, 1'b1, 32'h0);
    wait_cycles(8 * (6 + STAGING_CELLS));
    if (line_cards.last_grant_cycle > reset_cycle + 40 + 24) fail($sformatf("grant in cycle %0d after the ring reset", line_cards.last_grant_cycle));
    set_matching(1'b1);
    enable_cycle = cycle;
    offset = OFFSET_RESET;
    set_delays(1, 8 * OFFSET_RESET - 11, 10);
    wait_cycles(8 * 50);
    drain();

    // the offsets the cells show, period by period
    seen = scoreboard.offsets_seen(part_start, burst_cycle);
    $display("offsets before the burst %b, after it %b, before the ring reset %b, after it %b", seen,
             scoreboard.offsets_seen(burst_cycle + 8 * 12, reset_cycle), scoreboard.offsets_seen(reset_cycle - 8 * 12, reset_cycle + 64),
             scoreboard.offsets_seen(enable_cycle, cycle));
    if (seen != 16'h0008) fail("grants before the burst did not all use D = 3");
    if (scoreboard.offsets_seen(burst_cycle + 8 * 12, reset_cycle + 64) != 16'h0040) fail("grants after the burst did not all use D = 6");
    if (scoreboard.offsets_seen(enable_cycle, cycle) != 16'h0010) fail("grants after the ring reset did not all use D = 4");
  endtask

  initial begin
    errors = 0;
    offset = OFFSET_RESET;
    slot_origin = 0;
    part_start = 0;
    watch_contention = 1'b0;
    watch_pattern = 1'b0;
    for (int i = 0; i < PORTS; i++) contended_output[i] = -1;
    core_period = 1.0;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    revision_b0 = $test$plusargs("revision_b0");
    model_only = $test$plusargs("model_only");
    line_cards.seed(seed);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    $display("run %s, core period %0.3f ns, seed %0d, revision %s%s", test_name, core_period, seed, revision_b0 ? "B0" : "A0",
             model_only ? ", model only" : "");
    start_up(test_name == "random" ? 5 : OFFSET_RESET);
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "contention": run_contention();
      "random": run_random();
      "single_cell": begin
        run_single_cell();
        next_part("long_link");
        run_long_link();
      end
      "late_cell": begin
        run_late_cell();
        next_part("lost_lane");
        run_lost_lane();
      end
      "overflow": begin
        run_overflow();
        next_part("misroute");
        run_misroute();
      end
      "idle_busy": run_idle_busy();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "ring_map": run_ring_map();
      "offset": begin
        run_offset();
        next_part("offset_burst");
        run_offset_burst();
      end
      "long_link": run_long_link();
      "lost_lane": run_lost_lane();
      "misroute": run_misroute();
      "offset_burst": run_offset_burst();
      "starvation": run_starvation();
      "late_flag": run_late_flag();
      "late_flag_resets": run_late_flag_resets();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
