// =============================================================================
// eq_tap_update.sv
// Leaky sign-error tap accumulators
// =============================================================================

module eq_tap_update
  import eq_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          total_valid,
  input  logic [TAPS-1:0][TOTAL_W-1:0]  total,
  input  logic                          freeze,
  input  logic [SHIFT_W-1:0]            step,
  input  logic [SHIFT_W-1:0]            leak_shift,
  input  logic [TAPS-1:0]               preset,
  input  logic [ACC_W-1:0]              preset_value,
  output logic [TAPS-1:0][ACC_W-1:0]    accumulator
);

  localparam int GRADIENT_SCALE = 6;
  localparam int SCALED_W       = TOTAL_W + GRADIENT_SCALE;
  localparam int SUM_W          = ACC_W + 1;

  localparam logic [ACC_W-1:0] MAIN_RESET = {MAIN_TAP_RESET, {ACC_FRAC{1'b0}}};

  logic update;
  logic leak_on;

  assign update  = total_valid & ~freeze;
  assign leak_on = |leak_shift;

  for (genvar k = 0; k < TAPS; k++) begin : g_tap

    logic signed [SCALED_W-1:0] scaled;
    logic signed [SCALED_W-1:0] delta;
    logic signed [ACC_W-1:0]    current;
    logic signed [ACC_W-1:0]    shifted;
    logic signed [ACC_W-1:0]    leak;
    logic signed [SUM_W-1:0]    sum;
    logic                       overflow;
    logic [ACC_W-1:0]           limited;
    logic [ACC_W-1:0]           reset_value;
    logic                       load_enable;
    logic                       gated_clk;
    logic [ACC_W-1:0]           value;

    // Scale, leak and add
    // The shifts stand in assignments of their own, because a shift inside a
    // conditional with an unsigned arm would lose its sign. The sum needs one
    // bit more than the accumulator, because a - leak stays within 20 bits and
    // the scaled gradient is below 2^17 in magnitude.
    assign scaled  = {total[k], {GRADIENT_SCALE{1'b0}}};
    assign delta   = scaled >>> step;
    assign current = value;
    assign shifted = current >>> leak_shift;
    assign leak    = leak_on ? shifted : '0;
    assign sum     = SUM_W'(current) - SUM_W'(leak) - SUM_W'(delta);

    // Saturate
    assign overflow = sum[SUM_W-1] ^ sum[SUM_W-2];
    assign limited  = overflow ? {sum[SUM_W-1], {(ACC_W-1){~sum[SUM_W-1]}}} : sum[ACC_W-1:0];

    // Accumulator
    assign reset_value = (k == MAIN_TAP) ? MAIN_RESET : '0;
    assign load_enable = ~rst_n | preset[k] | update;

    eq_clock_gate u_gate (
      .clk         (clk),
      .enable      (load_enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        value <= reset_value;
      end else if (preset[k]) begin
        value <= preset_value;
      end else begin
        value <= limited;
      end
    end

    assign accumulator[k] = value;

  end

endmodule
