// Request matrix

module xbar_request_matrix
  import xbar_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       core_rst_n,

  // request pins
  input  logic [PORTS-1:0]           request_valid,
  input  logic [PORTS-1:0]           request_set,
  input  logic [PORTS*PORT_BITS-1:0] request_output,

  // bit o of row i is the request of input i for output o
  output logic [PORTS-1:0]           matrix [PORTS]
);

  logic [PORTS-1:0]     message_valid;
  logic [PORTS-1:0]     message_set;
  logic [PORT_BITS-1:0] message_output [PORTS];
  logic                 capture_in_run;

  // register the pins
  // The pin registers have no reset, so that nothing stands between pin and flop. A
  // message captured at a reset edge is dropped through capture_in_run instead.
  always_ff @(posedge core_clk) begin
    message_valid <= request_valid;
    message_set <= request_set;
    for (int i = 0; i < PORTS; i++) begin
      message_output[i] <= request_output[i*PORT_BITS +: PORT_BITS];
    end
    capture_in_run <= core_rst_n;
  end

  // set or clear one bit per input
  always_ff @(posedge core_clk) begin
    for (int i = 0; i < PORTS; i++) begin
      for (int o = 0; o < PORTS; o++) begin
        if (!core_rst_n) begin
          matrix[i][o] <= 1'b0;
        end else if (capture_in_run && message_valid[i] && message_output[i] == PORT_BITS'(o)) begin
          matrix[i][o] <= message_set[i];
        end
      end
    end
  end

endmodule
