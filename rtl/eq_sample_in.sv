// =============================================================================
// eq_sample_in.sv
// Input register, history and tile windows
// =============================================================================

module eq_sample_in
  import eq_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,
  input  logic                                   adc_valid,
  input  logic [BLOCK*SAMPLE_W-1:0]              adc_data,
  output logic                                   window_valid,
  output logic [TILES-1:0][WINDOW*SAMPLE_W-1:0]  window_data
);

  localparam int BLOCK_BITS   = BLOCK * SAMPLE_W;
  localparam int HISTORY_BITS = HISTORY * SAMPLE_W;
  localparam int WINDOW_BITS  = WINDOW * SAMPLE_W;
  localparam int STRIDE_BITS  = TILE_SAMPLES * SAMPLE_W;

  logic                               input_valid;
  logic [BLOCK_BITS-1:0]              input_data;
  logic [HISTORY_BITS-1:0]            history;
  logic                               input_clk;
  logic                               history_clk;
  logic                               history_enable;
  logic [BLOCK_BITS+HISTORY_BITS-1:0] extended;

  // Input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= adc_valid;
    end
  end

  eq_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (adc_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= adc_data;
  end

  // History of the last valid block
  assign history_enable = input_valid | ~rst_n;

  eq_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (history_enable),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk) begin
    if (!rst_n) begin
      history <= '0;
    end else begin
      history <= input_data[BLOCK_BITS-1 -: HISTORY_BITS];
    end
  end

  // Tile windows
  // Sample w of tile t is extended sample TILE_SAMPLES*t + w, where the
  // extended block is the history followed by the input block.
  assign extended = {input_data, history};

  for (genvar t = 0; t < TILES; t++) begin : g_window
    assign window_data[t] = extended[t*STRIDE_BITS +: WINDOW_BITS];
  end

  assign window_valid = input_valid;

endmodule
