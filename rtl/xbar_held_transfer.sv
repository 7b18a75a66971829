// Held value transfer, ring to core

module xbar_held_transfer #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  // ring side
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic             write_strobe,
  input  logic [WIDTH-1:0] write_value,
  output logic [WIDTH-1:0] held_value,

  // core side
  input  logic             core_clk,
  input  logic             core_rst_n,
  output logic             core_load,
  output logic [WIDTH-1:0] core_value
);

  logic announce;
  logic toggle;
  logic toggle_synced;
  logic toggle_seen;
  logic restart;

  // hold the value and flip the toggle
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      held_value <= RESET_VALUE;
      toggle <= 1'b0;
      announce <= 1'b1;
    end else begin
      if (write_strobe) begin
        held_value <= write_value;
      end
      toggle <= toggle ^ (write_strobe | announce);
      announce <= 1'b0;
    end
  end

  // synchronize the toggle
  xbar_sync u_toggle_sync (
    .clock    (core_clk),
    .reset_n  (1'b1),
    .data_in  (toggle),
    .data_out (toggle_synced)
  );

  // The toggle history runs through a core reset on purpose, so that the end of the reset
  // does not look like a new write. The restart flag loads the held value once instead.
  always_ff @(posedge core_clk) begin
    toggle_seen <= toggle_synced;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      restart <= 1'b1;
    end else begin
      restart <= 1'b0;
    end
  end

  assign core_load = restart | (toggle_synced ^ toggle_seen);
  assign core_value = held_value;

endmodule
