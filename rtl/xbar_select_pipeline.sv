// Output select pipeline

module xbar_select_pipeline
  import xbar_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        reset_n,

  // schedule for this output
  input  logic                        schedule_load,
  input  logic                        schedule_valid,
  input  logic [LANE_BITS-1:0]        schedule_input,

  // one-hot selects
  output logic [QUADRANT_PORTS-1:0]   stage1_select,
  output logic [QUADRANT_PORTS/4-1:0] stage2_select
);

  logic                      select_valid;
  logic [LANE_BITS-1:0]      select_input;
  logic                      delayed_valid;
  logic [LANE_BITS-1:0]      delayed_input;
  logic [QUADRANT_PORTS-1:0] decoded;

  // load the select at the slot start
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      select_valid <= 1'b0;
    end else if (schedule_load) begin
      select_valid <= schedule_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (schedule_load) begin
      select_input <= schedule_input;
    end
  end

  // delay one cycle
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      delayed_valid <= 1'b0;
    end else begin
      delayed_valid <= select_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    delayed_input <= select_input;
  end

  // decode for stage 1
  always_comb begin
    for (int k = 0; k < QUADRANT_PORTS; k++) begin
      decoded[k] = delayed_valid & (delayed_input == LANE_BITS'(k));
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      stage1_select <= '0;
    end else begin
      stage1_select <= decoded;
    end
  end

  // reduce for stage 2
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      stage2_select <= '0;
    end else begin
      for (int g = 0; g < QUADRANT_PORTS / 4; g++) begin
        stage2_select[g] <= |stage1_select[4*g +: 4];
      end
    end
  end

endmodule
