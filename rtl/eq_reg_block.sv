// =============================================================================
// eq_reg_block.sv
// Control and status registers in the core domain
// =============================================================================

module eq_reg_block
  import eq_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        access,
  input  logic                        access_write,
  input  logic [ADDR_W-1:0]           access_addr,
  input  logic [DATA_W-1:0]           access_wdata,
  output logic [DATA_W-1:0]           read_data,
  input  logic [TAPS-1:0][ACC_W-1:0]  accumulator,
  output logic                        freeze,
  output logic [SHIFT_W-1:0]          step,
  output logic [SHIFT_W-1:0]          leak_shift,
  output logic [SETTING_W-1:0]        threshold,
  output logic [SETTING_W-1:0]        level,
  output logic [SHIFT_W-1:0]          soft_shift,
  output logic [TAPS-1:0]             preset,
  output logic [ACC_W-1:0]            preset_value
);

  localparam int FREEZE_BIT = 0;
  localparam int STEP_LSB   = 4;
  localparam int LEAK_LSB   = 8;

  logic write_strobe;
  logic write_control;
  logic write_threshold;
  logic write_level;
  logic write_soft;
  logic control_enable;
  logic threshold_enable;
  logic level_enable;
  logic control_clk;
  logic threshold_clk;
  logic level_clk;

  // Write decode
  assign write_strobe    = access & access_write;
  assign write_control   = write_strobe & (access_addr == ADDR_CONTROL);
  assign write_threshold = write_strobe & (access_addr == ADDR_THRESHOLD);
  assign write_level     = write_strobe & (access_addr == ADDR_LEVEL);
  assign write_soft      = write_strobe & (access_addr == ADDR_SOFT);

  for (genvar k = 0; k < TAPS; k++) begin : g_preset
    assign preset[k] = write_strobe & (access_addr == ADDR_TAP_BASE + ADDR_W'(k));
  end

  assign preset_value = access_wdata[ACC_W-1:0];

  // CONTROL
  assign control_enable = write_control | ~rst_n;

  eq_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      freeze     <= FREEZE_RESET;
      step       <= STEP_RESET;
      leak_shift <= LEAK_RESET;
    end else begin
      freeze     <= access_wdata[FREEZE_BIT];
      step       <= access_wdata[STEP_LSB +: SHIFT_W];
      leak_shift <= access_wdata[LEAK_LSB +: SHIFT_W];
    end
  end

  // THRESHOLD
  assign threshold_enable = write_threshold | ~rst_n;

  eq_clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      (threshold_enable),
    .test_enable (scan_en),
    .gated_clk   (threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    if (!rst_n) begin
      threshold <= THRESHOLD_RESET;
    end else begin
      threshold <= access_wdata[SETTING_W-1:0];
    end
  end

  // LEVEL
  assign level_enable = write_level | ~rst_n;

  eq_clock_gate u_level_gate (
    .clk         (clk),
    .enable      (level_enable),
    .test_enable (scan_en),
    .gated_clk   (level_clk)
  );

  always_ff @(posedge level_clk) begin
    if (!rst_n) begin
      level <= LEVEL_RESET;
    end else begin
      level <= access_wdata[SETTING_W-1:0];
    end
  end

  // SOFT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      soft_shift <= SOFT_RESET;
    end else if (write_soft) begin
      soft_shift <= access_wdata[SHIFT_W-1:0];
    end
  end

  // Read multiplexer
  always_comb begin
    read_data = '0;
    case (access_addr)
      ADDR_ID: begin
        read_data = ID_VALUE;
      end
      ADDR_CONTROL: begin
        read_data[FREEZE_BIT]          = freeze;
        read_data[STEP_LSB +: SHIFT_W] = step;
        read_data[LEAK_LSB +: SHIFT_W] = leak_shift;
      end
      ADDR_THRESHOLD: begin
        read_data[SETTING_W-1:0] = threshold;
      end
      ADDR_LEVEL: begin
        read_data[SETTING_W-1:0] = level;
      end
      ADDR_SOFT: begin
        read_data[SHIFT_W-1:0] = soft_shift;
      end
      default: begin
        for (int k = 0; k < TAPS; k++) begin
          if (access_addr == ADDR_TAP_BASE + ADDR_W'(k)) begin
            read_data = DATA_W'(signed'(accumulator[k]));
          end
        end
      end
    endcase
  end

endmodule
