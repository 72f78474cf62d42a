// Cassowary-ZFB shared constants

package zfb_pkg;

  // frame and block
  localparam int LANES = 16;
  localparam int SLOTS = 8;
  localparam int BRANCHES = 32;
  localparam int WINDOWS = 4;
  localparam int WIN_CHANNELS = 8;
  localparam int KEPT_BINS = 24;

  // taps per branch, planned 4, accepted 3 to 5
  localparam int TAPS = 4;

  // partition pipeline, in cycles after the block's reference cycle P
  // (win_block_start at the partition pins)
  localparam int GAIN_BASE = 277;
  localparam int OUT_BASE = 280;

  // cycles a draining partition runs after the boundary at which win_valid falls
  localparam int DRAIN_CYCLES = OUT_BASE + 4;

  // memory BIST command fields
  localparam int BIST_CMD_W = 19;
  localparam int BIST_MEN = 0;
  localparam int BIST_WEN = 1;
  localparam int BIST_PORT = 2;
  localparam int BIST_ADDR_LSB = 3;
  localparam int BIST_DATA = 12;
  localparam int BIST_SEL_LSB = 13;
  localparam int BIST_CLEAR = 17;
  localparam int BIST_LAST = 18;

  // scan chains: four per partition, the rest in the top
  localparam int PART_CHAINS = 4;
  localparam int TOP_CHAINS = 7;
  localparam int SCAN_CHAINS = WINDOWS * PART_CHAINS + TOP_CHAINS;

endpackage
