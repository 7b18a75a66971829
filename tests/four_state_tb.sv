// Reset four-state testbench

`timescale 1ns/1ps

module four_state_tb;

  import xbar_pkg::*;

  localparam real CORE_HALF_NS = 0.5;
  localparam real RING_HALF_NS = 5.0;
  localparam int CHECK_FROM_CORE_EDGE = 6;
  localparam int CHECK_FROM_RING_EDGE = 2;
  localparam int RING_RESET_EDGES = 6;
  localparam int CORE_RESET_EDGES = 80;
  localparam int IDLE_CYCLES = 500;

  // control outputs, in report order
  localparam int EGRESS_VALID = 0;
  localparam int EGRESS_SOP = 1;
  localparam int GRANT_VALID = 2;
  localparam int GRANT_OUTPUT = 3;
  localparam int RING_OUT_VALID = 4;
  localparam int SCAN_OUT = 5;
  localparam int CONTROLS = 6;

  logic                         core_clk = 1'b0;
  logic                         ring_clk = 1'b0;
  logic                         core_rst_n = 1'b0;
  logic                         ring_rst_n = 1'b0;

  logic [PORTS-1:0]             ingress_valid = '0;
  logic [PORTS-1:0]             ingress_sop = '0;
  logic [PORTS*BEAT_BITS-1:0]   ingress_data = '0;
  logic [PORTS-1:0]             egress_valid;
  logic [PORTS-1:0]             egress_sop;
  logic [PORTS*BEAT_BITS-1:0]   egress_data;

  logic [PORTS-1:0]             request_valid = '0;
  logic [PORTS-1:0]             request_set = '0;
  logic [PORTS*PORT_BITS-1:0]   request_output = '0;
  logic [PORTS-1:0]             grant_valid;
  logic [PORTS*PORT_BITS-1:0]   grant_output;

  logic                         ring_in_valid = 1'b0;
  logic                         ring_in_write = 1'b0;
  logic [RING_HOP_BITS-1:0]     ring_in_hop = '0;
  logic [RING_ADDRESS_BITS-1:0] ring_in_address = '0;
  logic [RING_DATA_BITS-1:0]    ring_in_data = '0;
  logic                         ring_in_ack = 1'b0;
  logic                         ring_out_valid;
  logic                         ring_out_write;
  logic [RING_HOP_BITS-1:0]     ring_out_hop;
  logic [RING_ADDRESS_BITS-1:0] ring_out_address;
  logic [RING_DATA_BITS-1:0]    ring_out_data;
  logic                         ring_out_ack;

  logic                         scan_en = 1'b0;
  logic [SLICE_CHAINS-1:0]      scan_in = '0;
  logic [SLICE_CHAINS-1:0]      scan_out;

  string                        control_name [CONTROLS];
  int                           unknown_bits [CONTROLS];
  int                           unknown_cycles [CONTROLS];
  int                           first_unknown_cycle [CONTROLS];
  int                           core_edges = 0;
  int                           ring_edges = 0;
  int                           checked_cycles = 0;
  int                           power_up_unknown = 0;
  int                           unknown_total = 0;
  bit                           checking = 1'b0;

  always #(CORE_HALF_NS) core_clk = ~core_clk;
  always #(RING_HALF_NS) ring_clk = ~ring_clk;

  always @(posedge core_clk) core_edges++;
  always @(posedge ring_clk) ring_edges++;

  xbar_slice dut (.*);

  // Test bits one at a time with ===, because Icarus 13 was seen to return 1
  // from $isunknown on a wide concatenation whose bits were all known.
  function automatic int unknown_bit(input logic value);
    return (value === 1'bx || value === 1'bz) ? 1 : 0;
  endfunction

  function automatic int count_unknown(input int control);
    int count = 0;
    case (control)
      EGRESS_VALID: for (int i = 0; i < PORTS; i++) count += unknown_bit(egress_valid[i]);
      EGRESS_SOP: for (int i = 0; i < PORTS; i++) count += unknown_bit(egress_sop[i]);
      GRANT_VALID: for (int i = 0; i < PORTS; i++) count += unknown_bit(grant_valid[i]);
      GRANT_OUTPUT: for (int i = 0; i < PORTS * PORT_BITS; i++) count += unknown_bit(grant_output[i]);
      RING_OUT_VALID: count += unknown_bit(ring_out_valid);
      SCAN_OUT: for (int i = 0; i < SLICE_CHAINS; i++) count += unknown_bit(scan_out[i]);
      default: count = 0;
    endcase
    return count;
  endfunction

  task automatic report_data();
    int egress_count = 0;
    int ring_count = 0;
    for (int i = 0; i < PORTS * BEAT_BITS; i++) egress_count += unknown_bit(egress_data[i]);
    ring_count += unknown_bit(ring_out_write);
    ring_count += unknown_bit(ring_out_ack);
    for (int i = 0; i < RING_HOP_BITS; i++) ring_count += unknown_bit(ring_out_hop[i]);
    for (int i = 0; i < RING_ADDRESS_BITS; i++) ring_count += unknown_bit(ring_out_address[i]);
    for (int i = 0; i < RING_DATA_BITS; i++) ring_count += unknown_bit(ring_out_data[i]);
    $display("four-state: data outputs may be unknown and are not checked (egress_data %0d of %0d bits unknown now, ring_out fields other than valid %0d of %0d)",
             egress_count, PORTS * BEAT_BITS, ring_count, RING_HOP_BITS + RING_ADDRESS_BITS + RING_DATA_BITS + 2);
  endtask

  // check the control outputs between core edges
  always @(negedge core_clk) begin
    if (checking) begin
      for (int c = 0; c < CONTROLS; c++) begin
        int count;
        count = count_unknown(c);
        if (count > 0) begin
          if (unknown_cycles[c] == 0) begin
            first_unknown_cycle[c] = core_edges;
            $display("four-state: %s unknown in %0d bits in core cycle %0d", control_name[c], count, core_edges);
          end
          unknown_cycles[c]++;
          unknown_bits[c] += count;
        end
      end
      checked_cycles++;
    end
  end

  initial begin
    control_name[EGRESS_VALID] = "egress_valid";
    control_name[EGRESS_SOP] = "egress_sop";
    control_name[GRANT_VALID] = "grant_valid";
    control_name[GRANT_OUTPUT] = "grant_output";
    control_name[RING_OUT_VALID] = "ring_out_valid";
    control_name[SCAN_OUT] = "scan_out";
    for (int c = 0; c < CONTROLS; c++) begin
      unknown_bits[c] = 0;
      unknown_cycles[c] = 0;
    end
    $display("four-state: core_rst_n and ring_rst_n low from time 0, all other inputs 0");

    // Show that the flops start unknown, so a clean result later means the resets cleared them.
    @(negedge core_clk);
    for (int c = 0; c < CONTROLS; c++) power_up_unknown += count_unknown(c);
    $display("four-state: %0d control output bits unknown before the resets act", power_up_unknown);

    // wait for the resets to act in both domains
    wait (core_edges >= CHECK_FROM_CORE_EDGE && ring_edges >= CHECK_FROM_RING_EDGE);
    @(negedge core_clk);
    checking = 1'b1;
    $display("four-state: checking every core cycle from cycle %0d (ring edge %0d), both resets low",
             core_edges, ring_edges);

    // release the ring reset, then the core reset
    wait (ring_edges == RING_RESET_EDGES);
    #1 ring_rst_n = 1'b1;
    $display("four-state: ring_rst_n high after ring edge %0d (core cycle %0d)", ring_edges, core_edges);
    wait (core_edges == CORE_RESET_EDGES);
    #0.2 core_rst_n = 1'b1;
    $display("four-state: core_rst_n high after core edge %0d", core_edges);

    // run idle and keep checking
    for (int k = 1; k <= IDLE_CYCLES; k++) begin
      @(posedge core_clk);
      if (k % 100 == 0) begin
        $display("four-state: %0d idle cycles after release, %0d cycles checked", k, checked_cycles);
      end
    end
    @(negedge core_clk);
    checking = 1'b0;

    // summary
    report_data();
    for (int c = 0; c < CONTROLS; c++) begin
      if (unknown_cycles[c] == 0) begin
        $display("four-state: %-14s known in all %0d cycles", control_name[c], checked_cycles);
      end else begin
        unknown_total += unknown_cycles[c];
        $display("four-state: %-14s UNKNOWN in %0d of %0d cycles from cycle %0d (%0d bit-cycles)", control_name[c],
                 unknown_cycles[c], checked_cycles, first_unknown_cycle[c], unknown_bits[c]);
      end
    end
    if (power_up_unknown == 0) begin
      $display("four-state: no output was unknown at power-up, so the simulation is not four-state");
    end
    if (power_up_unknown == 0 || checked_cycles < IDLE_CYCLES || unknown_total != 0) begin
      $display("FOUR-STATE FAIL");
    end else begin
      $display("FOUR-STATE PASS");
    end
    $finish;
  end

endmodule
