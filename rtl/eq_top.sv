// =============================================================================
// eq_top.sv
// Reddingite-EQ top level
// =============================================================================

module eq_top
  import eq_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      core_rst_n,
  input  logic                      adc_valid,
  input  logic [BLOCK*SAMPLE_W-1:0] adc_data,
  output logic                      dec_valid,
  output logic [BLOCK-1:0]          dec_hard,
  output logic [BLOCK*SOFT_W-1:0]   dec_soft,
  input  logic                      reg_clk,
  input  logic                      reg_rst_n,
  input  logic                      reg_req,
  input  logic                      reg_write,
  input  logic [ADDR_W-1:0]         reg_addr,
  input  logic [DATA_W-1:0]         reg_wdata,
  output logic                      reg_ack,
  output logic [DATA_W-1:0]         reg_rdata,
  input  logic                      test_mode,
  input  logic                      scan_en,
  input  logic [SCAN_CHAINS-1:0]    scan_in,
  output logic [SCAN_CHAINS-1:0]    scan_out
);

  localparam int TILE_SCAN = TILES * TILE_CHAINS;

  // Resets
  logic tile_rst_n;
  logic logic_rst_n;
  logic bridge_rst_n;

  // Samples
  logic                                  window_valid;
  logic [TILES-1:0][WINDOW*SAMPLE_W-1:0] window_data;

  // Taps and settings
  logic [COLUMNS-1:0][TAPS-1:0][TAP_W-1:0] column_taps;
  logic [COLUMNS-1:0][SETTING_W-1:0]       column_threshold;
  logic [COLUMNS-1:0][SETTING_W-1:0]       column_level;
  logic [COLUMNS-1:0][SHIFT_W-1:0]         column_soft_shift;
  logic [TILES-1:0][TAPS*TAP_W-1:0]        tile_taps;
  logic [TILES-1:0][SETTING_W-1:0]         tile_threshold;
  logic [TILES-1:0][SETTING_W-1:0]         tile_level;
  logic [TILES-1:0][SHIFT_W-1:0]           tile_soft_shift;

  // Tile outputs
  logic [TILES-1:0]                        tile_sym_valid;
  logic [TILES-1:0][TILE_SAMPLES-1:0]      tile_sym_hard;
  logic [TILES-1:0][TILE_SAMPLES*SOFT_W-1:0] tile_sym_soft;
  logic [TILES-1:0]                        tile_grad_valid;
  logic [TILES-1:0][TAPS*GRAD_W-1:0]       tile_grad_data;
  logic [TILE_SCAN-1:0]                    tile_scan_out;

  // Adaptation
  logic                         total_valid;
  logic [TAPS-1:0][TOTAL_W-1:0] total;
  logic [TAPS-1:0][ACC_W-1:0]   accumulator;
  logic [TAPS-1:0]              preset;
  logic [ACC_W-1:0]             preset_value;

  // Register access
  logic                 access;
  logic                 access_write;
  logic [ADDR_W-1:0]    access_addr;
  logic [DATA_W-1:0]    access_wdata;
  logic [DATA_W-1:0]    read_data;
  logic                 freeze;
  logic [SHIFT_W-1:0]   step;
  logic [SHIFT_W-1:0]   leak_shift;
  logic [SETTING_W-1:0] threshold;
  logic [SETTING_W-1:0] level;
  logic [SHIFT_W-1:0]   soft_shift;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  eq_core_reset u_core_reset (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .test_mode    (test_mode),
    .tile_rst_n   (tile_rst_n),
    .logic_rst_n  (logic_rst_n),
    .bridge_rst_n (bridge_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Datapath
  // ---------------------------------------------------------------------------

  eq_sample_in u_sample_in (
    .clk          (core_clk),
    .rst_n        (logic_rst_n),
    .scan_en      (scan_en),
    .adc_valid    (adc_valid),
    .adc_data     (adc_data),
    .window_valid (window_valid),
    .window_data  (window_data)
  );

  // Column c feeds its north tile 2c and south tile 2c+1
  for (genvar t = 0; t < TILES; t++) begin : g_column_map
    assign tile_taps[t]       = column_taps[t/2];
    assign tile_threshold[t]  = column_threshold[t/2];
    assign tile_level[t]      = column_level[t/2];
    assign tile_soft_shift[t] = column_soft_shift[t/2];
  end

  eq_tile u_tile [TILES-1:0] (
    .core_clk       (core_clk),
    .core_rst_n     (tile_rst_n),
    .win_valid      (window_valid),
    .win_data       (window_data),
    .tap_value      (tile_taps),
    .cfg_threshold  (tile_threshold),
    .cfg_level      (tile_level),
    .cfg_soft_shift (tile_soft_shift),
    .sym_valid      (tile_sym_valid),
    .sym_hard       (tile_sym_hard),
    .sym_soft       (tile_sym_soft),
    .grad_valid     (tile_grad_valid),
    .grad_data      (tile_grad_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TILE_SCAN-1:0]),
    .scan_out       (tile_scan_out)
  );

  eq_output_assembly u_output_assembly (
    .clk       (core_clk),
    .rst_n     (logic_rst_n),
    .sym_valid (tile_sym_valid[0]),
    .sym_hard  (tile_sym_hard),
    .sym_soft  (tile_sym_soft),
    .dec_valid (dec_valid),
    .dec_hard  (dec_hard),
    .dec_soft  (dec_soft)
  );

  // ---------------------------------------------------------------------------
  // Adaptation
  // ---------------------------------------------------------------------------

  eq_gradient_sum u_gradient_sum (
    .clk         (core_clk),
    .rst_n       (logic_rst_n),
    .grad_valid  (tile_grad_valid[0]),
    .grad_data   (tile_grad_data),
    .total_valid (total_valid),
    .total       (total)
  );

  eq_tap_update u_tap_update (
    .clk          (core_clk),
    .rst_n        (logic_rst_n),
    .scan_en      (scan_en),
    .total_valid  (total_valid),
    .total        (total),
    .freeze       (freeze),
    .step         (step),
    .leak_shift   (leak_shift),
    .preset       (preset),
    .preset_value (preset_value),
    .accumulator  (accumulator)
  );

  eq_tap_broadcast u_tap_broadcast (
    .clk               (core_clk),
    .accumulator       (accumulator),
    .threshold         (threshold),
    .level             (level),
    .soft_shift        (soft_shift),
    .column_taps       (column_taps),
    .column_threshold  (column_threshold),
    .column_level      (column_level),
    .column_soft_shift (column_soft_shift)
  );

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  eq_reg_bridge u_reg_bridge (
    .reg_clk      (reg_clk),
    .reg_rst_n    (bridge_rst_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .core_clk     (core_clk),
    .core_rst_n   (logic_rst_n),
    .scan_en      (scan_en),
    .access       (access),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .read_data    (read_data)
  );

  eq_reg_block u_reg_block (
    .clk          (core_clk),
    .rst_n        (logic_rst_n),
    .scan_en      (scan_en),
    .access       (access),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .read_data    (read_data),
    .accumulator  (accumulator),
    .freeze       (freeze),
    .step         (step),
    .leak_shift   (leak_shift),
    .threshold    (threshold),
    .level        (level),
    .soft_shift   (soft_shift),
    .preset       (preset),
    .preset_value (preset_value)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // The top's own chains are stitched after placement
  assign scan_out = {{TOP_CHAINS{1'b0}}, tile_scan_out};

endmodule
