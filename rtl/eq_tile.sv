// =============================================================================
// eq_tile.sv
// Equalizer tile for six outputs of a block
// =============================================================================

module eq_tile
  import eq_pkg::*;
(
  input  logic                             core_clk,
  input  logic                             core_rst_n,
  input  logic                             win_valid,
  input  logic [SAMPLE_W*WINDOW-1:0]       win_data,
  input  logic [TAP_W*TAPS-1:0]            tap_value,
  input  logic [SETTING_W-1:0]             cfg_threshold,
  input  logic [SETTING_W-1:0]             cfg_level,
  input  logic [SHIFT_W-1:0]               cfg_soft_shift,
  output logic                             sym_valid,
  output logic [TILE_SAMPLES-1:0]          sym_hard,
  output logic [SOFT_W*TILE_SAMPLES-1:0]   sym_soft,
  output logic                             grad_valid,
  output logic [GRAD_W*TAPS-1:0]           grad_data,
  input  logic                             test_mode,
  input  logic                             scan_en,
  input  logic [TILE_CHAINS-1:0]           scan_in,
  output logic [TILE_CHAINS-1:0]           scan_out
);

  localparam int LATE_FIRST = TILE_SAMPLES / 2;

  // ---------------------------------------------------------------------------
  // Reset and valid pipeline
  // ---------------------------------------------------------------------------

  // Last stage of the core reset pipeline, the reset of every tile register
  logic reset_n;

  always_ff @(posedge core_clk) begin
    reset_n <= core_rst_n;
  end

  logic window_valid;
  logic sum_valid;
  logic compare_valid;
  logic decision_load;
  logic gradient_load;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      window_valid  <= 1'b0;
      sum_valid     <= 1'b0;
      compare_valid <= 1'b0;
      sym_valid     <= 1'b0;
      grad_valid    <= 1'b0;
    end else begin
      window_valid  <= win_valid;
      sum_valid     <= window_valid;
      compare_valid <= sum_valid;
      sym_valid     <= compare_valid;
      grad_valid    <= sym_valid;
    end
  end

  assign decision_load = reset_n & compare_valid;
  assign gradient_load = reset_n & sym_valid;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  logic [SETTING_W-1:0] threshold;
  logic [SETTING_W-1:0] level;
  logic [SHIFT_W-1:0]   soft_shift;

  always_ff @(posedge core_clk) begin
    threshold  <= cfg_threshold;
    level      <= cfg_level;
    soft_shift <= cfg_soft_shift;
  end

  // ---------------------------------------------------------------------------
  // Window and taps
  // ---------------------------------------------------------------------------

  logic [SAMPLE_W*(LATE_FIRST+TAPS-1)-1:0] window_early;
  logic [SAMPLE_W*(WINDOW-LATE_FIRST)-1:0] window_late;
  logic [SAMPLE_W*WINDOW-1:0]              window_delayed;
  logic [TAP_W*TAPS-1:0]                   taps;

  eq_tile_window u_window (
    .core_clk       (core_clk),
    .scan_en        (scan_en),
    .window_valid   (window_valid),
    .sum_valid      (sum_valid),
    .compare_valid  (compare_valid),
    .win_data       (win_data),
    .window_early   (window_early),
    .window_late    (window_late),
    .window_delayed (window_delayed)
  );

  eq_tile_tap u_tap (
    .core_clk  (core_clk),
    .tap_value (tap_value),
    .taps      (taps)
  );

  // ---------------------------------------------------------------------------
  // Output slices
  // ---------------------------------------------------------------------------

  logic [TILE_SAMPLES-1:0] error_negative;

  for (genvar i = 0; i < TILE_SAMPLES; i++) begin : g_slice
    logic [SAMPLE_W*TAPS-1:0] samples;
    logic [DIFF_W-1:0]        sum_vector;
    logic [DIFF_W-1:0]        carry_vector;

    if (i < LATE_FIRST) begin : g_early
      assign samples = window_early[SAMPLE_W*i+:SAMPLE_W*TAPS];
    end else begin : g_late
      assign samples = window_late[SAMPLE_W*(i-LATE_FIRST)+:SAMPLE_W*TAPS];
    end

    eq_tile_ffe u_ffe (
      .core_clk     (core_clk),
      .scan_en      (scan_en),
      .sum_enable   (window_valid),
      .samples      (samples),
      .taps         (taps),
      .sum_vector   (sum_vector),
      .carry_vector (carry_vector)
    );

    eq_tile_slicer u_slicer (
      .core_clk       (core_clk),
      .scan_en        (scan_en),
      .compare_enable (sum_valid),
      .decision_load  (decision_load),
      .sum_vector     (sum_vector),
      .carry_vector   (carry_vector),
      .threshold      (threshold),
      .level          (level),
      .soft_shift     (soft_shift),
      .hard_bit       (sym_hard[i]),
      .soft_value     (sym_soft[SOFT_W*i+:SOFT_W]),
      .error_negative (error_negative[i])
    );
  end

  // ---------------------------------------------------------------------------
  // Gradient
  // ---------------------------------------------------------------------------

  eq_tile_gradient u_gradient (
    .core_clk       (core_clk),
    .gradient_load  (gradient_load),
    .error_negative (error_negative),
    .samples        (window_delayed),
    .grad_data      (grad_data)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
