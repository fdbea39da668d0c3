// =============================================================================
// eq_tile_ffe.sv
// Products and carry-save tree of one equalizer output
// =============================================================================

module eq_tile_ffe
  import eq_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       scan_en,
  input  logic                       sum_enable,
  input  logic [SAMPLE_W*TAPS-1:0]   samples,
  input  logic [TAP_W*TAPS-1:0]      taps,
  output logic [DIFF_W-1:0]          sum_vector,
  output logic [DIFF_W-1:0]          carry_vector
);

  // ---------------------------------------------------------------------------
  // Tree plan
  // ---------------------------------------------------------------------------

  localparam int TREE_COLUMNS = DIFF_W;
  localparam int ENTRY_W = 16;

  typedef logic [TREE_COLUMNS-1:0][ENTRY_W-1:0] row_t;

  // Partial-product bits that one product puts into a column
  function automatic int product_bits(input int column);
    int count;
    count = 0;
    for (int row = 0; row < SAMPLE_W; row++) begin
      if (column >= row && column - row < TAP_W) begin
        count = count + 1;
      end
    end
    return count;
  endfunction

  // Constant that the inverted bits leave, summed over all products
  function automatic logic [TREE_COLUMNS-1:0] correction();
    int product;
    product = -(2 ** (TAP_W - 1)) * (2 ** (SAMPLE_W - 1) - 1)
              - (2 ** (TAP_W - 1) - 1) * 2 ** (SAMPLE_W - 1);
    return TREE_COLUMNS'(TAPS * product);
  endfunction

  // Height that a column can have for a given number of levels
  function automatic int dadda_height(input int levels);
    int height;
    height = 2;
    for (int level = 0; level < levels; level++) begin
      height = height * 3 / 2;
    end
    return height;
  endfunction

  // Levels needed for the highest column
  function automatic int dadda_levels(input int height);
    int levels;
    levels = 0;
    while (dadda_height(levels) < height) begin
      levels = levels + 1;
    end
    return levels;
  endfunction

  // Starting height of each column, correction included
  function automatic row_t start_heights();
    row_t heights;
    int ones [TREE_COLUMNS];
    int products [TREE_COLUMNS];
    int highest;
    int bound;
    logic [TREE_COLUMNS-1:0] constant_bits;
    constant_bits = correction();
    highest = 0;
    for (int column = 0; column < TREE_COLUMNS; column++) begin
      products[column] = TAPS * product_bits(column);
      ones[column] = int'(constant_bits[column]);
      if (products[column] > highest) begin
        highest = products[column];
      end
    end
    // A correction bit that would raise a full column is moved down as two bits
    bound = dadda_height(dadda_levels(highest));
    for (int column = TREE_COLUMNS - 1; column > 0; column--) begin
      while (ones[column] > 0 && products[column] + ones[column] > bound) begin
        ones[column] = ones[column] - 1;
        ones[column-1] = ones[column-1] + 2;
      end
    end
    for (int column = 0; column < TREE_COLUMNS; column++) begin
      heights[column] = ENTRY_W'(products[column] + ones[column]);
    end
    return heights;
  endfunction

  // Highest starting column
  function automatic int highest_start();
    row_t heights;
    int highest;
    heights = start_heights();
    highest = 0;
    for (int column = 0; column < TREE_COLUMNS; column++) begin
      if (int'(heights[column]) > highest) begin
        highest = int'(heights[column]);
      end
    end
    return highest;
  endfunction

  localparam int LEVELS = dadda_levels(highest_start());

  typedef logic [LEVELS:0][TREE_COLUMNS-1:0][ENTRY_W-1:0] table_t;

  localparam int PLAN_HEIGHT   = 0;
  localparam int PLAN_FULL     = 1;
  localparam int PLAN_HALF     = 2;
  localparam int PLAN_POSITION = 3;

  // Dadda reduction: heights, full and half adders, and bit positions by level
  function automatic table_t tree_plan(input int item);
    table_t result;
    int height [TREE_COLUMNS];
    int full [TREE_COLUMNS];
    int half [TREE_COLUMNS];
    int total;
    int excess;
    int spare;
    int carry;
    int target;
    int position;
    row_t heights;
    result = '0;
    heights = start_heights();
    for (int column = 0; column < TREE_COLUMNS; column++) begin
      height[column] = int'(heights[column]);
    end
    position = 0;
    for (int level = 0; level <= LEVELS; level++) begin
      target = dadda_height(LEVELS - 1 - level);
      carry = 0;
      for (int column = 0; column < TREE_COLUMNS; column++) begin
        full[column] = 0;
        half[column] = 0;
        if (level < LEVELS) begin
          excess = height[column] + carry - target;
          spare  = height[column];
          while (excess > 0) begin
            if (excess >= 2 && spare >= 3) begin
              full[column] = full[column] + 1;
              excess = excess - 2;
              spare  = spare - 3;
            end else begin
              half[column] = half[column] + 1;
              excess = excess - 1;
              spare  = spare - 2;
            end
          end
        end
        carry = full[column] + half[column];
        case (item)
          PLAN_HEIGHT:   result[level][column] = ENTRY_W'(height[column]);
          PLAN_FULL:     result[level][column] = ENTRY_W'(full[column]);
          PLAN_HALF:     result[level][column] = ENTRY_W'(half[column]);
          default:       result[level][column] = ENTRY_W'(position);
        endcase
        position = position + height[column];
      end
      carry = 0;
      for (int column = 0; column < TREE_COLUMNS; column++) begin
        total = height[column] - 2 * full[column] - half[column] + carry;
        carry = full[column] + half[column];
        height[column] = total;
      end
    end
    return result;
  endfunction

  localparam table_t HEIGHT   = tree_plan(PLAN_HEIGHT);
  localparam table_t FULL     = tree_plan(PLAN_FULL);
  localparam table_t HALF     = tree_plan(PLAN_HALF);
  localparam table_t POSITION = tree_plan(PLAN_POSITION);

  localparam int RESULT_BASE = int'(POSITION[LEVELS][0]);
  localparam int TREE_BITS   = int'(POSITION[LEVELS][TREE_COLUMNS-1]) + int'(HEIGHT[LEVELS][TREE_COLUMNS-1]);
  localparam int RESULT_BITS = TREE_BITS - RESULT_BASE;

  logic [TREE_BITS-1:0] tree;

  // ---------------------------------------------------------------------------
  // Partial products
  // ---------------------------------------------------------------------------

  // Sample m meets tap TAPS-1-m. A bit has negative weight where exactly one of
  // its sample bit and tap bit is a sign bit. Such bits enter inverted, and the
  // constant that this leaves enters as correction bits.
  for (genvar column = 0; column < TREE_COLUMNS; column++) begin : g_column
    localparam int PER_PRODUCT = product_bits(column);
    localparam int FIRST_ROW   = (column > TAP_W - 1) ? column - (TAP_W - 1) : 0;
    localparam int BASE        = int'(POSITION[0][column]);
    localparam int PRODUCTS    = TAPS * PER_PRODUCT;
    localparam int ONES        = int'(HEIGHT[0][column]) - PRODUCTS;

    for (genvar index = 0; index < PRODUCTS; index++) begin : g_product
      localparam int SAMPLE  = index / PER_PRODUCT;
      localparam int ROW     = FIRST_ROW + index % PER_PRODUCT;
      localparam int TAP_BIT = column - ROW;
      localparam int TAP     = TAPS - 1 - SAMPLE;

      if ((ROW == SAMPLE_W - 1) != (TAP_BIT == TAP_W - 1)) begin : g_inverted
        assign tree[BASE+index] = ~(samples[SAMPLE*SAMPLE_W+ROW] & taps[TAP*TAP_W+TAP_BIT]);
      end else begin : g_plain
        assign tree[BASE+index] = samples[SAMPLE*SAMPLE_W+ROW] & taps[TAP*TAP_W+TAP_BIT];
      end
    end

    for (genvar index = 0; index < ONES; index++) begin : g_correction
      assign tree[BASE+PRODUCTS+index] = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Carry-save tree
  // ---------------------------------------------------------------------------

  // Each column of a level feeds full adders, then half adders, and passes the
  // rest. The next level holds sums, passed bits and then the carries that
  // come from the column below. Carries out of the top column are dropped.
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar column = 0; column < TREE_COLUMNS; column++) begin : g_column
      localparam int BITS       = int'(HEIGHT[level][column]);
      localparam int FULLS      = int'(FULL[level][column]);
      localparam int HALVES     = int'(HALF[level][column]);
      localparam int PASSED     = BITS - 3 * FULLS - 2 * HALVES;
      localparam int BASE       = int'(POSITION[level][column]);
      localparam int NEXT_BASE  = int'(POSITION[level+1][column]);
      localparam int HALF_BASE  = BASE + 3 * FULLS;
      localparam int PASS_BASE  = HALF_BASE + 2 * HALVES;

      for (genvar index = 0; index < FULLS; index++) begin : g_full
        logic a;
        logic b;
        logic c;
        assign a = tree[BASE+3*index];
        assign b = tree[BASE+3*index+1];
        assign c = tree[BASE+3*index+2];
        assign tree[NEXT_BASE+index] = a ^ b ^ c;
        if (column < TREE_COLUMNS - 1) begin : g_carry
          localparam int CARRY_BASE = int'(POSITION[level+1][column+1]) + int'(HEIGHT[level+1][column+1])
                                    - FULLS - HALVES;
          assign tree[CARRY_BASE+index] = (a & b) | (a & c) | (b & c);
        end
      end

      for (genvar index = 0; index < HALVES; index++) begin : g_half
        logic a;
        logic b;
        assign a = tree[HALF_BASE+2*index];
        assign b = tree[HALF_BASE+2*index+1];
        assign tree[NEXT_BASE+FULLS+index] = a ^ b;
        if (column < TREE_COLUMNS - 1) begin : g_carry
          localparam int CARRY_BASE = int'(POSITION[level+1][column+1]) + int'(HEIGHT[level+1][column+1])
                                    - FULLS - HALVES;
          assign tree[CARRY_BASE+FULLS+index] = a & b;
        end
      end

      for (genvar index = 0; index < PASSED; index++) begin : g_pass
        assign tree[NEXT_BASE+FULLS+HALVES+index] = tree[PASS_BASE+index];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sum register M
  // ---------------------------------------------------------------------------

  logic                   sum_clk;
  logic [RESULT_BITS-1:0] reduced;

  eq_clock_gate u_sum_gate (
    .clk         (core_clk),
    .enable      (sum_enable),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    reduced <= tree[RESULT_BASE+:RESULT_BITS];
  end

  // Sum and carry vectors, zero where a column ends with fewer than two bits
  for (genvar column = 0; column < TREE_COLUMNS; column++) begin : g_vector
    localparam int BITS = int'(HEIGHT[LEVELS][column]);
    localparam int BASE = int'(POSITION[LEVELS][column]) - RESULT_BASE;

    if (BITS >= 1) begin : g_sum
      assign sum_vector[column] = reduced[BASE];
    end else begin : g_no_sum
      assign sum_vector[column] = 1'b0;
    end

    if (BITS >= 2) begin : g_carry
      assign carry_vector[column] = reduced[BASE+1];
    end else begin : g_no_carry
      assign carry_vector[column] = 1'b0;
    end
  end

endmodule
