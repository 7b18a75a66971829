// Registered 4:1 mux stage

module xbar_mux_stage
  import xbar_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   reset_n,
  input  logic                   scan_en,

  // one-hot select
  input  logic [3:0]             select,

  // four beats in
  input  logic [3:0]             in_valid,
  input  logic [3:0]             in_sop,
  input  logic [4*BEAT_BITS-1:0] in_data,

  // beat out
  output logic                   out_valid,
  output logic                   out_sop,
  output logic [BEAT_BITS-1:0]   out_data
);

  logic                 selected;
  logic [BEAT_BITS-1:0] next_data;
  logic                 data_clock;

  // combine the selected beat
  assign selected = |select;

  always_comb begin
    next_data = '0;
    for (int j = 0; j < 4; j++) begin
      next_data = next_data | ({BEAT_BITS{select[j]}} & in_data[BEAT_BITS*j +: BEAT_BITS]);
    end
  end

  // register valid and sop
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      out_sop <= 1'b0;
    end else begin
      out_valid <= |(select & in_valid);
      out_sop <= |(select & in_sop);
    end
  end

  // register the data
  xbar_clock_gate u_data_gate (
    .clock       (core_clk),
    .enable      (selected | ~reset_n),
    .test_enable (scan_en),
    .gated_clock (data_clock)
  );

  always_ff @(posedge data_clock) begin
    out_data <= next_data;
  end

endmodule
