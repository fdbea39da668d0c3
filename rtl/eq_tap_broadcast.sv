// =============================================================================
// eq_tap_broadcast.sv
// Column copies of the taps and slicer settings
// =============================================================================

module eq_tap_broadcast
  import eq_pkg::*;
(
  input  logic                                  clk,
  input  logic [TAPS-1:0][ACC_W-1:0]            accumulator,
  input  logic [SETTING_W-1:0]                  threshold,
  input  logic [SETTING_W-1:0]                  level,
  input  logic [SHIFT_W-1:0]                    soft_shift,
  output logic [COLUMNS-1:0][TAPS-1:0][TAP_W-1:0] column_taps,
  output logic [COLUMNS-1:0][SETTING_W-1:0]     column_threshold,
  output logic [COLUMNS-1:0][SETTING_W-1:0]     column_level,
  output logic [COLUMNS-1:0][SHIFT_W-1:0]       column_soft_shift
);

  // B: one copy per column
  // No reset is needed, because the sources are in reset for longer than
  // this stage takes to follow them.
  always_ff @(posedge clk) begin
    for (int c = 0; c < COLUMNS; c++) begin
      for (int k = 0; k < TAPS; k++) begin
        column_taps[c][k] <= accumulator[k][ACC_W-1 -: TAP_W];
      end
      column_threshold[c]  <= threshold;
      column_level[c]      <= level;
      column_soft_shift[c] <= soft_shift;
    end
  end

endmodule
