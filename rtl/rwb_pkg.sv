// Shared sizes and word formats of the readout-window buffer.
package rwb_pkg;

  // Each unit uses only some of these constants, and lint would flag the rest.
  /* verilator lint_off UNUSEDPARAM */

  // WINDOW AND RING SIZES
  localparam int WINDOWS     = 3;   // windows in flight, accepted 3..7
  localparam int WIN_BITS    = 3;   // window context id width
  localparam int COUNT_BITS  = 16;  // core crossing count
  localparam int TURN_BITS   = 4;   // turn kept per bin: crossing[11:8]
  localparam int AHEAD       = 3;   // crossings a hit may lead the core count
  localparam int MARGIN      = 15;  // offset upper bound is 255 - 6 x width - MARGIN
  localparam int RD_CREDITS  = 8;   // words of the top's input buffer per tile

  // SCAN CHAINS
  localparam int TILE_CHAINS = 4;   // 0..2 clk_core, 3 clk_hit
  localparam int TOP_CHAINS  = 7;   // 0..2 clk_core, 3 clk_hit, 4 clk_link, 5 clk_bx, 6 clk_cfg
  localparam int SCAN_CHAINS = TOP_CHAINS + 4*TILE_CHAINS;

  // TILE SIZES
  localparam int BINS        = 256;
  localparam int BIN_BITS    = 8;
  localparam int SLOTS       = 8;   // hits kept per bin per tile
  localparam int BANKS       = 4;   // two slots per bank word
  localparam int LANES       = 2;   // lanes per tile

  // LANE HIT FIELDS
  localparam int HIT_CHANNEL_MSB  = 31;
  localparam int HIT_CHANNEL_LSB  = 24;
  localparam int HIT_CROSSING_MSB = 23;
  localparam int HIT_CROSSING_LSB = 16;
  localparam int HIT_TIME_MSB     = 15;
  localparam int HIT_TIME_LSB     = 6;
  localparam int HIT_TOT_MSB      = 5;
  localparam int HIT_TOT_LSB      = 0;

  // OUTPUT HIT FIELDS
  localparam int OUT_VALID       = 31;
  localparam int OUT_PILEUP      = 30;
  localparam int OUT_OFFSET_MSB  = 27;
  localparam int OUT_OFFSET_LSB  = 24;

  // HEADER FIELDS
  localparam int HDR_EVENT_MSB    = 63;
  localparam int HDR_EVENT_LSB    = 48;
  localparam int HDR_TRIGGER_MSB  = 47;
  localparam int HDR_TRIGGER_LSB  = 36;
  localparam int HDR_WORDS_MSB    = 35;
  localparam int HDR_WORDS_LSB    = 27;
  localparam int HDR_HITS_MSB     = 26;
  localparam int HDR_HITS_LSB     = 17;
  localparam int HDR_OVERFLOW     = 16;
  localparam int HDR_LOST_TRIGGER = 15;
  localparam int HDR_BIN_LOST     = 14;
  localparam int HDR_STALE        = 13;
  localparam int HDR_BUILD_MSB    = 12;
  localparam int HDR_BUILD_LSB    = 0;

  // TILE COUNTER SELECT
  localparam int STAT_CHANNEL_LANE0 = 0;
  localparam int STAT_CHANNEL_LANE1 = 1;
  localparam int STAT_FIFO_DROP     = 2;
  localparam int STAT_LATE          = 3;
  localparam int STAT_OVERFLOW      = 4;
  localparam int STAT_LOST          = 5;
  localparam int STAT_STORED        = 6;
  localparam int STAT_BINS_READ     = 7;

  /* verilator lint_on UNUSEDPARAM */

endpackage
