// =============================================================================
// eq_tile_tb.sv
// Self-checking tile testbench for valid latency and reset
// =============================================================================

`timescale 1ns/1ps

module eq_tile_tb;

  import eq_pkg::*;

  // ---------------------------------------------------------------------------
  // Run options
  // ---------------------------------------------------------------------------

  string  test_name;
  int     seed;
  real    period_ns;
  int     core_half_ps;
  int     watchdog_us;
  int     power_up_cycles;
  logic   seed_ready = 1'b0;

  localparam int MISMATCH_STOP = 20;

  // Latencies from the tile's pins, in rising core_clk edges
  localparam int SYM_LATENCY   = 3;
  localparam int GRAD_LATENCY  = 4;
  localparam int RESET_STAGES  = 1;
  localparam int HISTORY_DEPTH = 8;

  // ---------------------------------------------------------------------------
  // Ports and design
  // ---------------------------------------------------------------------------

  logic                           core_clk      = 1'b0;
  logic                           core_rst_n    = 1'b0;
  logic                           win_valid     = 1'b0;
  logic [SAMPLE_W*WINDOW-1:0]     win_data      = '0;
  logic [TAP_W*TAPS-1:0]          tap_value     = '0;
  logic [SETTING_W-1:0]           cfg_threshold = '0;
  logic [SETTING_W-1:0]           cfg_level     = '0;
  logic [SHIFT_W-1:0]             cfg_soft_shift = '0;
  logic                           sym_valid;
  logic [TILE_SAMPLES-1:0]        sym_hard;
  logic [SOFT_W*TILE_SAMPLES-1:0] sym_soft;
  logic                           grad_valid;
  logic [GRAD_W*TAPS-1:0]         grad_data;
  logic                           test_mode     = 1'b0;
  logic                           scan_en       = 1'b0;
  logic [TILE_CHAINS-1:0]         scan_in       = '0;
  logic [TILE_CHAINS-1:0]         scan_out;

  eq_tile dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .win_valid      (win_valid),
    .win_data       (win_data),
    .tap_value      (tap_value),
    .cfg_threshold  (cfg_threshold),
    .cfg_level      (cfg_level),
    .cfg_soft_shift (cfg_soft_shift),
    .sym_valid      (sym_valid),
    .sym_hard       (sym_hard),
    .sym_soft       (sym_soft),
    .grad_valid     (grad_valid),
    .grad_data      (grad_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clock
  // ---------------------------------------------------------------------------

  task automatic run_core_clock();
    #1.0;
    forever begin
      core_clk = 1'b1;
      #(core_half_ps * 1ps);
      core_clk = 1'b0;
      #(core_half_ps * 1ps);
    end
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  // ---------------------------------------------------------------------------
  // Failure reporting
  // ---------------------------------------------------------------------------

  longint core_edge = 0;
  int     failures  = 0;
  string  first_failure;

  function automatic void fail(string message);
    failures++;
    if (failures == 1) first_failure = message;
    if (failures <= MISMATCH_STOP)
      $display("BENCH FAIL %0t core edge %0d: %s", $realtime, core_edge, message);
  endfunction

  // Counts of what was checked
  longint edges_judged     = 0;
  longint held_checks      = 0;
  longint release_checks   = 0;
  longint latency_checks   = 0;
  longint latency_high     = 0;
  longint zero_checks      = 0;
  longint known_checks     = 0;
  int     resets           = 0;
  int     resets_in_flight = 0;

  task automatic finish_run();
    $display("checked %0d edges: valid in reset %0d, valid after release %0d, latency %0d (%0d high)",
             edges_judged, held_checks, release_checks, latency_checks, latency_high);
    $display("checked data zero while not valid %0d, data known while valid %0d",
             zero_checks, known_checks);
    $display("resets %0d, of which %0d cleared a block in flight", resets, resets_in_flight);
    $display("cycles %0d", core_edge);
    if (failures == 0) begin
      $display("run %s: no failures", test_name);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d failures", test_name, failures);
      $error("BENCH FAIL %s, first at: %s", test_name, first_failure);
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Input history
  // ---------------------------------------------------------------------------

  // Bit j holds what the tile took at the edge j edges before the last one
  logic [HISTORY_DEPTH-1:0] reset_history = '0;
  logic [HISTORY_DEPTH-1:0] valid_history = '0;
  logic                     judging       = 1'b0;

  always @(posedge core_clk) begin
    core_edge++;
    reset_history = {reset_history[HISTORY_DEPTH-2:0], core_rst_n !== 1'b1};
    valid_history = {valid_history[HISTORY_DEPTH-2:0], win_valid === 1'b1};
    if (reset_history[RESET_STAGES]) judging = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Port checks
  // ---------------------------------------------------------------------------

  // A valid must be low if core_rst_n was low at any of the latency + 1 edges
  // before the last one. The extra edge is the tile's own reset register.
  function automatic logic reset_in_reach(int latency);
    logic [HISTORY_DEPTH-1:0] reach;

    reach = ((HISTORY_DEPTH'(1) << (latency + 1)) - 1) << RESET_STAGES;
    return |(reset_history & reach);
  endfunction

  task automatic check_valid(string name, logic value, int latency);
    logic expected;

    if (reset_history[RESET_STAGES]) begin
      held_checks++;
      if (value !== 1'b0)
        fail($sformatf("%s %b while core_rst_n was low at the edge before", name, value));
    end else if (reset_in_reach(latency)) begin
      release_checks++;
      if (value !== 1'b0)
        fail($sformatf("%s %b within %0d edges of a reset", name, value, latency + RESET_STAGES));
    end else begin
      expected = valid_history[latency];
      latency_checks++;
      if (expected) latency_high++;
      if (value !== expected)
        fail($sformatf("%s %b, expected %b from win_valid %0d edges before", name, value,
                       expected, latency));
    end
  endtask

  task automatic check_data(string name, logic valid, logic [GRAD_W*TAPS-1:0] data);
    if (valid !== 1'b1) begin
      zero_checks++;
      if (data !== '0) fail($sformatf("%s %0h while its valid is %b", name, data, valid));
    end else begin
      known_checks++;
      if ($isunknown(data)) fail($sformatf("%s %0h unknown while valid", name, data));
    end
  endtask

  // Blocks that the reset cleared, counted at the second edge after the fall,
  // where either valid would be high had the reset not come
  task automatic count_cleared();
    logic sym_due;
    logic grad_due;

    if (reset_history[RESET_STAGES] && !reset_history[RESET_STAGES+1]) begin
      sym_due  = valid_history[SYM_LATENCY] &&
                 !(|reset_history[SYM_LATENCY+RESET_STAGES:RESET_STAGES+1]);
      grad_due = valid_history[GRAD_LATENCY] &&
                 !(|reset_history[GRAD_LATENCY+RESET_STAGES:RESET_STAGES+1]);
      if (sym_due || grad_due) resets_in_flight++;
    end
  endtask

  // Outputs are registered, so they are judged at the falling edge. Nothing is
  // judged before the power-up reset has cleared the valid registers.
  always @(negedge core_clk) begin
    if (judging) begin
      edges_judged++;
      check_valid("sym_valid", sym_valid, SYM_LATENCY);
      check_valid("grad_valid", grad_valid, GRAD_LATENCY);
      check_data("sym_hard", sym_valid, (GRAD_W*TAPS)'(sym_hard));
      check_data("sym_soft", sym_valid, (GRAD_W*TAPS)'(sym_soft));
      check_data("grad_data", grad_valid, grad_data);
      count_cleared();
      if (failures >= MISMATCH_STOP) finish_run();
    end
  end

  // ---------------------------------------------------------------------------
  // Window driver
  // ---------------------------------------------------------------------------

  logic traffic       = 1'b1;
  int   valid_percent = 90;
  int   gap_left      = 0;

  // A quarter of the samples sit at either end of the range
  function automatic logic [SAMPLE_W-1:0] random_sample();
    if ($urandom_range(3) == 0)
      return $urandom_range(1) ? 6'sd31 : -6'sd32;
    return SAMPLE_W'($urandom_range(63));
  endfunction

  task automatic drive_window();
    logic valid;

    valid = 1'b0;
    if (traffic) begin
      if (gap_left > 0) begin
        gap_left--;
      end else if ($urandom_range(99) < 3) begin
        gap_left = $urandom_range(1, 12);
      end else begin
        valid = ($urandom_range(99) < valid_percent);
      end
    end
    for (int w = 0; w < WINDOW; w++) win_data[SAMPLE_W*w +: SAMPLE_W] = random_sample();
    win_valid = valid;
  endtask

  // The data keeps changing while win_valid is low, so that output gating is
  // tested against live slices
  initial begin
    wait (seed_ready);
    void'($urandom(seed + 1));
    forever begin
      @(negedge core_clk);
      drive_window();
    end
  end

  // ---------------------------------------------------------------------------
  // Taps and slicer settings
  // ---------------------------------------------------------------------------

  task automatic randomize_settings();
    int threshold;

    for (int k = 0; k < TAPS; k++) tap_value[TAP_W*k +: TAP_W] = TAP_W'($urandom_range(255));
    threshold      = $urandom_range(12000);
    cfg_threshold  = SETTING_W'(threshold);
    cfg_level      = SETTING_W'($urandom_range(threshold, 30000));
    cfg_soft_shift = SHIFT_W'($urandom_range(15));
  endtask

  initial begin
    wait (seed_ready);
    void'($urandom(seed + 2));
    randomize_settings();
    forever begin
      wait_core($urandom_range(50, 400));
      randomize_settings();
    end
  end

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // The tile's reset comes from a register of the top, so it changes between
  // the rising edges, and a reset of n cycles is low at exactly n of them
  task automatic pulse_reset(int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    resets++;
    wait_core(cycles);
    core_rst_n = 1'b1;
  endtask

  // Mostly short pulses, some within the release of the last one
  function automatic int random_reset_cycles();
    case ($urandom_range(3))
      0, 1:    return $urandom_range(1, 4);
      2:       return $urandom_range(5, 12);
      default: return $urandom_range(20, 60);
    endcase
  endfunction

  task automatic power_up();
    resets++;
    wait_core(power_up_cycles);
    core_rst_n = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  // Blocks keep arriving through every reset, and the tile must drop them
  task automatic test_reset_power_up();
    power_up();
    valid_percent = 100;
    wait_core(400);
    valid_percent = 90;
    wait_core(2000);
    valid_percent = 50;
    wait_core(600);
    traffic = 1'b0;
    wait_core(20);
  endtask

  task automatic test_reset_mid_traffic();
    power_up();
    wait_core(200);
    for (int i = 0; i < 60; i++) begin
      valid_percent = (i % 4 == 3) ? 60 : 95;
      if (i % 5 == 4)
        wait_core($urandom_range(1, 8));
      else
        wait_core($urandom_range(10, 150));
      pulse_reset(random_reset_cycles());
    end
    wait_core(200);
    traffic = 1'b0;
    wait_core(20);
    if (resets_in_flight == 0) fail("no reset met a block in flight");
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  // About twice the simulated time of each run
  function automatic int watchdog_default();
    case (test_name)
      "reset_power_up": return 6;
      default:          return 12;
    endcase
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "reset_mid_traffic";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.9645;
    if (!$value$plusargs("watchdog_us=%d", watchdog_us)) watchdog_us = watchdog_default();
    core_half_ps = 2 * int'(period_ns * 250.0);
    if (!$value$plusargs("reset_cycles=%d", power_up_cycles)) power_up_cycles = 40;
    void'($urandom(seed));
    seed_ready = 1'b1;
    $display("eq_tile_tb: test %s, seed %0d, core period %0d ps, power-up reset %0d cycles",
             test_name, seed, 2 * core_half_ps, power_up_cycles);

    fork
      run_core_clock();
    join_none

    // A slower clock stretches the run
    fork
      begin
        #(watchdog_us * 1us * ((period_ns > 0.9645) ? period_ns / 0.9645 : 1.0));
        fail($sformatf("watchdog: test not finished after %0d us", watchdog_us));
        finish_run();
      end
    join_none

    case (test_name)
      "reset_power_up":    test_reset_power_up();
      "reset_mid_traffic": test_reset_mid_traffic();
      default:             fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
