// =============================================================================
// eq_tile_window.sv
// Window register copies and gradient delay line
// =============================================================================

module eq_tile_window
  import eq_pkg::*;
(
  input  logic                                         core_clk,
  input  logic                                         scan_en,
  input  logic                                         window_valid,
  input  logic                                         sum_valid,
  input  logic                                         compare_valid,
  input  logic [SAMPLE_W*WINDOW-1:0]                   win_data,
  output logic [SAMPLE_W*(TILE_SAMPLES/2+TAPS-1)-1:0]  window_early,
  output logic [SAMPLE_W*(WINDOW-TILE_SAMPLES/2)-1:0]  window_late,
  output logic [SAMPLE_W*WINDOW-1:0]                   window_delayed
);

  localparam int LATE_FIRST = TILE_SAMPLES / 2;

  // ---------------------------------------------------------------------------
  // Window register W
  // ---------------------------------------------------------------------------

  // Two copies keep every sample register at four slice loads or fewer. The
  // early copy feeds outputs 0 to 2 and the delay line, the late copy holds
  // samples 3 and up for outputs 3 to 5. Both are kept apart in synthesis.
  // They load in every cycle: a clock gate here would take its enable straight
  // from the pin, too late for the gate's setup.
  (* keep *) logic [SAMPLE_W*WINDOW-1:0]              early_copy;
  (* keep *) logic [SAMPLE_W*(WINDOW-LATE_FIRST)-1:0] late_copy;

  always_ff @(posedge core_clk) begin
    early_copy <= win_data;
    late_copy  <= win_data[SAMPLE_W*WINDOW-1:SAMPLE_W*LATE_FIRST];
  end

  assign window_early = early_copy[SAMPLE_W*(LATE_FIRST+TAPS-1)-1:0];
  assign window_late  = late_copy;

  // ---------------------------------------------------------------------------
  // Delay line to the gradient, in step with M, Y and D
  // ---------------------------------------------------------------------------

  logic                         delay1_clk;
  logic                         delay2_clk;
  logic                         delay3_clk;
  logic [SAMPLE_W*WINDOW-1:0]   delay1;
  logic [SAMPLE_W*WINDOW-1:0]   delay2;
  logic [SAMPLE_W*WINDOW-1:0]   delay3;

  eq_clock_gate u_delay1_gate (
    .clk         (core_clk),
    .enable      (window_valid),
    .test_enable (scan_en),
    .gated_clk   (delay1_clk)
  );

  eq_clock_gate u_delay2_gate (
    .clk         (core_clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .gated_clk   (delay2_clk)
  );

  eq_clock_gate u_delay3_gate (
    .clk         (core_clk),
    .enable      (compare_valid),
    .test_enable (scan_en),
    .gated_clk   (delay3_clk)
  );

  always_ff @(posedge delay1_clk) begin
    delay1 <= early_copy;
  end

  always_ff @(posedge delay2_clk) begin
    delay2 <= delay1;
  end

  always_ff @(posedge delay3_clk) begin
    delay3 <= delay2;
  end

  assign window_delayed = delay3;

endmodule
