// gundi-ecp package

package ecp_pkg;

  // stripe sizing
  localparam int PIXELS_PER_CYCLE = 2;
  localparam int PIXEL_BITS = 12;
  localparam int STRIPE_COLUMNS = 32;
  localparam int STRIPE_COUNT = 4;
  localparam int FRAME_ROWS = 128;
  localparam int GROUPS = STRIPE_COLUMNS / PIXELS_PER_CYCLE;
  localparam int CANDIDATE_SLOTS = PIXELS_PER_CYCLE / 2;

  // line-buffer chain positions, in beats
  localparam int CHAIN_LENGTH = 5 * GROUPS + 7;
  localparam int MAXIMUM_POSITION = 2 * GROUPS + 1;
  localparam int CANDIDATE_POSITION = 3 * GROUPS + 3;
  localparam int DECISION_POSITION = 4 * GROUPS + 5;
  localparam int HALO_TAPS = (4 * GROUPS + 4) / GROUPS + 1;

  // event lanes
  localparam int EVENT_BITS = 32;
  localparam int TAG_BITS = 2;
  localparam int ROW_BITS = 7;
  localparam int COLUMN_BITS = 5;
  localparam int WEST_LANES = 3;
  localparam int EAST_LANES = 4;

  // configuration bus
  localparam int HOP_BITS = 3;
  localparam int CFG_ADDR_BITS = 12;
  localparam int MAP_WAIT_CYCLES = 16;
  localparam int TABLE_WAIT_CYCLES = 8;

  // candidate queue
  localparam int QUEUE_DEPTH = 16;
  localparam int SUM_BITS = 16;

endpackage
