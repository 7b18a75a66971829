// Register ring driver

module xbar_ring_driver
  import xbar_pkg::*;
(
  input  logic                         ring_clk,
  input  logic                         ring_rst_n,
  output logic                         ring_in_valid,
  output logic                         ring_in_write,
  output logic [RING_HOP_BITS-1:0]     ring_in_hop,
  output logic [RING_ADDRESS_BITS-1:0] ring_in_address,
  output logic [RING_DATA_BITS-1:0]    ring_in_data,
  output logic                         ring_in_ack,
  input  logic                         ring_out_valid,
  input  logic                         ring_out_ack,
  input  logic [RING_DATA_BITS-1:0]    ring_out_data
);

  localparam int TICKETS = 1024;

  // message table
  logic ticket_write [TICKETS];
  logic [RING_HOP_BITS-1:0] ticket_hop [TICKETS];
  logic [RING_ADDRESS_BITS-1:0] ticket_address [TICKETS];
  logic [RING_DATA_BITS-1:0] ticket_data [TICKETS];
  logic ticket_ack_in [TICKETS];
  bit ticket_done [TICKETS];
  bit ticket_lost [TICKETS];
  logic ticket_ack [TICKETS];
  logic [RING_DATA_BITS-1:0] ticket_result [TICKETS];

  int issued;
  int driven;
  int returned;
  int lost;
  longint unsigned random_state;

  initial begin
    issued = 0;
    driven = 0;
    returned = 0;
    lost = 0;
    random_state = 64'h0123_4567_89ab_cdef;
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_hop = '0;
    ring_in_address = '0;
    ring_in_data = '0;
    ring_in_ack = 1'b0;
  end

  function automatic longint unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  // queue one message; it is driven in the first ring cycle after this call
  task automatic issue(
    input  logic                         write,
    input  logic [RING_HOP_BITS-1:0]     hop,
    input  logic [RING_ADDRESS_BITS-1:0] address,
    input  logic [RING_DATA_BITS-1:0]    data,
    input  logic                         ack_in,
    output int                           ticket
  );
    ticket = issued;
    ticket_write[ticket % TICKETS] = write;
    ticket_hop[ticket % TICKETS] = hop;
    ticket_address[ticket % TICKETS] = address;
    ticket_data[ticket % TICKETS] = data;
    ticket_ack_in[ticket % TICKETS] = ack_in;
    ticket_done[ticket % TICKETS] = 1'b0;
    ticket_lost[ticket % TICKETS] = 1'b0;
    issued++;
  endtask

  // wait for a message to come back round, or to be lost in a ring reset
  task automatic wait_ticket(input int ticket, output bit came_back, output logic ack, output logic [RING_DATA_BITS-1:0] data);
    while (!ticket_done[ticket % TICKETS] && !ticket_lost[ticket % TICKETS]) @(posedge ring_clk);
    came_back = ticket_done[ticket % TICKETS];
    ack = ticket_ack[ticket % TICKETS];
    data = ticket_result[ticket % TICKETS];
  endtask

  // a ring reset drops every message already on the ring
  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      for (int t = returned + lost; t < driven; t++) begin
        ticket_lost[t % TICKETS] = 1'b1;
      end
      lost = driven - returned;
    end
  end

  // drive and collect halfway through the ring cycle
  always @(negedge ring_clk) begin
    if (ring_out_valid) begin
      if (returned + lost >= driven) begin
        $display("RING ERROR: a message came back that was never sent");
      end else begin
        ticket_ack[(returned + lost) % TICKETS] = ring_out_ack;
        ticket_result[(returned + lost) % TICKETS] = ring_out_data;
        ticket_done[(returned + lost) % TICKETS] = 1'b1;
        returned++;
      end
    end
    if (driven < issued) begin
      ring_in_valid = 1'b1;
      ring_in_write = ticket_write[driven % TICKETS];
      ring_in_hop = ticket_hop[driven % TICKETS];
      ring_in_address = ticket_address[driven % TICKETS];
      ring_in_data = ticket_data[driven % TICKETS];
      ring_in_ack = ticket_ack_in[driven % TICKETS];
      driven++;
    end else begin
      ring_in_valid = 1'b0;
      ring_in_write = next_random() % 2 == 0;
      ring_in_hop = RING_HOP_BITS'(next_random() % 5);
      ring_in_address = RING_ADDRESS_BITS'(next_random() % 2);
      ring_in_data = RING_DATA_BITS'(next_random());
      ring_in_ack = next_random() % 2 == 0;
    end
  end

endmodule
