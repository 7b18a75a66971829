// Staging read controller

module xbar_read_controller
  import xbar_pkg::*;
(
  input  logic                            core_clk,
  input  logic                            reset_n,

  // slot control
  input  logic                            schedule_load,
  input  logic                            lane_selected,
  input  logic [BEAT_INDEX_BITS-1:0]      read_beat,
  input  logic [CELL_INDEX_BITS:0]        write_index,

  // slot state
  output logic                            lane_scheduled,
  output logic                            lane_read,
  output logic [CELL_INDEX_BITS:0]        read_index,

  // staging read port
  output logic                            read_enable,
  output logic [STAGING_ADDRESS_BITS-1:0] read_address,
  output logic                            read_valid
);

  logic [CELL_INDEX_BITS-1:0] read_base;
  logic                       present;

  assign present = write_index != read_index;

  // take the slot
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      lane_scheduled <= 1'b0;
      lane_read <= 1'b0;
      read_index <= '0;
    end else if (schedule_load) begin
      lane_scheduled <= lane_selected;
      lane_read <= lane_selected & present;
      read_index <= read_index + (CELL_INDEX_BITS + 1)'(lane_selected);
    end
  end

  always_ff @(posedge core_clk) begin
    if (schedule_load) begin
      read_base <= read_index[CELL_INDEX_BITS-1:0];
    end
  end

  // read the cell
  assign read_enable = lane_read;
  assign read_address = {read_base, read_beat};

  // B0 moves this input from lane_scheduled to lane_read in metal, so it must stay a plain
  // copy of lane_scheduled with nothing but the reset in front of it.
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= lane_scheduled;
    end
  end

endmodule
