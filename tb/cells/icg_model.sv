// =============================================================================
// icg_model.sv
// Clock gate cell model for the project's own simulations
// =============================================================================

// The sign-off bench brings its own kit models; this one serves the four-state
// reset run and the activity run, which compile the RTL outside it.
module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
