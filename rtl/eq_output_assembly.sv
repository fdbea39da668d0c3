// =============================================================================
// eq_output_assembly.sv
// Output register for the decoder ports
// =============================================================================

module eq_output_assembly
  import eq_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       sym_valid,
  input  logic [TILES-1:0][TILE_SAMPLES-1:0]         sym_hard,
  input  logic [TILES-1:0][TILE_SAMPLES*SOFT_W-1:0]  sym_soft,
  output logic                                       dec_valid,
  output logic [BLOCK-1:0]                           dec_hard,
  output logic [BLOCK*SOFT_W-1:0]                    dec_soft
);

  // O: east output register
  // The tiles give zero data while invalid. The reset clears the data too,
  // so that a block in flight when the reset is asserted does not leave
  // data beside a low dec_valid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_hard  <= '0;
      dec_soft  <= '0;
    end else begin
      dec_valid <= sym_valid;
      dec_hard  <= sym_hard;
      dec_soft  <= sym_soft;
    end
  end

endmodule
