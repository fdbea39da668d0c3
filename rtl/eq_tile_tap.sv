// =============================================================================
// eq_tile_tap.sv
// Tap input register
// =============================================================================

module eq_tile_tap
  import eq_pkg::*;
(
  input  logic                  core_clk,
  input  logic [TAP_W*TAPS-1:0] tap_value,
  output logic [TAP_W*TAPS-1:0] taps
);

  // No clock gate, as the taps carry no valid of their own
  always_ff @(posedge core_clk) begin
    taps <= tap_value;
  end

endmodule
