// Sizes and formats shared by the lane and the top
package occ_pkg;

  // Block and window geometry
  localparam int BLOCK_W = 32;
  localparam int BLOCK_H = 16;
  localparam int WINDOW_W = BLOCK_W + 2;
  localparam int WINDOW_H = BLOCK_H + 2;
  localparam int ROW_WORDS = (WINDOW_W + 2) / 3;
  localparam int WINDOW_WORDS = WINDOW_H * ROW_WORDS;
  localparam int BLOCK_PIXELS = BLOCK_W * BLOCK_H;

  // Block timing, in core_clk cycles
  localparam int BLOCK_PERIOD = 16 * BLOCK_W + 2 * ROW_WORDS + 3;
  localparam int START_TO_LABEL = 2 * ROW_WORDS + 11;

  // Field geometry
  localparam int FIELD_WIDTH = 1920;
  localparam int FIELD_LINES = 540;
  localparam int BLOCKS_PER_ROW = FIELD_WIDTH / BLOCK_W;
  localparam int BLOCK_ROWS = (FIELD_LINES + BLOCK_H - 1) / BLOCK_H;
  localparam int TILE_W = 64;
  localparam int TILE_H = 32;
  localparam int TILES_PER_ROW = FIELD_WIDTH / TILE_W;
  localparam int LIST_ENTRIES = 510;

  // Data formats
  localparam int PIXEL_BITS = 10;
  localparam int WORD_BITS = 30;
  localparam int ERROR_BITS = 14;
  localparam int LANES = 4;
  localparam int FIELDS = 4;
  localparam int PAIRS = 3;
  localparam int SRAM_ADDR_BITS = 9;
  localparam int TAG_BITS = 7;
  localparam int BEAT_WORDS = 8;

  // Load tag bits
  localparam int TAG_VALID = 6;
  localparam int TAG_WINDOW_START = 5;
  localparam int TAG_FIELD_START = 4;

  // Classes
  localparam logic [1:0] CLASS_VISIBLE = 2'd0;
  localparam logic [1:0] CLASS_COVERED = 2'd1;
  localparam logic [1:0] CLASS_UNCOVERED = 2'd2;
  localparam logic [1:0] CLASS_UNMATCHED = 2'd3;

  // Register defaults
  localparam logic [13:0] THRESHOLD_DEFAULT = 14'd1024;
  localparam logic [31:0] REGISTER_ID = 32'h4F43_4301;

  // IEEE 1149.1 identification; the value is assigned at chip integration
  localparam logic [31:0] IDCODE = 32'h10CC_0001;

endpackage
