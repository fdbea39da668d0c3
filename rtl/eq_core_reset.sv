// =============================================================================
// eq_core_reset.sv
// Reset synchronizers, hold counters and reset pipeline
// =============================================================================

module eq_core_reset
  import eq_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic test_mode,
  output logic tile_rst_n,
  output logic logic_rst_n,
  output logic bridge_rst_n
);

  localparam int CORE_COUNT_W = $clog2(CORE_RESET_HOLD);
  localparam int REG_COUNT_W  = $clog2(REG_RESET_HOLD);

  localparam logic [CORE_COUNT_W-1:0] CORE_COUNT_LAST = CORE_COUNT_W'(CORE_RESET_HOLD - 1);
  localparam logic [REG_COUNT_W-1:0]  REG_COUNT_LAST  = REG_COUNT_W'(REG_RESET_HOLD - 1);

  logic                    core_sync_rst_n;
  logic [CORE_COUNT_W-1:0] core_hold_count;
  logic                    core_hold_done;
  logic [RESET_DEPTH-1:0]  core_pipe;

  logic                    reg_sync_rst_n;
  logic [REG_COUNT_W-1:0]  reg_hold_count;
  logic                    reg_hold_done;

  // ---------------------------------------------------------------------------
  // Core domain
  // ---------------------------------------------------------------------------

  eq_reset_sync u_core_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_sync_rst_n)
  );

  // Hold after release
  always_ff @(posedge core_clk) begin
    if (!core_sync_rst_n) begin
      core_hold_count <= '0;
      core_hold_done  <= 1'b0;
    end else if (!core_hold_done) begin
      core_hold_count <= core_hold_count + 1'b1;
      core_hold_done  <= (core_hold_count == CORE_COUNT_LAST);
    end
  end

  // Equal-depth pipeline
  // The tiles take the next-to-last stage because each tile registers its
  // reset once more, so tiles and top leave reset at the same edge. The stages
  // have no reset of their own, which keeps assertion at equal depth as well.
  always_ff @(posedge core_clk) begin
    core_pipe <= {core_pipe[RESET_DEPTH-2:0], core_hold_done};
  end

  assign tile_rst_n  = core_pipe[RESET_DEPTH-2];
  assign logic_rst_n = core_pipe[RESET_DEPTH-1];

  // ---------------------------------------------------------------------------
  // Register clock domain
  // ---------------------------------------------------------------------------

  eq_reset_sync u_reg_sync (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (reg_sync_rst_n)
  );

  // Hold after release
  always_ff @(posedge reg_clk) begin
    if (!reg_sync_rst_n) begin
      reg_hold_count <= '0;
      reg_hold_done  <= 1'b0;
    end else if (!reg_hold_done) begin
      reg_hold_count <= reg_hold_count + 1'b1;
      reg_hold_done  <= (reg_hold_count == REG_COUNT_LAST);
    end
  end

  assign bridge_rst_n = reg_hold_done;

endmodule
