// Staging memory wrapper

module xbar_staging_ram
  import xbar_pkg::*;
(
  input  logic                            clock,
  input  logic                            write_enable,
  input  logic [STAGING_ADDRESS_BITS-1:0] write_address,
  input  logic [BEAT_BITS-1:0]            write_data,
  input  logic                            read_enable,
  input  logic [STAGING_ADDRESS_BITS-1:0] read_address,
  output logic [BEAT_BITS-1:0]            read_data
);

  // pick the macro by depth
  if (STAGING_CELLS == 16) begin : g_deep
    fakeregfile_128x64 u_memory (
      .wclk      (clock),
      .wen_in    (write_enable),
      .waddr_in  (write_address),
      .wdata_in  (write_data),
      .wmask_in  ({BEAT_BITS{1'b1}}),
      .rclk      (clock),
      .ren_in    (read_enable),
      .raddr_in  (read_address),
      .rdata_out (read_data)
    );
  end else begin : g_shallow
    fakeregfile_64x64 u_memory (
      .wclk      (clock),
      .wen_in    (write_enable),
      .waddr_in  (write_address),
      .wdata_in  (write_data),
      .wmask_in  ({BEAT_BITS{1'b1}}),
      .rclk      (clock),
      .ren_in    (read_enable),
      .raddr_in  (read_address),
      .rdata_out (read_data)
    );
  end

endmodule
