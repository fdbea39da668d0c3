// =============================================================================
// eq_gradient_sum.sv
// Column and block sums of the tile gradients
// =============================================================================

module eq_gradient_sum
  import eq_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   grad_valid,
  input  logic [TILES-1:0][TAPS-1:0][GRAD_W-1:0] grad_data,
  output logic                                   total_valid,
  output logic [TAPS-1:0][TOTAL_W-1:0]           total
);

  logic                                      column_valid;
  logic [COLUMNS-1:0][TAPS-1:0][COLUMN_W-1:0] column_sum;
  logic [TAPS-1:0][TOTAL_W-1:0]               block_sum;

  // Valids
  // Every tile carries the same valid, so tile 0 stands for all of them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_valid <= 1'b0;
      total_valid  <= 1'b0;
    end else begin
      column_valid <= grad_valid;
      total_valid  <= column_valid;
    end
  end

  // C: north plus south tile
  always_ff @(posedge clk) begin
    for (int c = 0; c < COLUMNS; c++) begin
      for (int k = 0; k < TAPS; k++) begin
        column_sum[c][k] <= COLUMN_W'(signed'(grad_data[2*c][k])) + COLUMN_W'(signed'(grad_data[2*c+1][k]));
      end
    end
  end

  // S: sum of the columns
  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      block_sum[k] = '0;
      for (int c = 0; c < COLUMNS; c++) begin
        block_sum[k] = block_sum[k] + TOTAL_W'(signed'(column_sum[c][k]));
      end
    end
  end

  always_ff @(posedge clk) begin
    total <= block_sum;
  end

endmodule
