// =============================================================================
// eq_model.sv
// Cycle-accurate reference model of eq_top
// =============================================================================

// -----------------------------------------------------------------------------
// Arithmetic and timing constants
// -----------------------------------------------------------------------------

package eq_model_pkg;

  import eq_pkg::TAPS;

  // Block geometry
  localparam int BLOCK_SIZE   = 48;
  localparam int HISTORY_SIZE = TAPS - 1;
  localparam int CENTRE_TAP   = (TAPS - 1) / 2;

  // Reset timing at the ports, in rising edges of the domain's own clock.
  // ENTRY is the edge after the reset port falls at which the state is
  // cleared, and EXIT the first edge after it rises that works normally. The
  // two ENTRY values are not in the specification and are those of the RTL.
  localparam int CORE_RESET_ENTRY = 8;
  localparam int CORE_RESET_EXIT  = 41;
  localparam int REG_RESET_ENTRY  = 4;
  localparam int REG_RESET_EXIT   = 13;

  // Pipeline, in core edges from the edge that takes a block
  localparam int PORT_LATENCY = 5;
  localparam int UPDATE_DELAY = 8;

  // Accumulator range
  localparam int ACC_MAX = 524287;
  localparam int ACC_MIN = -524288;

  // Register map
  localparam logic [7:0]  ADDRESS_ID        = 8'h00;
  localparam logic [7:0]  ADDRESS_CONTROL   = 8'h01;
  localparam logic [7:0]  ADDRESS_THRESHOLD = 8'h02;
  localparam logic [7:0]  ADDRESS_LEVEL     = 8'h03;
  localparam logic [7:0]  ADDRESS_SOFT      = 8'h04;
  localparam logic [7:0]  ADDRESS_TAP       = 8'h10;
  localparam logic [31:0] ID_VALUE          = 32'h4551_0100 | 32'(TAPS);

  // Reset values
  localparam logic [31:0] CONTROL_RESET   = 32'h0000_0060;
  localparam logic [31:0] THRESHOLD_RESET = 32'h0000_0200;
  localparam logic [31:0] LEVEL_RESET     = 32'h0000_0400;
  localparam logic [31:0] SOFT_RESET      = 32'h0000_0006;
  localparam int          CENTRE_RESET    = 64 * 4096;

  typedef logic [BLOCK_SIZE*6-1:0]   block_t;
  typedef logic [HISTORY_SIZE*6-1:0] history_t;
  typedef logic [TAPS*8-1:0]         taps_t;

  typedef struct packed {
    logic [BLOCK_SIZE-1:0]   hard_bits;
    logic [BLOCK_SIZE*3-1:0] soft_values;
    logic [TAPS*12-1:0]      gradient;
  } result_t;

  // ---------------------------------------------------------------------------
  // Sample, tap and accumulator arithmetic
  // ---------------------------------------------------------------------------

  // Index -1 is the last sample of the previous valid block
  function automatic int sample_at(block_t data, history_t history, int index);
    if (index >= 0)
      return int'($signed(data[6*index +: 6]));
    return int'($signed(history[6*(HISTORY_SIZE+index) +: 6]));
  endfunction

  function automatic int tap_at(taps_t taps, int k);
    return int'($signed(taps[8*k +: 8]));
  endfunction

  function automatic int gradient_at(logic [TAPS*12-1:0] gradient, int k);
    return int'($signed(gradient[12*k +: 12]));
  endfunction

  function automatic history_t next_history(block_t data);
    return data[BLOCK_SIZE*6-1 -: HISTORY_SIZE*6];
  endfunction

  function automatic int tap_of(int accumulator);
    return accumulator >>> 12;
  endfunction

  function automatic int saturate(longint value);
    if (value > ACC_MAX) return ACC_MAX;
    if (value < ACC_MIN) return ACC_MIN;
    return int'(value);
  endfunction

  function automatic int accumulate(int accumulator, int gradient, int step,
                                    int leak_shift);
    longint delta;
    longint leak;

    delta = longint'(gradient * 64) >>> step;
    leak  = (leak_shift == 0) ? 0 : longint'(accumulator) >>> leak_shift;
    return saturate(longint'(accumulator) - leak - delta);
  endfunction

  // ---------------------------------------------------------------------------
  // Equalizer, slicer and gradient of one block
  // ---------------------------------------------------------------------------

  function automatic void slice(input int y, input int threshold, input int level,
                                input int soft_shift, output logic hard,
                                output logic [2:0] soft_value, output logic error_negative);
    int above;
    int below;
    int decision;
    int distance;

    above = y - threshold;
    below = y + threshold;
    if (above >= 0)
      decision = 1;
    else if (below < 0)
      decision = -1;
    else
      decision = 0;

    hard       = (decision == 0);
    distance = (y >= 0) ? ((above < 0) ? -above : above)
                        : ((below < 0) ? -below : below);
    distance = distance >> soft_shift;
    soft_value = (distance > 7) ? 3'd7 : 3'(distance);

    case (decision)
      1:       error_negative = (y < level);
      0:       error_negative = (y < 0);
      default: error_negative = (y < -level);
    endcase
  endfunction

  function automatic result_t equalize(block_t data, history_t history, taps_t taps,
                                       int threshold, int level, int soft_shift);
    result_t    result;
    int         gradient [TAPS];
    int         y;
    logic       hard;
    logic [2:0] soft_value;
    logic       error_negative;

    result = '0;
    foreach (gradient[k]) gradient[k] = 0;

    for (int n = 0; n < BLOCK_SIZE; n++) begin
      y = 0;
      for (int k = 0; k < TAPS; k++)
        y += tap_at(taps, k) * sample_at(data, history, n - k);

      slice(y, threshold, level, soft_shift, hard, soft_value, error_negative);
      result.hard_bits[n]          = hard;
      result.soft_values[3*n +: 3] = soft_value;

      for (int k = 0; k < TAPS; k++)
        gradient[k] += error_negative ? -sample_at(data, history, n - k)
                                      :  sample_at(data, history, n - k);
    end

    for (int k = 0; k < TAPS; k++)
      result.gradient[12*k +: 12] = 12'(gradient[k]);
    return result;
  endfunction

endpackage

// -----------------------------------------------------------------------------
// Port-level model
// -----------------------------------------------------------------------------

module eq_model
  import eq_pkg::TAPS;
  import eq_model_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    adc_valid,
  input  logic [BLOCK_SIZE*6-1:0] adc_data,
  output logic                    dec_valid,
  output logic [BLOCK_SIZE-1:0]   dec_hard,
  output logic [BLOCK_SIZE*3-1:0] dec_soft,

  input  logic                    reg_clk,
  input  logic                    reg_rst_n,
  input  logic                    reg_req,
  input  logic                    reg_write,
  input  logic [7:0]              reg_addr,
  input  logic [31:0]             reg_wdata,
  output logic                    reg_ack,
  output logic [31:0]             reg_rdata,

  output logic                    core_known,
  output logic                    reg_known
);

  // ---------------------------------------------------------------------------
  // Core state
  // ---------------------------------------------------------------------------

  int       accumulator [TAPS];
  logic     freeze;
  int       step;
  int       leak_shift;
  int       threshold;
  int       level;
  int       soft_shift;
  history_t history;

  logic                    output_valid [PORT_LATENCY];
  logic [BLOCK_SIZE-1:0]   output_hard  [PORT_LATENCY];
  logic [BLOCK_SIZE*3-1:0] output_soft  [PORT_LATENCY];
  logic                    update_valid    [UPDATE_DELAY];
  logic [TAPS*12-1:0]      update_gradient [UPDATE_DELAY];

  // Core side of the bridge
  logic        request_sync1;
  logic        request_sync2;
  logic        acknowledge_level;
  logic [31:0] read_value;

  // ---------------------------------------------------------------------------
  // reg_clk side of the bridge
  // ---------------------------------------------------------------------------

  logic        request_level;
  logic        acknowledge_sync1;
  logic        acknowledge_sync2;
  logic        held_write;
  logic [7:0]  held_address;
  logic [31:0] held_data;

  // ---------------------------------------------------------------------------
  // Edge counts and reset windows
  // ---------------------------------------------------------------------------

  longint core_edges;
  longint reg_edges;
  longint core_fall_edge;
  longint core_rise_edge;
  longint reg_fall_edge;
  longint reg_rise_edge;
  logic   core_fall_seen;
  logic   core_rise_seen;
  logic   reg_fall_seen;
  logic   reg_rise_seen;

  // Accesses made in the core, for the testbench
  longint accesses;
  longint last_access_edge;

  initial begin
    core_edges     = 0;
    reg_edges      = 0;
    core_fall_seen = 1'b0;
    core_rise_seen = 1'b0;
    reg_fall_seen  = 1'b0;
    reg_rise_seen  = 1'b0;
    core_known     = 1'b0;
    reg_known      = 1'b0;
    accesses       = 0;
    request_level     = 1'b0;
    acknowledge_level = 1'b0;
    acknowledge_sync1 = 1'b0;
    acknowledge_sync2 = 1'b0;
    request_sync1     = 1'b0;
    request_sync2     = 1'b0;
    read_value        = '0;
    held_write        = 1'b0;
    held_address      = '0;
    held_data         = '0;
  end

  always @(negedge core_rst_n) begin
    core_fall_edge = core_edges;
    core_fall_seen = 1'b1;
    core_rise_seen = 1'b0;
  end

  always @(posedge core_rst_n) begin
    core_rise_edge = core_edges;
    core_rise_seen = core_fall_seen;
  end

  always @(negedge reg_rst_n) begin
    reg_fall_edge = reg_edges;
    reg_fall_seen = 1'b1;
    reg_rise_seen = 1'b0;
  end

  always @(posedge reg_rst_n) begin
    reg_rise_edge = reg_edges;
    reg_rise_seen = reg_fall_seen;
  end

  function automatic logic core_in_reset();
    if (!core_fall_seen || core_edges - core_fall_edge < CORE_RESET_ENTRY)
      return 1'b0;
    return !(core_rise_seen && core_edges - core_rise_edge >= CORE_RESET_EXIT);
  endfunction

  function automatic logic reg_in_reset();
    if (!reg_fall_seen || reg_edges - reg_fall_edge < REG_RESET_ENTRY)
      return 1'b0;
    return !(reg_rise_seen && reg_edges - reg_rise_edge >= REG_RESET_EXIT);
  endfunction

  // ---------------------------------------------------------------------------
  // Register block
  // ---------------------------------------------------------------------------

  function automatic logic [31:0] read_register(logic [7:0] address);
    if (address >= ADDRESS_TAP && address < ADDRESS_TAP + TAPS)
      return 32'(accumulator[address - ADDRESS_TAP]);
    case (address)
      ADDRESS_ID:        return ID_VALUE;
      ADDRESS_CONTROL:   return {20'd0, 4'(leak_shift), 4'(step), 3'd0, freeze};
      ADDRESS_THRESHOLD: return {16'd0, 16'(threshold)};
      ADDRESS_LEVEL:     return {16'd0, 16'(level)};
      ADDRESS_SOFT:      return {28'd0, 4'(soft_shift)};
      default:           return '0;
    endcase
  endfunction

  task automatic reset_core();
    foreach (accumulator[k]) accumulator[k] = (k == CENTRE_TAP) ? CENTRE_RESET : 0;
    freeze     = CONTROL_RESET[0];
    step       = int'(CONTROL_RESET[7:4]);
    leak_shift = int'(CONTROL_RESET[11:8]);
    threshold  = int'(THRESHOLD_RESET[15:0]);
    level      = int'(LEVEL_RESET[15:0]);
    soft_shift = int'(SOFT_RESET[3:0]);
    history    = '0;
    foreach (output_valid[i]) begin
      output_valid[i] = 1'b0;
      output_hard[i]  = '0;
      output_soft[i]  = '0;
    end
    foreach (update_valid[i]) begin
      update_valid[i]    = 1'b0;
      update_gradient[i] = '0;
    end
    dec_valid         = 1'b0;
    dec_hard          = '0;
    dec_soft          = '0;
    acknowledge_level = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Core clock edge
  // ---------------------------------------------------------------------------

  task automatic core_edge();
    int       accumulator_before [TAPS];
    logic     freeze_before;
    int       step_before;
    int       leak_before;
    logic     preset [TAPS];
    int       preset_value [TAPS];
    taps_t    taps;
    result_t  result;
    logic                    new_valid;
    logic [BLOCK_SIZE-1:0]   new_hard;
    logic [BLOCK_SIZE*3-1:0] new_soft;
    logic [TAPS*12-1:0]      new_gradient;

    accumulator_before = accumulator;
    freeze_before = freeze;
    step_before   = step;
    leak_before   = leak_shift;
    foreach (preset[k]) preset[k] = 1'b0;

    // Register access, reading the state from before the edge
    if (request_sync2 && !acknowledge_level) begin
      read_value = read_register(held_address);
      if (held_write) begin
        if (held_address >= ADDRESS_TAP && held_address < ADDRESS_TAP + TAPS) begin
          preset[held_address - ADDRESS_TAP]       = 1'b1;
          preset_value[held_address - ADDRESS_TAP] = int'($signed(held_data[19:0]));
        end
        case (held_address)
          ADDRESS_CONTROL: begin
            freeze     = held_data[0];
            step       = int'(held_data[7:4]);
            leak_shift = int'(held_data[11:8]);
          end
          ADDRESS_THRESHOLD: threshold  = int'(held_data[15:0]);
          ADDRESS_LEVEL:     level      = int'(held_data[15:0]);
          ADDRESS_SOFT:      soft_shift = int'(held_data[3:0]);
          default: ;
        endcase
      end
      acknowledge_level = 1'b1;
      accesses++;
      last_access_edge = core_edges;
    end else if (!request_sync2 && acknowledge_level) begin
      acknowledge_level = 1'b0;
    end

    // Accumulators: the update of this edge, then presets over it
    if (update_valid[UPDATE_DELAY-1] && !freeze_before)
      for (int k = 0; k < TAPS; k++)
        accumulator[k] = accumulate(accumulator_before[k],
                                    gradient_at(update_gradient[UPDATE_DELAY-1], k),
                                    step_before, leak_before);
    for (int k = 0; k < TAPS; k++)
      if (preset[k]) accumulator[k] = preset_value[k];

    // Block taken at this edge: taps from before it, settings from after it
    new_valid    = 1'b0;
    new_hard     = '0;
    new_soft     = '0;
    new_gradient = '0;
    if (adc_valid) begin
      for (int k = 0; k < TAPS; k++)
        taps[8*k +: 8] = 8'(tap_of(accumulator_before[k]));
      result       = equalize(adc_data, history, taps, threshold, level, soft_shift);
      new_valid    = 1'b1;
      new_hard     = result.hard_bits;
      new_soft     = result.soft_values;
      new_gradient = result.gradient;
      history      = next_history(adc_data);
    end

    // Pipelines
    dec_valid = output_valid[PORT_LATENCY-1];
    dec_hard  = output_hard[PORT_LATENCY-1];
    dec_soft  = output_soft[PORT_LATENCY-1];
    for (int i = PORT_LATENCY - 1; i > 0; i--) begin
      output_valid[i] = output_valid[i-1];
      output_hard[i]  = output_hard[i-1];
      output_soft[i]  = output_soft[i-1];
    end
    output_valid[0] = new_valid;
    output_hard[0]  = new_hard;
    output_soft[0]  = new_soft;

    for (int i = UPDATE_DELAY - 1; i > 0; i--) begin
      update_valid[i]    = update_valid[i-1];
      update_gradient[i] = update_gradient[i-1];
    end
    update_valid[0]    = new_valid;
    update_gradient[0] = new_gradient;
  endtask

  always @(posedge core_clk) begin
    core_edges++;
    if (core_in_reset()) begin
      reset_core();
      core_known = 1'b1;
    end else if (core_known) begin
      core_edge();
    end

    // The request synchronizer keeps running through a core reset, so a
    // request pending in reset is made at the first edge out of it
    request_sync2 = request_sync1;
    request_sync1 = request_level;
  end

  // ---------------------------------------------------------------------------
  // reg_clk edge
  // ---------------------------------------------------------------------------

  always @(posedge reg_clk) begin
    logic idle;

    reg_edges++;
    if (reg_in_reset()) begin
      request_level = 1'b0;
      reg_ack       = 1'b0;
      reg_rdata     = '0;
      reg_known     = 1'b1;
    end else if (reg_known) begin
      idle = !request_level && !acknowledge_sync2 && !reg_ack;

      if (reg_ack && !reg_req) begin
        reg_ack   = 1'b0;
        reg_rdata = '0;
      end else if (!reg_ack && request_level && acknowledge_sync2) begin
        reg_ack       = 1'b1;
        reg_rdata     = held_write ? '0 : read_value;
        request_level = 1'b0;
      end

      if (idle && reg_req) begin
        request_level = 1'b1;
        held_write    = reg_write;
        held_address  = reg_addr;
        held_data     = reg_wdata;
      end
    end

    acknowledge_sync2 = acknowledge_sync1;
    acknowledge_sync1 = acknowledge_level;
  end

endmodule
