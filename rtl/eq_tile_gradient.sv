// =============================================================================
// eq_tile_gradient.sv
// Sign-error gradient of one tile
// =============================================================================

module eq_tile_gradient
  import eq_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         gradient_load,
  input  logic [TILE_SAMPLES-1:0]      error_negative,
  input  logic [SAMPLE_W*WINDOW-1:0]   samples,
  output logic [GRAD_W*TAPS-1:0]       grad_data
);

  // ---------------------------------------------------------------------------
  // Signed sums of six samples
  // ---------------------------------------------------------------------------

  logic [GRAD_W*TAPS-1:0] gradient;

  // A negative error subtracts the sample: inverted bits plus one
  for (genvar k = 0; k < TAPS; k++) begin : g_tap
    logic [GRAD_W-1:0] term;
    logic [GRAD_W-1:0] total;

    always_comb begin
      total = '0;
      for (int i = 0; i < TILE_SAMPLES; i++) begin
        term  = GRAD_W'(signed'(samples[(i+TAPS-1-k)*SAMPLE_W+:SAMPLE_W])) ^ {GRAD_W{error_negative[i]}};
        total = total + term + GRAD_W'(error_negative[i]);
      end
    end

    assign gradient[k*GRAD_W+:GRAD_W] = total;
  end

  // ---------------------------------------------------------------------------
  // Gradient register G
  // ---------------------------------------------------------------------------

  // Loads every cycle, so that the gradient outputs are zero while not valid
  always_ff @(posedge core_clk) begin
    grad_data <= gradient_load ? gradient : '0;
  end

endmodule
