// =============================================================================
// eq_reset_sync.sv
// Reset synchronizer with synchronous assertion
// =============================================================================

module eq_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic async_stage1;
  logic async_stage2;
  logic sync_stage1;
  logic sync_stage2;

  // Asynchronously cleared stages
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      async_stage1 <= 1'b0;
      async_stage2 <= 1'b0;
    end else begin
      async_stage1 <= 1'b1;
      async_stage2 <= async_stage1;
    end
  end

  // Two plain stages, so that assertion is also synchronous where the reset branches
  always_ff @(posedge clk) begin
    sync_stage1 <= async_stage2;
    sync_stage2 <= sync_stage1;
  end

  // Test bypass
  assign rst_n_out = test_mode ? rst_n_in : sync_stage2;

endmodule
