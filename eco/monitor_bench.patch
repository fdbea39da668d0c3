--- /dev/null
+++ b/tb/eq_quality_monitor_tb.sv
@@ -0,0 +1,619 @@
+// =============================================================================
+// eq_quality_monitor_tb.sv
+// Unit testbench of the link-quality monitor
+// =============================================================================
+
+`timescale 1ns/1ps
+
+module eq_quality_monitor_tb;
+
+  import eq_pkg::BLOCK;
+  import eq_pkg::SOFT_W;
+  import eq_pkg::LIMIT_W;
+  import eq_pkg::CODE_W;
+  import eq_pkg::ADDR_W;
+  import eq_pkg::DATA_W;
+
+  // ---------------------------------------------------------------------------
+  // Run options
+  // ---------------------------------------------------------------------------
+
+  string  test_name;
+  int     seed;
+
+  localparam int MISMATCH_STOP = 20;
+  localparam int SOFT_BITS     = BLOCK * SOFT_W;
+
+  // Register map, reset values and widths of release 1.2
+  localparam logic [ADDR_W-1:0] LOWCONF_ADDR = 8'h06;
+  localparam logic [ADDR_W-1:0] WINDOWS_ADDR = 8'h07;
+  localparam int                LIMIT_RESET  = 0;
+  localparam int                CODE_RESET   = 8;
+  localparam longint            LOWCONF_TOP  = longint'(1) << 29;
+  localparam int                WINDOWS_TOP  = 1 << 16;
+
+  // Largest window, W = 15
+  localparam longint LARGEST_BLOCKS = longint'(1) << 23;
+  localparam longint LARGEST_COUNT  = 48 * LARGEST_BLOCKS;
+
+  // ---------------------------------------------------------------------------
+  // Ports and design
+  // ---------------------------------------------------------------------------
+
+  logic                 clk           = 1'b0;
+  logic                 rst_n         = 1'b0;
+  logic                 scan_en       = 1'b0;
+  logic                 sym_valid     = 1'b0;
+  logic [SOFT_BITS-1:0] sym_soft      = '0;
+  logic [LIMIT_W-1:0]   monitor_limit = LIMIT_W'(LIMIT_RESET);
+  logic [CODE_W-1:0]    monitor_code  = CODE_W'(CODE_RESET);
+  logic                 monitor_write = 1'b0;
+  logic [ADDR_W-1:0]    access_addr   = LOWCONF_ADDR;
+  logic [DATA_W-1:0]    read_data;
+
+  eq_quality_monitor dut (
+    .clk           (clk),
+    .rst_n         (rst_n),
+    .scan_en       (scan_en),
+    .sym_valid     (sym_valid),
+    .sym_soft      (sym_soft),
+    .monitor_limit (monitor_limit),
+    .monitor_code  (monitor_code),
+    .monitor_write (monitor_write),
+    .access_addr   (access_addr),
+    .read_data     (read_data)
+  );
+
+  always #0.5 clk = ~clk;
+
+  // ---------------------------------------------------------------------------
+  // Failure reporting
+  // ---------------------------------------------------------------------------
+
+  longint edge_count = 0;
+  int     failures   = 0;
+  string  first_failure;
+
+  function automatic void fail(string message);
+    failures++;
+    if (failures == 1) first_failure = message;
+    if (failures <= MISMATCH_STOP)
+      $display("BENCH FAIL %0t edge %0d: %s", $realtime, edge_count, message);
+  endfunction
+
+  // Counts of what was checked and seen
+  longint reads_lowconf    = 0;
+  longint reads_windows    = 0;
+  longint reads_other      = 0;
+  longint blocks_counted   = 0;
+  longint blocks_dropped   = 0;
+  longint windows_ended    = 0;
+  longint windows_dropped  = 0;
+  int     windows_wraps    = 0;
+  int     writes           = 0;
+  int     resets           = 0;
+  int     explicit_checks  = 0;
+  string  missing          = "";
+
+  task automatic finish_run();
+    $display("reads checked: LOWCONF %0d, WINDOWS %0d, other addresses %0d",
+             reads_lowconf, reads_windows, reads_other);
+    $display("blocks counted %0d, dropped by a write %0d; windows ended %0d, discarded %0d, WINDOWS wraps %0d",
+             blocks_counted, blocks_dropped, windows_ended, windows_dropped, windows_wraps);
+    $display("writes %0d, core resets %0d, explicit checks %0d, edges %0d",
+             writes, resets, explicit_checks, edge_count);
+    if (failures == 0 && missing != "") fail({"not reached:", missing});
+    if (failures == 0) begin
+      $display("run %s: no failures", test_name);
+      $display("BENCH PASS");
+    end else begin
+      $display("BENCH FAIL %s: %0d failures", test_name, failures);
+      $error("BENCH FAIL %s, first at: %s", test_name, first_failure);
+    end
+    $finish;
+  endtask
+
+  function automatic void require(bit reached, string what);
+    if (!reached) missing = {missing, " ", what};
+  endfunction
+
+  // ---------------------------------------------------------------------------
+  // Reference of the function
+  // ---------------------------------------------------------------------------
+
+  // Symbols at most Q among three packed soft values, by Q
+  byte unsigned low_table [8][512];
+
+  function automatic void build_table();
+    for (int q = 0; q < 8; q++) begin
+      for (int v = 0; v < 512; v++) begin
+        low_table[q][v] = byte'(((v & 7) <= q) + (((v >> 3) & 7) <= q) + (((v >> 6) & 7) <= q));
+      end
+    end
+  endfunction
+
+  function automatic int low_symbols(logic [SOFT_BITS-1:0] values, int limit);
+    int n = 0;
+
+    for (int g = 0; g < BLOCK / 3; g++) n += low_table[limit][values[9*g +: 9]];
+    return n;
+  endfunction
+
+  // The monitor's own copy of MONITOR, the window in progress and the results
+  int     ref_limit   = LIMIT_RESET;
+  int     ref_code    = CODE_RESET;
+  longint ref_running = 0;
+  longint ref_blocks  = 0;
+  longint ref_lowconf = 0;
+  int     ref_windows = 0;
+
+  // A block on the unit's inputs before edge t is compared at t (cycle 5) and
+  // counted at t + 1 (cycle 6). A write pulse before edge E clears at E + 1,
+  // where it drops the block being counted and the block being compared.
+  bit     compared_valid = 1'b0;
+  int     compared_low   = 0;
+  bit     clear_due      = 1'b0;
+  bit     judging        = 1'b0;
+
+  function automatic longint window_blocks(int code);
+    return longint'(1) << (code + 8);
+  endfunction
+
+  function automatic void clear_results();
+    ref_running = 0;
+    ref_blocks  = 0;
+    ref_lowconf = 0;
+    ref_windows = 0;
+  endfunction
+
+  function automatic void count_block(int low);
+    blocks_counted++;
+    ref_running += low;
+    ref_blocks++;
+    if (ref_blocks == window_blocks(ref_code)) begin
+      ref_lowconf = ref_running;
+      ref_windows = (ref_windows + 1) % WINDOWS_TOP;
+      ref_running = 0;
+      ref_blocks  = 0;
+      windows_ended++;
+      if (ref_windows == 0) windows_wraps++;
+      if (ref_lowconf >= LOWCONF_TOP) fail($sformatf("reference count %0d exceeds 29 bits", ref_lowconf));
+    end
+  endfunction
+
+  function automatic void reference_edge();
+    bit taken;
+
+    edge_count++;
+    taken = sym_valid;
+    if (rst_n !== 1'b1) begin
+      clear_results();
+      ref_limit = LIMIT_RESET;
+      ref_code  = CODE_RESET;
+      taken     = 1'b0;
+      clear_due = 1'b0;
+      judging   = 1'b1;
+    end else if (clear_due) begin
+      if (compared_valid) begin
+        blocks_dropped++;
+        if (ref_blocks == window_blocks(ref_code) - 1) windows_dropped++;
+      end
+      if (taken) blocks_dropped++;
+      clear_results();
+      ref_limit = monitor_limit;
+      ref_code  = monitor_code;
+      taken     = 1'b0;
+    end else if (compared_valid) begin
+      count_block(compared_low);
+    end
+    compared_valid = taken;
+    compared_low   = low_symbols(sym_soft, ref_limit);
+    clear_due      = (rst_n === 1'b1) && (monitor_write === 1'b1);
+  endfunction
+
+  function automatic logic [DATA_W-1:0] expected_read(logic [ADDR_W-1:0] addr);
+    case (addr)
+      LOWCONF_ADDR: return DATA_W'(ref_lowconf);
+      WINDOWS_ADDR: return DATA_W'(ref_windows);
+      default:      return '0;
+    endcase
+  endfunction
+
+  // Read data is combinational and is judged at the falling edge
+  function automatic void check_read();
+    logic [DATA_W-1:0] expected;
+
+    if (!judging) return;
+    expected = expected_read(access_addr);
+    case (access_addr)
+      LOWCONF_ADDR: reads_lowconf++;
+      WINDOWS_ADDR: reads_windows++;
+      default:      reads_other++;
+    endcase
+    if (read_data !== expected)
+      fail($sformatf("read at 0x%02h gave 0x%08h, expected 0x%08h", access_addr, read_data,
+                     expected));
+  endfunction
+
+  // ---------------------------------------------------------------------------
+  // Cycle, reads and stimulus
+  // ---------------------------------------------------------------------------
+
+  longint edge_limit = 0;
+
+  task automatic tick();
+    @(posedge clk);
+    reference_edge();
+    @(negedge clk);
+    check_read();
+    if (failures >= MISMATCH_STOP) finish_run();
+    if (edge_count > edge_limit) begin
+      fail($sformatf("watchdog: test not finished after %0d edges", edge_limit));
+      finish_run();
+    end
+  endtask
+
+  // A second look inside the same low phase, at an address of the caller's
+  task automatic read_register(input logic [ADDR_W-1:0] addr, output logic [DATA_W-1:0] value);
+    logic [ADDR_W-1:0] held;
+
+    held        = access_addr;
+    access_addr = addr;
+    #0.01;
+    value       = read_data;
+    access_addr = held;
+    #0.01;
+  endtask
+
+  task automatic expect_results(string where, longint lowconf, int windows);
+    logic [DATA_W-1:0] value;
+
+    explicit_checks++;
+    read_register(LOWCONF_ADDR, value);
+    if (value !== DATA_W'(lowconf))
+      fail($sformatf("%s: LOWCONF %0d (0x%08h), expected %0d", where, value, value, lowconf));
+    read_register(WINDOWS_ADDR, value);
+    if (value !== DATA_W'(windows))
+      fail($sformatf("%s: WINDOWS %0d, expected %0d", where, value, windows));
+  endtask
+
+  typedef enum {SOFT_UNIFORM, SOFT_LOW_HEAVY, SOFT_FIXED} soft_kind_t;
+
+  int                   valid_percent = 100;
+  soft_kind_t           soft_kind     = SOFT_UNIFORM;
+  logic [SOFT_BITS-1:0] fixed_soft    = '0;
+  int                   other_percent = 6;
+
+  function automatic logic [SOFT_BITS-1:0] uniform_soft();
+    logic [159:0] bits;
+
+    bits = {$urandom, $urandom, $urandom, $urandom, $urandom};
+    return bits[SOFT_BITS-1:0];
+  endfunction
+
+  // Each bit high with probability 1/16 in seven blocks of eight, so that
+  // about 35 symbols a block are zero and a window of 2^23 blocks at Q = 0
+  // passes 2^28
+  function automatic logic [SOFT_BITS-1:0] next_soft();
+    case (soft_kind)
+      SOFT_FIXED:     return fixed_soft;
+      SOFT_LOW_HEAVY: begin
+        if ($urandom_range(7) == 0) return uniform_soft();
+        return uniform_soft() & uniform_soft() & uniform_soft() & uniform_soft();
+      end
+      default:        return uniform_soft();
+    endcase
+  endfunction
+
+  // LOWCONF and WINDOWS in turn, another address now and then
+  function automatic logic [ADDR_W-1:0] next_address();
+    if ($urandom_range(99) < other_percent) return ADDR_W'($urandom_range(255));
+    return (access_addr == LOWCONF_ADDR) ? WINDOWS_ADDR : LOWCONF_ADDR;
+  endfunction
+
+  function automatic void drive(logic valid);
+    sym_valid   = valid;
+    sym_soft    = next_soft();
+    access_addr = next_address();
+  endfunction
+
+  function automatic logic draw_valid();
+    return (valid_percent >= 100) || ($urandom_range(99) < valid_percent);
+  endfunction
+
+  // Exactly this many valid blocks, with gaps as valid_percent gives
+  task automatic run_blocks(longint count);
+    longint sent = 0;
+    logic   valid;
+
+    while (sent < count) begin
+      valid = draw_valid();
+      if (valid) sent++;
+      drive(valid);
+      tick();
+    end
+    drive(1'b0);
+  endtask
+
+  task automatic idle(int cycles);
+    repeat (cycles) begin
+      drive(1'b0);
+      tick();
+    end
+  endtask
+
+  // The register block pulses the write in the access cycle and presents the
+  // new MONITOR from the access edge on
+  task automatic write_monitor(int limit, int code, logic valid);
+    writes++;
+    monitor_write = 1'b1;
+    drive(valid);
+    tick();
+    monitor_write = 1'b0;
+    monitor_limit = LIMIT_W'(limit);
+    monitor_code  = CODE_W'(code);
+  endtask
+
+  // Synchronous core reset, which also resets MONITOR at its first edge
+  task automatic core_reset(int cycles);
+    resets++;
+    rst_n = 1'b0;
+    for (int k = 0; k < cycles; k++) begin
+      drive(draw_valid());
+      tick();
+      monitor_limit = LIMIT_W'(LIMIT_RESET);
+      monitor_code  = CODE_W'(CODE_RESET);
+    end
+    rst_n = 1'b1;
+  endtask
+
+  // 48 symbols, the first `low` of them at `low_value` and the rest at `high_value`
+  function automatic logic [SOFT_BITS-1:0] split_soft(int low, int low_value, int high_value);
+    logic [SOFT_BITS-1:0] values;
+
+    for (int k = 0; k < BLOCK; k++)
+      values[k*SOFT_W +: SOFT_W] = SOFT_W'((k < low) ? low_value : high_value);
+    return values;
+  endfunction
+
+  // ---------------------------------------------------------------------------
+  // Tests
+  // ---------------------------------------------------------------------------
+
+  // W = 15, Q = 7, every cycle valid: the window ends at exactly 2^23 blocks
+  task automatic test_largest_every();
+    edge_limit = LARGEST_BLOCKS + 1000;
+    core_reset(4);
+    write_monitor(7, 15, 1'b0);
+    idle(2);
+    valid_percent = 100;
+    soft_kind     = SOFT_UNIFORM;
+    run_blocks(LARGEST_BLOCKS - 1);
+    idle(20);
+    expect_results("one block short of 2^23", 0, 0);
+    run_blocks(1);
+    expect_results("last block in the compare stage", 0, 0);
+    idle(1);
+    expect_results("after 2^23 blocks", LARGEST_COUNT, 1);
+    idle(20);
+    expect_results("20 idle cycles later", LARGEST_COUNT, 1);
+    require(windows_ended == 1, "one window ended");
+    require(explicit_checks == 4, "explicit checks");
+  endtask
+
+  // W = 15, Q = 0, random soft values and gaps
+  task automatic test_largest_random();
+    edge_limit = LARGEST_BLOCKS * 12 / 10;
+    core_reset(4);
+    write_monitor(0, 15, 1'b0);
+    idle(2);
+    valid_percent = 90;
+    soft_kind     = SOFT_LOW_HEAVY;
+    run_blocks(LARGEST_BLOCKS - 1);
+    idle(20);
+    expect_results("one block short of 2^23", 0, 0);
+    run_blocks(1);
+    idle(20);
+    expect_results("after 2^23 blocks", ref_lowconf, 1);
+    $display("largest window at Q = 0: LOWCONF %0d (0x%08h)", ref_lowconf, ref_lowconf);
+    require(windows_ended == 1, "one window ended");
+    require(ref_lowconf >= (longint'(1) << 28), "count past 2^28");
+  endtask
+
+  // W = 0: WINDOWS reaches 65,535 and wraps to 0 at the next window
+  task automatic test_windows_wrap();
+    edge_limit = longint'(WINDOWS_TOP + 2) * 256 + 1000;
+    core_reset(4);
+    write_monitor(3, 0, 1'b0);
+    idle(2);
+    valid_percent = 100;
+    soft_kind     = SOFT_UNIFORM;
+    run_blocks(longint'(WINDOWS_TOP - 1) * 256);
+    idle(3);
+    expect_results("65,535 windows", ref_lowconf, WINDOWS_TOP - 1);
+    run_blocks(255);
+    idle(3);
+    expect_results("one block short of 65,536 windows", ref_lowconf, WINDOWS_TOP - 1);
+    run_blocks(1);
+    idle(3);
+    expect_results("65,536 windows", ref_lowconf, 0);
+    run_blocks(256);
+    idle(3);
+    expect_results("65,537 windows", ref_lowconf, 1);
+    require(windows_wraps == 1, "one wrap");
+    require(ref_lowconf > 0, "non-zero count");
+  endtask
+
+  // Every address, with LOWCONF and WINDOWS both non-zero, idle and under traffic
+  task automatic test_read_map();
+    edge_limit = 5000;
+    core_reset(4);
+    write_monitor(5, 0, 1'b0);
+    idle(2);
+    valid_percent = 100;
+    soft_kind     = SOFT_UNIFORM;
+    run_blocks(700);
+    idle(2);
+    expect_results("two windows", ref_lowconf, 2);
+    require(ref_lowconf > 0, "non-zero LOWCONF");
+    for (int pass = 0; pass < 2; pass++) begin
+      for (int addr = 0; addr < 256; addr++) begin
+        sym_valid   = (pass == 1);
+        sym_soft    = uniform_soft();
+        access_addr = ADDR_W'(addr);
+        tick();
+      end
+    end
+    idle(2);
+    require(reads_other >= 2 * 254, "every other address read");
+  endtask
+
+  // Valid blocks still to come in the window, with nothing in flight
+  function automatic longint blocks_to_window_end();
+    longint left;
+
+    left = window_blocks(ref_code) - ref_blocks;
+    return (left > 2) ? left : 2;
+  endfunction
+
+  // Writes clear the results and drop the blocks in flight
+  task automatic test_write_clear();
+    edge_limit = 400_000;
+    core_reset(4);
+    write_monitor(2, 0, 1'b0);
+    valid_percent = 100;
+
+    // All-zero blocks count 48 under any Q
+    soft_kind  = SOFT_FIXED;
+    fixed_soft = '0;
+    run_blocks(299);
+    idle(3);
+    expect_results("before the write", 256 * 48, 1);
+
+    // A valid block in the write cycle and in the next one, both dropped
+    write_monitor(3, 0, 1'b1);
+    expect_results("the cycle after the pulse", 256 * 48, 1);
+    drive(1'b1);
+    tick();
+    expect_results("the clear", 0, 0);
+
+    // 20 symbols at 3 and 28 at 7: 20 under the new Q, none under the old
+    fixed_soft = split_soft(20, 3, 7);
+    run_blocks(255);
+    idle(3);
+    expect_results("255 blocks after the write", 0, 0);
+    run_blocks(1);
+    idle(3);
+    expect_results("256 blocks after the write", 256 * 20, 1);
+
+    // The window's last block is counted at the clear's edge and is discarded
+    write_monitor(4, 0, 1'b0);
+    idle(2);
+    fixed_soft = '0;
+    run_blocks(255);
+    write_monitor(4, 0, 1'b1);
+    idle(3);
+    expect_results("write at the window's end", 0, 0);
+    run_blocks(255);
+    idle(3);
+    expect_results("255 blocks after the discarded window", 0, 0);
+    run_blocks(1);
+    idle(3);
+    expect_results("256 blocks after the discarded window", 256 * 48, 1);
+
+    // Writes back to back, one with a new window code
+    write_monitor(6, 1, 1'b1);
+    write_monitor(1, 0, 1'b1);
+    idle(1);
+    fixed_soft = split_soft(7, 1, 2);
+    run_blocks(256);
+    idle(3);
+    expect_results("back-to-back writes", 256 * 7, 1);
+
+    // Random writes among random traffic
+    soft_kind     = SOFT_UNIFORM;
+    valid_percent = 85;
+    repeat (400) begin
+      if ($urandom_range(3) == 0) begin
+        // The write cycle's own block is the window's last, or one either side
+        idle(2);
+        valid_percent = 100;
+        run_blocks(blocks_to_window_end() - 1 + $urandom_range(2) - 1);
+        valid_percent = 85;
+        write_monitor($urandom_range(7), $urandom_range(2), 1'b1);
+      end else begin
+        run_blocks($urandom_range(1, 700));
+        if ($urandom_range(3) == 0) idle($urandom_range(1, 4));
+        write_monitor($urandom_range(7), $urandom_range(2), $urandom_range(1));
+      end
+      if ($urandom_range(7) == 0)
+        write_monitor($urandom_range(7), $urandom_range(2), $urandom_range(1));
+    end
+    run_blocks(1024);
+    idle(3);
+    require(blocks_dropped > 400, "blocks dropped by writes");
+    require(windows_dropped >= 5, "windows discarded by writes");
+  endtask
+
+  // The core reset clears everything, and MONITOR returns to Q = 0, W = 8
+  task automatic test_core_reset();
+    edge_limit = 400_000;
+    core_reset(4);
+    write_monitor(4, 0, 1'b0);
+    valid_percent = 100;
+    soft_kind     = SOFT_FIXED;
+
+    // 10 symbols at 0 and 38 at 3: 48 under Q = 4, 10 under the reset Q
+    fixed_soft = split_soft(10, 0, 3);
+    run_blocks(600);
+    expect_results("before the reset", 256 * 48, 2);
+    core_reset(3);
+    expect_results("the reset", 0, 0);
+    run_blocks(65535);
+    idle(3);
+    expect_results("65,535 blocks after the reset", 0, 0);
+    run_blocks(1);
+    idle(3);
+    expect_results("65,536 blocks after the reset", 65536 * 10, 1);
+
+    // Random resets among random writes and traffic
+    soft_kind     = SOFT_UNIFORM;
+    valid_percent = 80;
+    write_monitor(3, 0, 1'b0);
+    repeat (300) begin
+      run_blocks($urandom_range(1, 800));
+      case ($urandom_range(3))
+        0:       core_reset($urandom_range(1, 5));
+        1:       write_monitor($urandom_range(7), $urandom_range(1), $urandom_range(1));
+        default: idle($urandom_range(0, 3));
+      endcase
+    end
+    idle(3);
+    require(resets > 50, "random resets");
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Run
+  // ---------------------------------------------------------------------------
+
+  initial begin
+    if (!$value$plusargs("test=%s", test_name)) test_name = "write_clear";
+    if (!$value$plusargs("seed=%d", seed)) seed = 1;
+    void'($urandom(seed));
+    build_table();
+    $display("eq_quality_monitor_tb: test %s, seed %0d", test_name, seed);
+
+    @(negedge clk);
+    case (test_name)
+      "largest_every":  test_largest_every();
+      "largest_random": test_largest_random();
+      "windows_wrap":   test_windows_wrap();
+      "read_map":       test_read_map();
+      "write_clear":    test_write_clear();
+      "core_reset":     test_core_reset();
+      default:          fail({"unknown test ", test_name});
+    endcase
+    finish_run();
+  end
+
+endmodule
