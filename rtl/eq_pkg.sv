// =============================================================================
// eq_pkg.sv
// Reddingite-EQ sizes, widths and register addresses
// =============================================================================

package eq_pkg;

  // Equalizer size
  localparam int TAPS         = 9;
  localparam int MAIN_TAP     = (TAPS - 1) / 2;

  // Block and tile geometry
  localparam int BLOCK        = 48;
  localparam int TILES        = 8;
  localparam int COLUMNS      = TILES / 2;
  localparam int TILE_SAMPLES = BLOCK / TILES;
  localparam int HISTORY      = TAPS - 1;
  localparam int WINDOW       = TILE_SAMPLES + HISTORY;

  // Widths
  localparam int SAMPLE_W     = 6;
  localparam int TAP_W        = 8;
  localparam int Y_W          = 17;
  localparam int DIFF_W       = Y_W + 1;
  localparam int SOFT_W       = 3;
  localparam int GRAD_W       = 9;
  localparam int COLUMN_W     = GRAD_W + 1;
  localparam int TOTAL_W      = GRAD_W + 3;
  localparam int ACC_W        = 20;
  localparam int ACC_FRAC     = ACC_W - TAP_W;
  localparam int SETTING_W    = 16;
  localparam int SHIFT_W      = 4;

  // Register port
  localparam int ADDR_W       = 8;
  localparam int DATA_W       = 32;

  // Scan chains
  localparam int TILE_CHAINS  = 4;
  localparam int TOP_CHAINS   = 8;
  localparam int SCAN_CHAINS  = TILES * TILE_CHAINS + TOP_CHAINS;

  // Reset release
  localparam int CORE_RESET_HOLD = 32;
  localparam int REG_RESET_HOLD  = 8;
  localparam int RESET_DEPTH     = 4;

  // Register addresses
  localparam logic [ADDR_W-1:0] ADDR_ID        = 8'h00;
  localparam logic [ADDR_W-1:0] ADDR_CONTROL   = 8'h01;
  localparam logic [ADDR_W-1:0] ADDR_THRESHOLD = 8'h02;
  localparam logic [ADDR_W-1:0] ADDR_LEVEL     = 8'h03;
  localparam logic [ADDR_W-1:0] ADDR_SOFT      = 8'h04;
  localparam logic [ADDR_W-1:0] ADDR_TAP_BASE  = 8'h10;

  // Register reset values
  localparam logic [DATA_W-1:0]    ID_VALUE        = {16'h4551, 8'h01, 8'(TAPS)};
  localparam logic                 FREEZE_RESET    = 1'b0;
  localparam logic [SHIFT_W-1:0]   STEP_RESET      = 4'd6;
  localparam logic [SHIFT_W-1:0]   LEAK_RESET      = 4'd0;
  localparam logic [SETTING_W-1:0] THRESHOLD_RESET = 16'd512;
  localparam logic [SETTING_W-1:0] LEVEL_RESET     = 16'd1024;
  localparam logic [SHIFT_W-1:0]   SOFT_RESET      = 4'd6;
  localparam logic [TAP_W-1:0]     MAIN_TAP_RESET  = 8'd64;

endpackage
