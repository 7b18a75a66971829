// Round-robin pick

module xbar_round_robin
  import xbar_pkg::*;
(
  input  logic [PORTS-1:0]     request,
  input  logic [PORT_BITS-1:0] last,
  output logic [PORTS-1:0]     pick
);

  logic [PORTS-1:0] upper;
  logic [PORTS-1:0] upper_before;
  logic [PORTS-1:0] request_before;
  logic             upper_seen;
  logic             request_seen;

  // keep requests above last
  always_comb begin
    for (int j = 0; j < PORTS; j++) begin
      upper[j] = request[j] & (PORT_BITS'(j) > last);
    end
  end

  // mark earlier requests
  always_comb begin
    upper_seen = 1'b0;
    request_seen = 1'b0;
    for (int j = 0; j < PORTS; j++) begin
      upper_before[j] = upper_seen;
      request_before[j] = request_seen;
      upper_seen = upper_seen | upper[j];
      request_seen = request_seen | request[j];
    end
  end

  // take the first above last, else wrap to the first
  assign pick = upper_seen ? (upper & ~upper_before) : (request & ~request_before);

endmodule
