// =============================================================================
// eq_tb.sv
// Self-checking top-level testbench of eq_top
// =============================================================================

`timescale 1ns/1ps

module eq_tb;

  import eq_pkg::TAPS;
  import eq_pkg::SCAN_CHAINS;
  import eq_model_pkg::*;

  // ---------------------------------------------------------------------------
  // Run options
  // ---------------------------------------------------------------------------

  string  test_name;
  int     seed;
  real    period_ns;
  int     core_half_ps;
  logic   x_check;
  int     watchdog_us;
  logic   seed_ready = 1'b0;

  localparam int REG_HALF_PS   = 2500;
  localparam int MISMATCH_STOP = 20;

  // ---------------------------------------------------------------------------
  // Ports, design and model
  // ---------------------------------------------------------------------------

  logic                    core_clk   = 1'b0;
  logic                    core_rst_n = 1'b1;
  logic                    adc_valid  = 1'b0;
  logic [BLOCK_SIZE*6-1:0] adc_data   = '0;
  logic                    dec_valid;
  logic [BLOCK_SIZE-1:0]   dec_hard;
  logic [BLOCK_SIZE*3-1:0] dec_soft;

  logic                    reg_clk   = 1'b0;
  logic                    reg_rst_n = 1'b1;
  logic                    reg_req   = 1'b0;
  logic                    reg_write = 1'b0;
  logic [7:0]              reg_addr  = '0;
  logic [31:0]             reg_wdata = '0;
  logic                    reg_ack;
  logic [31:0]             reg_rdata;

  logic                    test_mode = 1'b0;
  logic                    scan_en   = 1'b0;
  logic [SCAN_CHAINS-1:0]  scan_in   = '0;
  logic [SCAN_CHAINS-1:0]  scan_out;

  logic                    expected_dec_valid;
  logic [BLOCK_SIZE-1:0]   expected_dec_hard;
  logic [BLOCK_SIZE*3-1:0] expected_dec_soft;
  logic                    expected_reg_ack;
  logic [31:0]             expected_reg_rdata;
  logic                    core_known;
  logic                    reg_known;

  eq_top dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .adc_valid  (adc_valid),
    .adc_data   (adc_data),
    .dec_valid  (dec_valid),
    .dec_hard   (dec_hard),
    .dec_soft   (dec_soft),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  eq_model model (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .adc_valid  (adc_valid),
    .adc_data   (adc_data),
    .dec_valid  (expected_dec_valid),
    .dec_hard   (expected_dec_hard),
    .dec_soft   (expected_dec_soft),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (expected_reg_ack),
    .reg_rdata  (expected_reg_rdata),
    .core_known (core_known),
    .reg_known  (reg_known)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // Core edges fall on even picoseconds and reg_clk edges on odd ones, so the
  // two clocks never share an edge and the model sees them in a fixed order.
  task automatic run_core_clock();
    #1.0;
    forever begin
      core_clk = 1'b1;
      #(core_half_ps * 1ps);
      core_clk = 1'b0;
      #(core_half_ps * 1ps);
    end
  endtask

  task automatic run_reg_clock();
    #2.001;
    forever begin
      reg_clk = 1'b1;
      #(REG_HALF_PS * 1ps);
      reg_clk = 1'b0;
      #(REG_HALF_PS * 1ps);
    end
  endtask

  longint core_edge = 0;
  longint reg_edge  = 0;

  always @(posedge core_clk) core_edge++;
  always @(posedge reg_clk)  reg_edge++;

  // ---------------------------------------------------------------------------
  // Failure reporting
  // ---------------------------------------------------------------------------

  int failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= MISMATCH_STOP)
      $display("BENCH FAIL %0t core edge %0d reg edge %0d: %s", $realtime, core_edge,
               reg_edge, message);
  endfunction

  task automatic finish_run();
    $display("FIGURE cycles %0d", core_edge);
    if (failures == 0) begin
      $display("run %s: no failures", test_name);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d failures", test_name, failures);
      $error("BENCH FAIL %s", test_name);
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Comparison with the model
  // ---------------------------------------------------------------------------

  // Every output is registered, so the design and the model are compared at
  // the falling edge of each clock, after the rising edge has settled.
  task automatic compare_outputs(string clock_name);
    if (core_known) begin
      if (dec_valid !== expected_dec_valid)
        fail($sformatf("%s: dec_valid %b, expected %b", clock_name, dec_valid,
                       expected_dec_valid));
      if (dec_hard !== expected_dec_hard)
        fail($sformatf("%s: dec_hard %h, expected %h", clock_name, dec_hard,
                       expected_dec_hard));
      if (dec_soft !== expected_dec_soft)
        fail($sformatf("%s: dec_soft %h, expected %h", clock_name, dec_soft,
                       expected_dec_soft));
    end
    if (reg_known) begin
      if (reg_ack !== expected_reg_ack)
        fail($sformatf("%s: reg_ack %b, expected %b", clock_name, reg_ack,
                       expected_reg_ack));
      if (reg_rdata !== expected_reg_rdata)
        fail($sformatf("%s: reg_rdata %h, expected %h", clock_name, reg_rdata,
                       expected_reg_rdata));
    end
    if (x_check && core_known && reg_known)
      check_known(clock_name);
    if (failures >= MISMATCH_STOP) finish_run();
  endtask

  task automatic check_known(string when);
    if ($isunknown(dec_valid) || $isunknown(reg_ack))
      fail($sformatf("%s: control output unknown, dec_valid %b reg_ack %b", when,
                     dec_valid, reg_ack));
    if ($isunknown(dec_hard) || $isunknown(dec_soft) || $isunknown(reg_rdata))
      fail($sformatf("%s: data output unknown", when));
  endtask

  always @(negedge core_clk) compare_outputs("core_clk");
  always @(negedge reg_clk)  compare_outputs("reg_clk");

  // ---------------------------------------------------------------------------
  // Sample driver
  // ---------------------------------------------------------------------------

  typedef enum {IDLE, MANUAL, RANDOM, VIRUS, ZERO, CONSTANT, CHANNEL} traffic_t;

  traffic_t traffic       = IDLE;
  int       valid_percent = 100;
  logic     gaps          = 1'b1;
  int       gap_left      = 0;
  logic [5:0] constant_sample = '0;

  // Channel of the convergence run, in tenths of a sample step:
  // (0.10, 0.45, 0.60, 0.35, 0.10) of a 22-step symbol
  localparam int CHANNEL_LENGTH = 5;
  int   channel_taps [CHANNEL_LENGTH] = '{22, 99, 132, 77, 22};
  int   channel_symbols [CHANNEL_LENGTH];
  logic precoder = 1'b0;
  logic sent_bits [$];

  function automatic logic [5:0] random_sample();
    return 6'($urandom_range(63));
  endfunction

  function automatic logic [5:0] channel_sample();
    logic bit_in;
    int   sum;
    int   value;

    bit_in   = 1'($urandom_range(1));
    precoder = precoder ^ bit_in;
    sent_bits.push_back(bit_in);
    for (int j = CHANNEL_LENGTH - 1; j > 0; j--)
      channel_symbols[j] = channel_symbols[j-1];
    channel_symbols[0] = precoder ? 1 : -1;

    sum = 0;
    for (int j = 0; j < CHANNEL_LENGTH; j++)
      sum += channel_taps[j] * channel_symbols[j];
    value = (sum >= 0) ? (sum + 5) / 10 : -((5 - sum) / 10);
    value += int'($urandom_range(2)) - 1;
    if (value > 31)  value = 31;
    if (value < -32) value = -32;
    return 6'(value);
  endfunction

  task automatic drive_block();
    logic valid;

    if (traffic == MANUAL) return;

    valid = 1'b0;
    case (traffic)
      RANDOM: begin
        if (gap_left > 0) begin
          gap_left--;
        end else if (gaps && $urandom_range(99) < 3) begin
          gap_left = $urandom_range(1, 12);
        end else begin
          valid = ($urandom_range(99) < valid_percent);
        end
        for (int i = 0; i < BLOCK_SIZE; i++) adc_data[6*i +: 6] = random_sample();
      end
      VIRUS: begin
        valid = 1'b1;
        for (int i = 0; i < BLOCK_SIZE; i++)
          adc_data[6*i +: 6] = $urandom_range(1) ? 6'sd31 : -6'sd32;
      end
      ZERO: begin
        valid    = 1'b1;
        adc_data = '0;
      end
      CONSTANT: begin
        valid    = 1'b1;
        adc_data = {BLOCK_SIZE{constant_sample}};
      end
      CHANNEL: begin
        valid = 1'b1;
        for (int i = 0; i < BLOCK_SIZE; i++) adc_data[6*i +: 6] = channel_sample();
      end
      default: adc_data = '0;
    endcase
    adc_valid = valid;
  endtask

  // The driver is a process of its own, so it gets its own seed
  initial begin
    wait (seed_ready);
    void'($urandom(seed + 1));
    forever begin
      @(negedge core_clk);
      drive_block();
    end
  end

  // ---------------------------------------------------------------------------
  // Acknowledge counter
  // ---------------------------------------------------------------------------

  // Counted at the rise itself, so that the host never reads it in the same
  // time step as it changes
  longint ack_rises = 0;

  always @(posedge reg_ack) if (reg_known) ack_rises++;

  // ---------------------------------------------------------------------------
  // Register host
  // ---------------------------------------------------------------------------

  int request_gap     = 4;
  int ack_timeout     = 400;

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_reg(int cycles);
    repeat (cycles) @(negedge reg_clk);
  endtask

  // The host changes its outputs at falling reg_clk edges and scrambles the
  // address and data while idle, so that the bridge must hold its own copy.
  task automatic scramble_request_fields();
    reg_write = 1'($urandom_range(1));
    reg_addr  = 8'($urandom_range(255));
    reg_wdata = $urandom();
  endtask

  task automatic raise_request(logic write, logic [7:0] address, logic [31:0] data);
    @(negedge reg_clk);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
  endtask

  task automatic wait_acknowledge(output logic [31:0] data);
    int waited;

    waited = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge reg_clk);
      if (++waited > ack_timeout) begin
        fail("no reg_ack for a request");
        finish_run();
      end
    end
    data = reg_rdata;

    // A host may hold the request after the acknowledge; reg_rdata must stay
    // valid for as long as reg_ack is high
    repeat ($urandom_range(3)) begin
      @(negedge reg_clk);
      if (reg_ack !== 1'b1 || reg_rdata !== data) begin
        fail("reg_ack or reg_rdata changed while reg_req was held high");
      end
    end
    reg_req = 1'b0;
    scramble_request_fields();
  endtask

  task automatic wait_release();
    int waited;

    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
      if (++waited > ack_timeout) begin
        fail("reg_ack stays high after reg_req fell");
        finish_run();
      end
    end
    wait_reg(request_gap);
  endtask

  task automatic register_access(logic write, logic [7:0] address, logic [31:0] data_in,
                                 output logic [31:0] data_out);
    longint rises_before;

    rises_before = ack_rises;
    raise_request(write, address, data_in);
    wait_acknowledge(data_out);
    wait_release();
    if (ack_rises != rises_before + 1)
      fail($sformatf("%0d reg_ack rises for one request", ack_rises - rises_before));
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data);
    logic [31:0] unused;
    register_access(1'b1, address, data, unused);
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] data);
    register_access(1'b0, address, '0, data);
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] expected);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected)
      fail($sformatf("register %h reads %h, expected %h", address, data, expected));
  endtask

  function automatic logic [31:0] control_word(logic freeze, int step, int leak_shift);
    return {20'd0, 4'(leak_shift), 4'(step), 3'd0, freeze};
  endfunction

  function automatic int tap_accumulator(int tap);
    return tap * 4096;
  endfunction

  task automatic preset_tap(int k, int value);
    write_register(ADDRESS_TAP + 8'(k), 32'(value));
  endtask

  task automatic read_all_taps();
    logic [31:0] data;
    for (int k = 0; k < TAPS; k++) read_register(ADDRESS_TAP + 8'(k), data);
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // Reset ports change between the rising edges of their own clock
  task automatic core_reset_fall();
    @(negedge core_clk);
    #(core_half_ps / 3 * 1ps);
    core_rst_n = 1'b0;
  endtask

  task automatic core_reset_rise();
    @(negedge core_clk);
    #(core_half_ps / 3 * 1ps);
    core_rst_n = 1'b1;
  endtask

  task automatic reg_reset_rise();
    @(negedge reg_clk);
    #(REG_HALF_PS / 3 * 1ps);
    reg_rst_n = 1'b1;
  endtask

  task automatic reset_all();
    #0.3;
    core_rst_n = 1'b0;
    reg_rst_n  = 1'b0;
    wait_reg(REG_RESET_ENTRY + 8);
    fork
      core_reset_rise();
      reg_reset_rise();
    join
    wait_core(CORE_RESET_EXIT + 2);
    wait_reg(REG_RESET_EXIT - REG_RESET_ENTRY);
    if (!core_known || !reg_known)
      fail("model state unknown after reset");
    check_known("end of reset");
  endtask

  // ---------------------------------------------------------------------------
  // Power virus
  // ---------------------------------------------------------------------------

  // Taps of +127 and samples of +31 or -32 give outputs of 127 times a sum of
  // TAPS such samples. A threshold of 8000 puts the two sums nearest zero at
  // the middle level (55% of outputs for seven taps, 49% for nine), a level of
  // 15000 splits the outer decisions by error sign, and a shift of 11 spreads
  // the soft values over 1 to 7.
  localparam int VIRUS_THRESHOLD = 8000;
  localparam int VIRUS_LEVEL     = 15000;
  localparam int VIRUS_SHIFT     = 11;
  localparam int VIRUS_WINDOW    = 4000;

  task automatic test_virus(logic mixed);
    longint  blocks;
    longint  middle;
    longint  soft_counts [8];
    realtime start_time;
    real     symbols;

    for (int k = 0; k < TAPS; k++) begin
      if (mixed && (k % 2 == 1))
        preset_tap(k, tap_accumulator(-128) + 2048);
      else
        preset_tap(k, tap_accumulator(127) + 2048);
    end
    write_register(ADDRESS_THRESHOLD, VIRUS_THRESHOLD);
    write_register(ADDRESS_LEVEL, VIRUS_LEVEL);
    write_register(ADDRESS_SOFT, VIRUS_SHIFT);
    write_register(ADDRESS_CONTROL, control_word(1'b0, 15, 0));

    traffic = VIRUS;
    wait_core(200);

    // Activity window
    blocks = 0;
    middle = 0;
    foreach (soft_counts[i]) soft_counts[i] = 0;
    start_time = $realtime;
    for (int cycle = 0; cycle < VIRUS_WINDOW; cycle++) begin
      @(negedge core_clk);
      if (dec_valid === 1'b1) begin
        blocks++;
        middle += $countones(dec_hard);
        for (int i = 0; i < BLOCK_SIZE; i++) soft_counts[dec_soft[3*i +: 3]]++;
      end
    end
    symbols = real'(blocks * BLOCK_SIZE) / real'(VIRUS_WINDOW);
    $display("FIGURE symbols_per_cycle %0.2f", symbols);
    $display("FIGURE window_start_ns %0.3f", start_time);
    $display("FIGURE window_end_ns %0.3f", $realtime);
    $display("%s: %0.1f%% middle decisions, soft values 0 to 7: %0d %0d %0d %0d %0d %0d %0d %0d",
             test_name, 100.0 * real'(middle) / real'(blocks * BLOCK_SIZE), soft_counts[0],
             soft_counts[1], soft_counts[2], soft_counts[3], soft_counts[4], soft_counts[5],
             soft_counts[6], soft_counts[7]);
    if (blocks != VIRUS_WINDOW)
      fail("decoder output is not continuous under full-rate samples");

    traffic = IDLE;
    wait_core(20);
    for (int k = 0; k < TAPS; k++) begin
      logic [31:0] data;
      read_register(ADDRESS_TAP + 8'(k), data);
      $display("%s: tap %0d accumulator %h at the end", test_name, k, data);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Ordinary traffic
  // ---------------------------------------------------------------------------

  task automatic randomize_settings();
    int threshold;

    threshold = $urandom_range(200, 4000);
    write_register(ADDRESS_THRESHOLD, threshold);
    write_register(ADDRESS_LEVEL, $urandom_range(threshold, 9000));
    write_register(ADDRESS_SOFT, $urandom_range(3, 11));
    write_register(ADDRESS_CONTROL,
                   control_word(1'b0, $urandom_range(6, 13),
                                $urandom_range(1) ? 0 : $urandom_range(6, 15)));
  endtask

  task automatic test_traffic();
    for (int k = 0; k < TAPS; k++)
      preset_tap(k, tap_accumulator($urandom_range(80) - 40) + $urandom_range(4095));
    randomize_settings();

    traffic       = RANDOM;
    valid_percent = 85;
    for (int round = 0; round < 6; round++) begin
      wait_core(600);
      read_all_taps();
      if (round == 2) randomize_settings();
    end
    traffic = IDLE;
    wait_core(20);
    read_all_taps();
  endtask

  // ---------------------------------------------------------------------------
  // Acquisition on a band-limited channel
  // ---------------------------------------------------------------------------

  localparam int CONVERGE_BLOCKS = 1000;
  localparam int CHECK_BLOCKS    = 1000;

  task automatic test_converge();
    int     blocks;
    int     start_errors [11];
    int     errors [11];
    int     first_best;
    int     best;
    int     symbol;

    for (int i = 0; i < CHANNEL_LENGTH; i++) channel_symbols[i] = -1;
    traffic = CHANNEL;

    // Errors at the reset taps over the first 100 blocks, then after
    // convergence, at every delay
    foreach (start_errors[d]) start_errors[d] = 0;
    foreach (errors[d]) errors[d] = 0;
    symbol = 0;
    blocks = 0;
    while (blocks < CONVERGE_BLOCKS + CHECK_BLOCKS) begin
      @(negedge core_clk);
      if (dec_valid === 1'b1) begin
        blocks++;
        for (int i = 0; i < BLOCK_SIZE; i++, symbol++)
          foreach (errors[d])
            if (symbol >= d && dec_hard[i] !== sent_bits[symbol - d]) begin
              if (blocks <= 100) start_errors[d]++;
              if (blocks > CONVERGE_BLOCKS) errors[d]++;
            end
      end
    end
    traffic = IDLE;

    best = 0;
    foreach (errors[d]) if (errors[d] < errors[best]) best = d;
    first_best = 0;
    foreach (start_errors[d]) if (start_errors[d] < start_errors[first_best]) first_best = d;
    $display("converge: %0d bit errors in the first 100 blocks, at a delay of %0d",
             start_errors[first_best], first_best);
    $display("converge: %0d bit errors in %0d blocks after %0d blocks, at a delay of %0d",
             errors[best], CHECK_BLOCKS, CONVERGE_BLOCKS, best);
    if (errors[best] != 0)
      fail($sformatf("%0d bit errors after convergence", errors[best]));
    if (start_errors[first_best] < 100)
      fail("reset taps already decode the channel, so acquisition is not shown");

    wait_core(20);
    read_all_taps();
  endtask

  // ---------------------------------------------------------------------------
  // Coefficient loop
  // ---------------------------------------------------------------------------

  // Off-centre taps of 1 and a centre tap of 64, each one above a tap boundary,
  // drop by 2 after one block of +31 at step 15, which moves every tap down by
  // one. Probes hold a single +1 at sample 24, so an old tap of 1 and a new
  // tap of 0 give soft values of 1 and 2 with a threshold of 2 and no shift.
  // All outputs stay non-negative and the level is 0, so every error sign is
  // positive and the probes' own gradients stay below one step.
  localparam int LOOP_SPEC   = 10;
  localparam int LOOP_LIMIT  = 15;
  localparam int LOOP_PROBES = 40;

  typedef struct packed {
    block_t   data;
    history_t history;
  } driven_t;

  task automatic test_loop();
    taps_t    old_taps;
    history_t history;
    block_t   probe;
    block_t   step_block;
    block_t   drive;
    driven_t  pending [$];
    driven_t  taken;
    result_t  expected;
    longint   step_edge;
    longint   change_edge;
    int       loop_cycles;
    logic     found;

    for (int k = 0; k < TAPS; k++) begin
      if (k == CENTRE_TAP) begin
        preset_tap(k, tap_accumulator(64) + 1);
        old_taps[8*k +: 8] = 8'd64;
      end else begin
        preset_tap(k, tap_accumulator(1) + 1);
        old_taps[8*k +: 8] = 8'd1;
      end
    end
    write_register(ADDRESS_THRESHOLD, 2);
    write_register(ADDRESS_LEVEL, 0);
    write_register(ADDRESS_SOFT, 0);

    traffic = ZERO;
    write_register(ADDRESS_CONTROL, control_word(1'b0, 15, 0));
    wait_core(30);

    // Flush, then drive every block from here
    traffic   = MANUAL;
    adc_valid = 1'b0;
    adc_data  = '0;
    wait_core(10);

    history          = '0;
    probe            = '0;
    probe[6*24 +: 6] = 6'sd1;
    for (int i = 0; i < BLOCK_SIZE; i++) step_block[6*i +: 6] = 6'sd31;

    // Each output is compared with the old taps' result for its block
    found       = 1'b0;
    step_edge   = 0;
    change_edge = 0;
    for (int cycle = 0; cycle < 10 + LOOP_PROBES + PORT_LATENCY + 4; cycle++) begin
      @(negedge core_clk);

      if (dec_valid === 1'b1) begin
        if (pending.size() == 0) begin
          fail("output block with no block driven");
        end else begin
          taken    = pending.pop_front();
          expected = equalize(taken.data, taken.history, old_taps, 2, 0, 0);
          if (!found && (dec_hard !== expected.hard_bits || dec_soft !== expected.soft_values)) begin
            found       = 1'b1;
            change_edge = core_edge;
          end
        end
      end

      if (cycle <= 10 + LOOP_PROBES) begin
        drive = (cycle < 10) ? block_t'(0) : (cycle == 10) ? step_block : probe;
        if (cycle == 10) step_edge = core_edge + 1;
        adc_valid = 1'b1;
        adc_data  = drive;
        pending.push_back('{data: drive, history: history});
        history = next_history(drive);
      end else begin
        adc_valid = 1'b0;
        adc_data  = '0;
      end
    end
    traffic = IDLE;

    // The step block is in the window after step_edge + 1, and an output
    // after change_edge was in the product register after change_edge - 3.
    if (!found) begin
      fail("no output changed after the step block");
    end else begin
      loop_cycles = int'((change_edge - 3) - (step_edge + 1));
      $display("FIGURE loop_cycles %0d", loop_cycles);
      if (loop_cycles != LOOP_SPEC)
        fail($sformatf("loop of %0d cycles, specified %0d (limit %0d)", loop_cycles,
                       LOOP_SPEC, LOOP_LIMIT));
    end
    wait_core(20);
    read_all_taps();
  endtask

  // ---------------------------------------------------------------------------
  // Register map and writes during traffic
  // ---------------------------------------------------------------------------

  function automatic logic [31:0] reset_value(logic [7:0] address);
    if (address >= ADDRESS_TAP && address < ADDRESS_TAP + TAPS)
      return (address == ADDRESS_TAP + CENTRE_TAP) ? 32'h0004_0000 : 32'h0;
    case (address)
      ADDRESS_ID:        return ID_VALUE;
      ADDRESS_CONTROL:   return 32'h0000_0060;
      ADDRESS_THRESHOLD: return 32'h0000_0200;
      ADDRESS_LEVEL:     return 32'h0000_0400;
      ADDRESS_SOFT:      return 32'h0000_0006;
      default:           return 32'h0;
    endcase
  endfunction

  task automatic random_access();
    int          choice;
    int          threshold;
    logic [31:0] data;

    choice = $urandom_range(9);
    case (choice)
      0, 1: write_register(ADDRESS_CONTROL,
                           $urandom() & 32'hFFFF_F000 |
                           control_word($urandom_range(3) == 0, $urandom_range(15),
                                        $urandom_range(1) ? 0 : $urandom_range(15)));
      2: write_register(ADDRESS_THRESHOLD, $urandom_range(6000) | ($urandom() & 32'hFFFF_0000));
      3: write_register(ADDRESS_LEVEL, $urandom_range(12000) | ($urandom() & 32'hFFFF_0000));
      4: write_register(ADDRESS_SOFT, $urandom());
      5, 6: preset_tap($urandom_range(TAPS - 1),
                       tap_accumulator($urandom_range(120) - 60) + $urandom_range(4095));
      default: read_register(8'($urandom_range(ADDRESS_TAP + TAPS)), data);
    endcase
  endtask

  task automatic test_registers();
    logic [7:0]  unmapped [6] = '{8'h05, 8'h0F, 8'(ADDRESS_TAP + TAPS), 8'h1F, 8'h80, 8'hFF};
    logic [31:0] tap_values [4] = '{32'hFFFF_FFFF, 32'h0007_FFFF, 32'h0008_0000, 32'h0001_2345};
    logic [31:0] tap_reads  [4] = '{32'hFFFF_FFFF, 32'h0007_FFFF, 32'hFFF8_0000, 32'h0001_2345};

    // Reset values of the whole map
    for (int address = 0; address < 256; address++)
      expect_register(8'(address), reset_value(8'(address)));

    // Field widths
    write_register(ADDRESS_CONTROL, 32'hFFFF_FFFF);
    expect_register(ADDRESS_CONTROL, 32'h0000_0FF1);
    write_register(ADDRESS_CONTROL, 32'h0000_0000);
    expect_register(ADDRESS_CONTROL, 32'h0000_0000);
    write_register(ADDRESS_THRESHOLD, 32'hFFFF_FFFF);
    expect_register(ADDRESS_THRESHOLD, 32'h0000_FFFF);
    write_register(ADDRESS_LEVEL, 32'hFFFF_FFFF);
    expect_register(ADDRESS_LEVEL, 32'h0000_FFFF);
    write_register(ADDRESS_SOFT, 32'hFFFF_FFFF);
    expect_register(ADDRESS_SOFT, 32'h0000_000F);
    for (int k = 0; k < TAPS; k++)
      for (int i = 0; i < 4; i++) begin
        preset_tap(k, tap_values[(i + k) % 4]);
        expect_register(ADDRESS_TAP + 8'(k), tap_reads[(i + k) % 4]);
      end

    // Read-only and unmapped addresses ignore writes
    write_register(ADDRESS_ID, 32'h0);
    expect_register(ADDRESS_ID, ID_VALUE);
    foreach (unmapped[i]) begin
      write_register(unmapped[i], 32'hFFFF_FFFF);
      expect_register(unmapped[i], 32'h0);
    end
    expect_register(ADDRESS_CONTROL, 32'h0000_0000);
    expect_register(ADDRESS_THRESHOLD, 32'h0000_FFFF);
    expect_register(ADDRESS_LEVEL, 32'h0000_FFFF);
    expect_register(ADDRESS_SOFT, 32'h0000_000F);

    // Writes and presets against full-rate and gapped traffic
    for (int k = 0; k < TAPS; k++)
      preset_tap(k, tap_accumulator($urandom_range(80) - 40));
    randomize_settings();
    traffic       = RANDOM;
    valid_percent = 90;
    for (int i = 0; i < 120; i++) begin
      gaps        = (i >= 60);
      request_gap = (i % 4 == 3) ? 0 : $urandom_range(1, 5);
      random_access();
    end
    request_gap = 4;
    traffic     = IDLE;
    wait_core(20);
    read_all_taps();
  endtask

  // ---------------------------------------------------------------------------
  // Adaptation limits
  // ---------------------------------------------------------------------------

  task automatic test_adapt_limits();
    int          presets [TAPS];
    logic [31:0] data;

    // Freeze holds every accumulator, leak included
    for (int k = 0; k < TAPS; k++) begin
      presets[k] = tap_accumulator($urandom_range(100) - 50) + $urandom_range(4095);
      preset_tap(k, presets[k]);
    end
    randomize_settings();
    write_register(ADDRESS_CONTROL, control_word(1'b1, 0, 1));
    traffic       = RANDOM;
    valid_percent = 100;
    wait_core(300);
    for (int k = 0; k < TAPS; k++) expect_register(ADDRESS_TAP + 8'(k), 32'(presets[k]));

    // Leak alone, under zero samples
    traffic = ZERO;
    write_register(ADDRESS_CONTROL, control_word(1'b0, 6, 1));
    wait_core(100);
    for (int k = 0; k < TAPS; k++) begin
      read_register(ADDRESS_TAP + 8'(k), data);
      if (data !== 32'h0 && data !== 32'h1)
        fail($sformatf("tap %0d at %h after leak towards zero", k, data));
    end
    for (int k = 0; k < TAPS; k++)
      preset_tap(k, (k % 2) ? ACC_MAX : ACC_MIN);
    write_register(ADDRESS_CONTROL, control_word(1'b0, 6, 15));
    wait_core(100);
    read_all_taps();
    write_register(ADDRESS_CONTROL, control_word(1'b0, 6, 4));
    wait_core(100);
    read_all_taps();

    // Upper limit: the level is out of reach, so every error is negative
    traffic         = CONSTANT;
    constant_sample = 6'sd31;
    write_register(ADDRESS_CONTROL, control_word(1'b1, 0, 0));
    for (int k = 0; k < TAPS; k++) preset_tap(k, tap_accumulator(64));
    write_register(ADDRESS_THRESHOLD, 512);
    write_register(ADDRESS_LEVEL, 65535);
    write_register(ADDRESS_CONTROL, control_word(1'b0, 0, 0));
    wait_core(100);
    for (int k = 0; k < TAPS; k++) expect_register(ADDRESS_TAP + 8'(k), 32'h0007_FFFF);

    // Lower limit: negative taps give the lower level, and every error is positive
    write_register(ADDRESS_CONTROL, control_word(1'b1, 0, 0));
    for (int k = 0; k < TAPS; k++) preset_tap(k, tap_accumulator(-64));
    write_register(ADDRESS_CONTROL, control_word(1'b0, 0, 0));
    wait_core(100);
    for (int k = 0; k < TAPS; k++) expect_register(ADDRESS_TAP + 8'(k), 32'hFFF8_0000);

    // Extreme steps under random traffic
    traffic = RANDOM;
    for (int k = 0; k < TAPS; k++)
      preset_tap(k, tap_accumulator($urandom_range(80) - 40));
    randomize_settings();
    write_register(ADDRESS_CONTROL, control_word(1'b0, 15, 0));
    wait_core(300);
    read_all_taps();
    write_register(ADDRESS_CONTROL, control_word(1'b0, 0, 0));
    wait_core(300);
    read_all_taps();
    write_register(ADDRESS_CONTROL, control_word(1'b0, 0, 2));
    wait_core(300);
    read_all_taps();

    // Presets against an update at every edge
    write_register(ADDRESS_CONTROL, control_word(1'b0, 9, 0));
    for (int k = 0; k < TAPS; k++) begin
      preset_tap(k, tap_accumulator($urandom_range(80) - 40));
      read_register(ADDRESS_TAP + 8'(k), data);
    end
    traffic = IDLE;
    wait_core(20);
    read_all_taps();
  endtask

  // ---------------------------------------------------------------------------
  // Core reset alone
  // ---------------------------------------------------------------------------

  localparam int RESET_HOLD_CYCLES = 40;

  longint core_fall_edge;
  longint core_rise_edge;

  task automatic pulse_core_reset(int hold_cycles);
    core_reset_fall();
    core_fall_edge = core_edge;
    wait_core(hold_cycles);
    core_reset_rise();
    core_rise_edge = core_edge;
  endtask

  // Outcomes of the requests in flight
  int made_before;
  int made_after;
  int made_twice;

  // The reset falls `phase` core cycles after the host starts, and the request
  // rises at the first reg_clk falling edge after ten core cycles, so the phases
  // run from well before the request to after its acknowledge.
  task automatic core_reset_in_transfer(int phase);
    longint      rises_before;
    longint      accesses_before;
    logic [31:0] data;
    logic [31:0] value;
    logic [7:0]  address;
    logic        write;

    case (phase % 3)
      0: begin
        write   = 1'b1;
        address = ADDRESS_THRESHOLD;
        value   = $urandom_range(100, 5000);
      end
      1: begin
        write   = 1'b1;
        address = ADDRESS_TAP + 8'($urandom_range(TAPS - 1));
        value   = tap_accumulator($urandom_range(80) - 40);
      end
      default: begin
        write   = 1'b0;
        address = ADDRESS_LEVEL;
        value   = 0;
      end
    endcase

    rises_before    = ack_rises;
    accesses_before = model.accesses;
    fork
      begin
        wait_core(10);
        raise_request(write, address, value);
        wait_acknowledge(data);
        wait_release();
      end
      begin
        wait_core(phase);
        pulse_core_reset(RESET_HOLD_CYCLES);
        wait_core(CORE_RESET_EXIT + 2);
      end
    join
    if (ack_rises != rises_before + 1)
      fail($sformatf("phase %0d: %0d reg_ack rises for one request", phase,
                     ack_rises - rises_before));
    if (model.accesses == accesses_before + 2)
      made_twice++;
    else if (model.last_access_edge < core_fall_edge + CORE_RESET_ENTRY)
      made_before++;
    else
      made_after++;
    read_register(address, data);
  endtask

  // The host holds reg_req after the acknowledge, through a core reset, and
  // lowers it at the first reg_clk falling edge after core edge `offset`
  // relative to the edge at which the core leaves reset.
  task automatic core_reset_after_acknowledge(int offset);
    longint      rises_before;
    longint      rise_edge;
    logic [31:0] value;

    value        = $urandom_range(600, 5000);
    rises_before = ack_rises;
    raise_request(1'b1, ADDRESS_THRESHOLD, value);
    while (reg_ack !== 1'b1) @(negedge reg_clk);

    pulse_core_reset(RESET_HOLD_CYCLES);
    rise_edge = core_edge;
    while (core_edge < rise_edge + CORE_RESET_EXIT + offset) @(negedge core_clk);
    @(negedge reg_clk);
    reg_req = 1'b0;
    scramble_request_fields();
    wait_release();
    wait_core(10);
    if (ack_rises != rises_before + 1)
      fail($sformatf("offset %0d: %0d reg_ack rises for one request", offset,
                     ack_rises - rises_before));
    expect_register(ADDRESS_THRESHOLD, 32'h0000_0200);
  endtask

  task automatic test_core_reset();
    int          lower_offsets [6] = '{-12, -7, -4, -1, 0, 3};
    logic [31:0] value;

    for (int k = 0; k < TAPS; k++)
      preset_tap(k, tap_accumulator($urandom_range(80) - 40));
    randomize_settings();
    write_register(ADDRESS_LEVEL, 3000);
    traffic       = RANDOM;
    valid_percent = 90;

    // Reset in mid-traffic, with a request in flight at every phase
    made_before = 0;
    made_after  = 0;
    made_twice  = 0;
    for (int phase = 0; phase <= 40; phase++) begin
      if (phase % 3 == 2) write_register(ADDRESS_LEVEL, $urandom_range(1100, 9000));
      core_reset_in_transfer(phase);
    end
    $display("core_reset: access made before the reset %0d times, after it %0d, both %0d",
             made_before, made_after, made_twice);
    if (made_before == 0 || made_after == 0)
      fail("the phases do not reach both outcomes of a request in flight");

    // Acknowledge already high when the reset comes, and reg_req falling
    // around the edge at which the core leaves reset
    foreach (lower_offsets[i]) core_reset_after_acknowledge(lower_offsets[i]);
    begin
      longint rises_before;
      rises_before = ack_rises;
      raise_request(1'b1, ADDRESS_THRESHOLD, 32'd3333);
      while (reg_ack !== 1'b1) @(negedge reg_clk);
      fork
        pulse_core_reset(RESET_HOLD_CYCLES);
        begin
          wait_reg(2);
          reg_req = 1'b0;
          scramble_request_fields();
          wait_release();
        end
      join
      wait_core(CORE_RESET_EXIT + 2);
      if (ack_rises != rises_before + 1) fail("acknowledge repeated after a core reset");
      expect_register(ADDRESS_THRESHOLD, 32'h0000_0200);
    end

    // A block and a request in the first cycle after core_rst_n rises
    gaps          = 1'b0;
    valid_percent = 100;
    core_reset_fall();
    wait_core(RESET_HOLD_CYCLES);
    value = $urandom_range(600, 5000);
    fork
      core_reset_rise();
      begin
        @(posedge core_rst_n);
        write_register(ADDRESS_THRESHOLD, value);
      end
    join
    expect_register(ADDRESS_THRESHOLD, value);

    // Pulses shorter than the entry delay still give a full reset
    pulse_core_reset(2);
    wait_core(CORE_RESET_EXIT + 2);
    expect_register(ADDRESS_THRESHOLD, 32'h0000_0200);
    core_reset_fall();
    #(core_half_ps / 2 * 1ps);
    core_rst_n = 1'b1;
    wait_core(CORE_RESET_EXIT + 2);
    read_all_taps();
    gaps = 1'b1;

    traffic = IDLE;
    wait_core(20);
    read_all_taps();
  endtask

  // ---------------------------------------------------------------------------
  // reg_clk reset alone
  // ---------------------------------------------------------------------------

  // The reset falls between reg_clk edges, about phase / 2 cycles after the
  // host starts, and the host raises its request two cycles after the start.
  // In every fourth case the host keeps reg_req high through the reset.
  int acknowledged;
  int made_unacknowledged;
  int not_made;

  task automatic reg_reset_in_transfer(int phase);
    longint      accesses_before;
    logic        seen;
    logic [31:0] value;
    logic [31:0] data;
    logic [7:0]  address;
    logic        write;
    logic        keep;

    keep    = (phase % 4 == 3);
    write   = (phase % 3 != 2);
    address = (phase % 3 == 1) ? ADDRESS_TAP + 8'($urandom_range(TAPS - 1)) : ADDRESS_THRESHOLD;
    value   = (phase % 3 == 1) ? tap_accumulator($urandom_range(80) - 40)
                               : $urandom_range(100, 5000);
    accesses_before = model.accesses;
    seen            = 1'b0;
    fork
      begin
        wait_reg(2);
        raise_request(write, address, value);
        while (reg_ack !== 1'b1 && (reg_rst_n === 1'b1 || keep)) @(negedge reg_clk);
        seen    = (reg_ack === 1'b1);
        reg_req = 1'b0;
        if (seen) begin
          scramble_request_fields();
          wait_release();
        end
      end
      begin
        wait_reg(phase / 2 + 1);
        #((211 + (phase % 5) * 433) * 1ps);
        reg_rst_n = 1'b0;
        wait_reg(3 + phase % 6);
        reg_reset_rise();
      end
    join

    if (seen)
      acknowledged++;
    else if (model.accesses != accesses_before)
      made_unacknowledged++;
    else
      not_made++;

    // Request in the first reg_clk cycle after the rise
    value = $urandom_range(100, 9000);
    write_register(ADDRESS_LEVEL, value);
    expect_register(ADDRESS_LEVEL, value);
    read_register(address, data);
  endtask

  task automatic test_reg_reset();
    for (int k = 0; k < TAPS; k++)
      preset_tap(k, tap_accumulator($urandom_range(80) - 40));
    randomize_settings();
    traffic       = RANDOM;
    valid_percent = 90;
    acknowledged        = 0;
    made_unacknowledged = 0;
    not_made            = 0;
    for (int phase = 0; phase < 40; phase++) reg_reset_in_transfer(phase);
    $display("reg_reset: request acknowledged %0d times, made without acknowledge %0d, not made %0d",
             acknowledged, made_unacknowledged, not_made);
    if (acknowledged == 0 || made_unacknowledged == 0 || not_made == 0)
      fail("the phases do not reach every outcome of a request in flight");
    traffic = IDLE;
    wait_core(20);
    read_all_taps();
  endtask

  // ---------------------------------------------------------------------------
  // Four-state reset check
  // ---------------------------------------------------------------------------

  task automatic test_reset_check();
    logic [31:0] data;

    traffic       = RANDOM;
    valid_percent = 90;
    wait_core(200);
    for (int address = 0; address < ADDRESS_TAP + TAPS; address++)
      read_register(8'(address), data);
    traffic = IDLE;
    wait_core(20);
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence
  // ---------------------------------------------------------------------------

  // About twice the simulated time of each run
  function automatic int watchdog_default();
    case (test_name)
      "workload", "virus_mixed": return 12;
      "traffic":                 return 16;
      "converge":                return 6;
      "loop", "reset_check":     return 5;
      "registers":               return 50;
      "adapt_limits":            return 20;
      "core_reset":              return 25;
      "reg_reset":               return 30;
      default:                   return 50;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "traffic";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.9645;
    x_check      = $test$plusargs("xcheck") || test_name == "reset_check";
    if (!$value$plusargs("watchdog_us=%d", watchdog_us)) watchdog_us = watchdog_default();
    core_half_ps = 2 * int'(period_ns * 250.0);
    void'($urandom(seed));
    seed_ready = 1'b1;
    $display("eq_tb: test %s, seed %0d, core period %0d ps", test_name, seed,
             2 * core_half_ps);

    fork
      run_core_clock();
      run_reg_clock();
    join_none

    // A slower clock stretches the run
    fork
      begin
        #(watchdog_us * 1us * ((period_ns > 0.9645) ? period_ns / 0.9645 : 1.0));
        fail($sformatf("watchdog: test not finished after %0d us", watchdog_us));
        finish_run();
      end
    join_none

    reset_all();
    case (test_name)
      "workload":     test_virus(1'b0);
      "virus_mixed":  test_virus(1'b1);
      "traffic":      test_traffic();
      "converge":     test_converge();
      "loop":         test_loop();
      "registers":    test_registers();
      "adapt_limits": test_adapt_limits();
      "core_reset":   test_core_reset();
      "reg_reset":    test_reg_reset();
      "reset_check":  test_reset_check();
      default:        fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
