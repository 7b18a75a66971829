// Crossbar slice constants

package xbar_pkg;

  // port geometry
  localparam int PORTS = 32;
  localparam int QUADRANT_PORTS = 16;
  localparam int PORT_BITS = 5;
  localparam int LANE_BITS = 4;
  localparam int BEAT_BITS = 64;
  localparam int CELL_BEATS = 8;
  localparam int BEAT_INDEX_BITS = 3;

  // staging depth
  localparam int STAGING_CELLS = 8;
  localparam int CELL_INDEX_BITS = $clog2(STAGING_CELLS);
  localparam int STAGING_WORDS = STAGING_CELLS * CELL_BEATS;
  localparam int STAGING_ADDRESS_BITS = CELL_INDEX_BITS + BEAT_INDEX_BITS;

  // schedule offset range
  localparam int OFFSET_BITS = 4;
  localparam int OFFSET_MIN = 3;
  localparam int OFFSET_MAX = STAGING_CELLS - 1;
  localparam int OFFSET_RESET = 4;

  // scan chains per level
  localparam int QUADRANT_CHAINS = 10;
  localparam int ARBITER_CHAINS = 8;
  localparam int SLICE_OWN_CHAINS = 9;
  localparam int SLICE_CHAINS = 4 * QUADRANT_CHAINS + ARBITER_CHAINS + SLICE_OWN_CHAINS;

  // ring
  localparam int RING_HOP_BITS = 3;
  localparam int RING_ADDRESS_BITS = 8;
  localparam int RING_DATA_BITS = 32;
  localparam logic [RING_HOP_BITS-1:0] RING_HOP_DONE = '1;
  localparam logic [31:0] IDENT = 32'h5842_2000;

endpackage
