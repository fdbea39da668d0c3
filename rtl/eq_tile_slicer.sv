// =============================================================================
// eq_tile_slicer.sv
// Compares, decision and soft value of one output
// =============================================================================

module eq_tile_slicer
  import eq_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 scan_en,
  input  logic                 compare_enable,
  input  logic                 decision_load,
  input  logic [DIFF_W-1:0]    sum_vector,
  input  logic [DIFF_W-1:0]    carry_vector,
  input  logic [SETTING_W-1:0] threshold,
  input  logic [SETTING_W-1:0] level,
  input  logic [SHIFT_W-1:0]   soft_shift,
  output logic                 hard_bit,
  output logic [SOFT_W-1:0]    soft_value,
  output logic                 error_negative
);

  // ---------------------------------------------------------------------------
  // Compares from the carry-save pair
  // ---------------------------------------------------------------------------

  logic [DIFF_W-1:0] threshold_wide;
  logic [DIFF_W-1:0] level_wide;
  logic [DIFF_W-1:0] y_sum;
  logic [DIFF_W-1:0] dp_sum;
  logic [DIFF_W-1:0] dm_sum;
  logic [DIFF_W-1:0] minus_level_sum;
  logic [DIFF_W-1:0] plus_level_sum;

  assign threshold_wide = DIFF_W'(threshold);
  assign level_wide     = DIFF_W'(level);

  assign y_sum           = sum_vector + carry_vector;
  assign dp_sum          = sum_vector + carry_vector - threshold_wide;
  assign dm_sum          = sum_vector + carry_vector + threshold_wide;
  assign minus_level_sum = sum_vector + carry_vector - level_wide;
  assign plus_level_sum  = sum_vector + carry_vector + level_wide;

  // ---------------------------------------------------------------------------
  // Compare register Y
  // ---------------------------------------------------------------------------

  logic              compare_clk;
  logic [DIFF_W-1:0] dp;
  logic [DIFF_W-1:0] dm;
  logic              y_negative;
  logic              y_below_level;
  logic              y_below_minus_level;

  eq_clock_gate u_compare_gate (
    .clk         (core_clk),
    .enable      (compare_enable),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    dp                  <= dp_sum;
    dm                  <= dm_sum;
    y_negative          <= y_sum[DIFF_W-1];
    y_below_level       <= minus_level_sum[DIFF_W-1];
    y_below_minus_level <= plus_level_sum[DIFF_W-1];
  end

  // ---------------------------------------------------------------------------
  // Decision
  // ---------------------------------------------------------------------------

  logic              level_plus;
  logic              level_minus;
  logic [DIFF_W-1:0] dp_magnitude;
  logic [DIFF_W-1:0] dm_magnitude;
  logic [DIFF_W-1:0] distance;
  logic [DIFF_W-1:0] shifted;
  logic [SOFT_W-1:0] soft_code;
  logic              error_sign;

  assign level_plus  = ~dp[DIFF_W-1];
  assign level_minus = ~level_plus & dm[DIFF_W-1];

  assign dp_magnitude = dp[DIFF_W-1] ? -dp : dp;
  assign dm_magnitude = dm[DIFF_W-1] ? -dm : dm;
  assign distance     = y_negative ? dm_magnitude : dp_magnitude;

  // The shift is used a stage after the threshold and level, so it is delayed
  // once more here to apply to the same block
  logic [SHIFT_W-1:0] soft_shift_delayed;

  always_ff @(posedge core_clk) begin
    soft_shift_delayed <= soft_shift;
  end

  // Soft value saturates at the largest code
  assign shifted    = distance >> soft_shift_delayed;
  assign soft_code  = (|shifted[DIFF_W-1:SOFT_W]) ? {SOFT_W{1'b1}} : shifted[SOFT_W-1:0];

  assign error_sign = level_plus ? y_below_level : level_minus ? y_below_minus_level : y_negative;

  // ---------------------------------------------------------------------------
  // Decision register D
  // ---------------------------------------------------------------------------

  // Loads every cycle, so that the symbol outputs are zero while not valid
  always_ff @(posedge core_clk) begin
    hard_bit       <= decision_load & ~level_plus & ~level_minus;
    soft_value     <= decision_load ? soft_code : '0;
    error_negative <= error_sign;
  end

endmodule
