package vca_pkg;

  // correlator grid
  localparam int N_SHIFT_X = 3;
  localparam int N_SHIFT = 3 * N_SHIFT_X;
  localparam int SUM_W = 24;

  // image geometry
  localparam int BEATS_PER_LINE = 256;
  localparam int TILES = 16;
  localparam int LINES_PER_TILE = 64;

  // cell rows stay open this many lines into the next row
  localparam int FINISH_LINES = 8;

  // accumulator entry
  localparam int ACC_SUM_W = 18;
  localparam int ACC_CNT_W = 10;
  localparam int DRAIN_W = 38;

  // scan chains
  localparam int STRIPE_CHAINS = 4;
  localparam int TOP_CHAINS = 20;

endpackage
