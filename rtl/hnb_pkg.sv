// Shared sizes and field positions of Hanover-BIN.
package hnb_pkg;

  // SCREEN AND TILES
  localparam int SCREEN_W = 4096;
  localparam int SCREEN_H = 2048;
  localparam int TILE_SHIFT = 5;
  localparam int TILES_X = 128;
  localparam int TILES_Y = 64;

  // PATCH WORD
  localparam int PATCH_W = 672;
  localparam int COORD_IN_W = 20;                 // signed 16.4
  localparam int POINT_W = 40;                    // x in [19:0], y in [39:20]
  localparam int PATCH_ID_LSB = 640;
  localparam int PATCH_FLAGS_LSB = 664;
  localparam int ID_W = 24;

  // INTERNAL COORDINATES
  localparam int COORD_W = 24;                    // signed 16.8
  localparam int BOUND_W = 18;                    // signed whole pixels
  localparam int MAX_DEPTH = 6;

  // DESCRIPTOR
  localparam int DESC_W = 192;
  localparam int D_XMIN = 0;
  localparam int D_XMAX = 18;
  localparam int D_YMIN = 36;
  localparam int D_YMAX = 54;
  localparam int D_SMIN = 72;
  localparam int D_SMAX = 90;
  localparam int D_DMIN = 108;
  localparam int D_DMAX = 126;
  localparam int D_ID = 144;
  localparam int D_DEPTH = 168;
  localparam int D_PATH = 171;
  localparam int D_LAST = 177;
  localparam int D_EOF = 178;

  // LIST ENTRY
  localparam int ENTRY_W = 64;
  localparam int E_ID = 0;
  localparam int E_DEPTH = 24;
  localparam int E_PATH = 27;
  localparam int E_LINK = 38;                     // next block address [31:6]
  localparam int BLOCK_ENTRIES = 8;

  // L2 ADDRESSES
  localparam int ADDR_W = 32;
  localparam int BLOCK_ADDR_W = 26;               // address [31:6]
  localparam int BEAT_ADDR_W = 27;                // address [31:5]
  localparam int BEAT_W = 256;

  // SLICES AND LANES
  localparam int SLICES = 4;
  localparam int LANE_TILES = 256;
  localparam int LANE_TILE_W = 8;
  localparam int TAIL_W = 32;                     // block address [31:6], count [3:0]

  // PARTITION LINKS
  localparam int DESC_CREDITS = 12;
  localparam int FLUSH_CREDITS = 6;
  localparam int GRANT_CREDITS = 8;

  // SCAN
  localparam int TOP_CHAINS = 8;
  localparam int SPLIT_CHAINS = 8;
  localparam int SLICE_CHAINS = 12;
  localparam int CHAINS = 64;

  // MBIST
  localparam int MACROS_SPLIT = 6;
  localparam int MACROS_SLICE = 16;
  localparam int MACROS = 70;
  localparam int BIST_ADDR_W = 8;

endpackage
