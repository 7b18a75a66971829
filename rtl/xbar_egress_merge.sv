// Egress merge of one output

module xbar_egress_merge
  import xbar_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 reset_n,
  input  logic                 scan_en,

  // merge select from the schedule
  input  logic                 select_load,
  input  logic                 select_lower,
  input  logic                 select_upper,

  // quadrant of inputs 0 to 15
  input  logic                 lower_valid,
  input  logic                 lower_sop,
  input  logic [BEAT_BITS-1:0] lower_data,

  // quadrant of inputs 16 to 31
  input  logic                 upper_valid,
  input  logic                 upper_sop,
  input  logic [BEAT_BITS-1:0] upper_data,

  // egress pins
  output logic                 egress_valid,
  output logic                 egress_sop,
  output logic [BEAT_BITS-1:0] egress_data
);

  logic take_lower;
  logic take_upper;
  logic pass_lower;
  logic pass_upper;
  logic egress_clock;

  // merge select
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      take_lower <= 1'b0;
      take_upper <= 1'b0;
    end else if (select_load) begin
      take_lower <= select_lower;
      take_upper <= select_upper;
    end
  end

  // qualify each quadrant
  assign pass_lower = take_lower & lower_valid;
  assign pass_upper = take_upper & upper_valid;

  // egress valid and sop
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      egress_valid <= 1'b0;
      egress_sop <= 1'b0;
    end else begin
      egress_valid <= pass_lower | pass_upper;
      egress_sop <= (pass_lower & lower_sop) | (pass_upper & upper_sop);
    end
  end

  // egress data
  xbar_clock_gate u_data_gate (
    .clock       (core_clk),
    .enable      (pass_lower | pass_upper | ~reset_n),
    .test_enable (scan_en),
    .gated_clock (egress_clock)
  );

  // The takes are never both set, so an AND-OR of the two quadrants is the mux. The
  // registered takes steer the data, which keeps the quadrant valid pins off its select.
  always_ff @(posedge egress_clock) begin
    egress_data <= ({BEAT_BITS{take_lower}} & lower_data) | ({BEAT_BITS{take_upper}} & upper_data);
  end

endmodule
