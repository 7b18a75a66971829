// Ingress lane of one input

module xbar_ingress_lane
  import xbar_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 reset_n,
  input  logic                 scan_en,

  // ingress pins
  input  logic                 ingress_valid,
  input  logic                 ingress_sop,
  input  logic [BEAT_BITS-1:0] ingress_data,

  // line to the quadrants, valid per output half
  output logic [1:0]           line_valid,
  output logic                 line_sop,
  output logic [BEAT_BITS-1:0] line_data
);

  logic                 pin_valid;
  logic                 pin_sop;
  logic                 pin_half;
  logic [BEAT_BITS-1:0] pin_data;
  logic                 pin_clock;
  logic                 line_clock;

  // register the pins
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      pin_valid <= 1'b0;
      pin_sop <= 1'b0;
    end else begin
      pin_valid <= ingress_valid;
      pin_sop <= ingress_sop;
    end
  end

  // latch the output half at sop
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      pin_half <= 1'b0;
    end else if (ingress_valid && ingress_sop) begin
      pin_half <= ingress_data[PORT_BITS-1];
    end
  end

  // pin data
  xbar_clock_gate u_pin_gate (
    .clock       (core_clk),
    .enable      (ingress_valid | ~reset_n),
    .test_enable (scan_en),
    .gated_clock (pin_clock)
  );

  always_ff @(posedge pin_clock) begin
    pin_data <= ingress_data;
  end

  // steer the line valid to one half
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      line_valid <= 2'b00;
      line_sop <= 1'b0;
    end else begin
      line_valid[0] <= pin_valid & ~pin_half;
      line_valid[1] <= pin_valid & pin_half;
      line_sop <= pin_sop;
    end
  end

  // line data
  xbar_clock_gate u_line_gate (
    .clock       (core_clk),
    .enable      (pin_valid | ~reset_n),
    .test_enable (scan_en),
    .gated_clock (line_clock)
  );

  always_ff @(posedge line_clock) begin
    line_data <= pin_data;
  end

endmodule
