// Sizes and constants shared by the detector's units.
package mlse_pkg;

  localparam int LANES        = 18;
  localparam int SAMPLE_BITS  = 7;
  localparam int LLR_BITS     = 6;
  localparam int TILES        = 6;
  localparam int ENGINES      = 4;    // window engines per tile, 4 or 5
  localparam int WINDOW       = 48;
  localparam int WARMUP       = 8;
  localparam int ENTRIES      = 64;
  localparam int LEVELS       = 16;
  localparam int METRIC_BITS  = 6;
  localparam int STATE_BITS   = 8;
  localparam int METRIC_SHIFT = 4;
  localparam int FILL_CYCLES  = 48;   // trailing warm-up looks this many cycles past the window
  localparam int COEF_COPIES  = 6;    // frozen coefficient copies, one for every three filter lanes

  localparam int SAMPLE_BUS = LANES * SAMPLE_BITS;
  localparam int LLR_BUS    = LANES * 2 * LLR_BITS;
  localparam int LEVEL_BUS  = LEVELS * SAMPLE_BITS;

  // Cycles from a chain word leaving a tile's sample register to its LLRs leaving the tile's LLR register
  localparam int TILE_LATENCY = 130;

endpackage
