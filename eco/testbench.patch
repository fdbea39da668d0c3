--- a/tb/eq_tb.f
+++ b/tb/eq_tb.f
@@ -15,6 +15,7 @@
 rtl/eq_output_assembly.sv
 rtl/eq_reg_bridge.sv
 rtl/eq_reg_block.sv
+rtl/eq_quality_monitor.sv
 rtl/eq_core_reset.sv
 rtl/eq_top.sv
 model/eq_model.sv
--- a/tb/eq_tb.sv
+++ b/tb/eq_tb.sv
@@ -739,6 +739,7 @@
       ADDRESS_THRESHOLD: return 32'h0000_0200;
       ADDRESS_LEVEL:     return 32'h0000_0400;
       ADDRESS_SOFT:      return 32'h0000_0006;
+      ADDRESS_MONITOR:   return MONITOR_RESET;
       default:           return 32'h0;
     endcase
   endfunction
@@ -763,15 +764,12 @@
     endcase
   endtask
 
-  task automatic test_registers();
-    logic [7:0]  unmapped [6] = '{8'h05, 8'h0F, 8'(ADDRESS_TAP + TAPS), 8'h1F, 8'h80, 8'hFF};
+  // Field widths and ignored writes, with the monitor's counts still at zero
+  task automatic check_register_fields();
+    logic [7:0]  unmapped [6] = '{8'h08, 8'h0F, 8'(ADDRESS_TAP + TAPS), 8'h1F, 8'h80, 8'hFF};
     logic [31:0] tap_values [4] = '{32'hFFFF_FFFF, 32'h0007_FFFF, 32'h0008_0000, 32'h0001_2345};
     logic [31:0] tap_reads  [4] = '{32'hFFFF_FFFF, 32'h0007_FFFF, 32'hFFF8_0000, 32'h0001_2345};
 
-    // Reset values of the whole map
-    for (int address = 0; address < 256; address++)
-      expect_register(8'(address), reset_value(8'(address)));
-
     // Field widths
     write_register(ADDRESS_CONTROL, 32'hFFFF_FFFF);
     expect_register(ADDRESS_CONTROL, 32'h0000_0FF1);
@@ -783,6 +781,10 @@
     expect_register(ADDRESS_LEVEL, 32'h0000_FFFF);
     write_register(ADDRESS_SOFT, 32'hFFFF_FFFF);
     expect_register(ADDRESS_SOFT, 32'h0000_000F);
+    write_register(ADDRESS_MONITOR, 32'hFFFF_FFFF);
+    expect_register(ADDRESS_MONITOR, 32'h0000_0F07);
+    write_register(ADDRESS_MONITOR, 32'h0000_0000);
+    expect_register(ADDRESS_MONITOR, 32'h0000_0000);
     for (int k = 0; k < TAPS; k++)
       for (int i = 0; i < 4; i++) begin
         preset_tap(k, tap_values[(i + k) % 4]);
@@ -792,6 +794,10 @@
     // Read-only and unmapped addresses ignore writes
     write_register(ADDRESS_ID, 32'h0);
     expect_register(ADDRESS_ID, ID_VALUE);
+    write_register(ADDRESS_LOWCONF, 32'hFFFF_FFFF);
+    expect_register(ADDRESS_LOWCONF, 32'h0);
+    write_register(ADDRESS_WINDOWS, 32'hFFFF_FFFF);
+    expect_register(ADDRESS_WINDOWS, 32'h0);
     foreach (unmapped[i]) begin
       write_register(unmapped[i], 32'hFFFF_FFFF);
       expect_register(unmapped[i], 32'h0);
@@ -800,6 +806,15 @@
     expect_register(ADDRESS_THRESHOLD, 32'h0000_FFFF);
     expect_register(ADDRESS_LEVEL, 32'h0000_FFFF);
     expect_register(ADDRESS_SOFT, 32'h0000_000F);
+    expect_register(ADDRESS_MONITOR, 32'h0000_0000);
+  endtask
+
+  task automatic test_registers();
+    // Reset values of the whole map
+    for (int address = 0; address < 256; address++)
+      expect_register(8'(address), reset_value(8'(address)));
+
+    check_register_fields();
 
     // Writes and presets against full-rate and gapped traffic
     for (int k = 0; k < TAPS; k++)
@@ -1144,6 +1159,73 @@
     read_register(address, data);
   endtask
 
+  // One-cycle reg_clk resets, each low at a single rising edge. The host
+  // lowers reg_req as the reset falls and raises its next request at the
+  // first edge after the rise, once reg_ack is low.
+  task automatic short_reg_reset();
+    #(700 * 1ps);
+    reg_rst_n = 1'b0;
+    reg_req   = 1'b0;
+    scramble_request_fields();
+    #(5300 * 1ps);
+    reg_rst_n = 1'b1;
+    @(posedge reg_clk);
+    if (reg_ack !== 1'b0) wait_release();
+  endtask
+
+  // Reset just after the bridge takes a write; the next read must not take
+  // the acknowledge of the write that the reset cut
+  task automatic short_reset_after_take();
+    longint      rises_before;
+    logic [31:0] data;
+
+    raise_request(1'b1, ADDRESS_THRESHOLD, 32'h0000_027E);
+    @(posedge reg_clk);
+    short_reg_reset();
+    rises_before = ack_rises;
+    raise_request(1'b0, ADDRESS_ID, '0);
+    wait_acknowledge(data);
+    if (model.reg_edges < reg_exit_edge())
+      fail("reg_reset: a read after a one-cycle reset was acknowledged before the reset hold ended");
+    wait_release();
+    if (data !== ID_VALUE)
+      fail($sformatf("reg_reset: a read of ID after a one-cycle reset returned %h", data));
+    if (ack_rises != rises_before + 1)
+      fail($sformatf("reg_reset: %0d reg_ack rises for the read after a one-cycle reset",
+                     ack_rises - rises_before));
+  endtask
+
+  // Reset with nothing in flight; the write raised after it must be made
+  // once, after the reset hold. THRESHOLD goes from 0 to 0xFFFF, which turns
+  // every hard bit from 0 to 1, so the outputs show when it is made.
+  task automatic short_reset_then_write();
+    int          failures_before;
+    logic        made_early;
+    logic [31:0] unused;
+
+    write_register(ADDRESS_THRESHOLD, 32'h0);
+    @(posedge reg_clk);
+    short_reg_reset();
+    failures_before = failures;
+    made_early      = 1'b0;
+    fork
+      register_access(1'b1, ADDRESS_THRESHOLD, 32'h0000_FFFF, unused);
+      while (model.reg_edges < reg_exit_edge()) begin
+        @(negedge core_clk);
+        if (dec_valid === 1'b1 && &dec_hard) made_early = 1'b1;
+      end
+    join
+    wait_core(20);
+    while (dec_valid !== 1'b1) @(negedge core_clk);
+    if (!(&dec_hard))
+      fail("reg_reset: the write of THRESHOLD after a one-cycle reset does not show at dec_hard");
+    expect_register(ADDRESS_THRESHOLD, 32'h0000_FFFF);
+    if (failures != failures_before)
+      fail("reg_reset: the outputs differ from one making of a write raised after a one-cycle reset");
+    if (made_early)
+      fail("reg_reset: a write raised after a one-cycle reset was made before the reset hold ended");
+  endtask
+
   task automatic test_reg_reset();
     for (int k = 0; k < TAPS; k++)
       preset_tap(k, tap_accumulator($urandom_range(80) - 40));
@@ -1158,6 +1240,8 @@
              acknowledged, made_unacknowledged, not_made);
     if (acknowledged == 0 || made_unacknowledged == 0 || not_made == 0)
       fail("the phases do not reach every outcome of a request in flight");
+    short_reset_after_take();
+    short_reset_then_write();
     traffic = IDLE;
     wait_core(20);
     read_all_taps();
@@ -1180,6 +1264,345 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Link-quality monitor
+  // ---------------------------------------------------------------------------
+
+  localparam logic [31:0] ID_RELEASE    = 32'h4551_0209;
+  localparam longint      SHORT_WINDOW  = 256;
+  localparam int          ALL_LOW       = BLOCK_SIZE * int'(SHORT_WINDOW);
+  localparam int          WINDOW_WAIT   = 20000;
+  localparam int          AIM_LIMIT     = 2000;
+
+  function automatic logic [31:0] monitor_word(int limit, int code);
+    return {20'd0, 4'(code), 5'd0, 3'(limit)};
+  endfunction
+
+  // Aimed cases as the model steps them. Every read and output is compared
+  // with the model, so these show that each case happened in the design too.
+  longint      access_edge   = 0;
+  logic        access_at_end = 1'b0;
+  longint      access_blocks = 0;
+  logic        dropped_valid = 1'b0;
+  int          dropped_low   = 0;
+  longint      take_edge     = 0;
+  longint      accesses_seen = 0;
+  logic [15:0] windows_seen  = '0;
+  longint      blocks_seen   = 0;
+  logic        request_seen  = 1'b0;
+
+  // An access at an edge at which the model's window count steps by one was
+  // made at that window's end
+  always @(negedge core_clk) begin
+    if (model.accesses != accesses_seen) begin
+      access_edge   = model.last_access_edge;
+      access_at_end = (model.windows === windows_seen + 16'd1);
+      access_blocks = blocks_seen;
+    end
+    if (model.east_clear === 1'b1) begin
+      dropped_valid = (expected_dec_valid === 1'b1);
+      dropped_low   = 0;
+      for (int i = 0; i < BLOCK_SIZE; i++)
+        if (int'(expected_dec_soft[3*i +: 3]) <= model.east_limit) dropped_low++;
+    end
+    accesses_seen = model.accesses;
+    windows_seen  = model.windows;
+    blocks_seen   = model.window_blocks;
+  end
+
+  always @(negedge reg_clk) begin
+    if (model.request_level === 1'b1 && !request_seen) take_edge = reg_edge;
+    request_seen = (model.request_level === 1'b1);
+  end
+
+  // First edges that work normally after each reset port rises
+  function automatic longint core_exit_edge();
+    return model.core_rise_edge + CORE_RESET_EXIT;
+  endfunction
+
+  function automatic longint reg_exit_edge();
+    return model.reg_rise_edge + REG_RESET_EXIT;
+  endfunction
+
+  task automatic expect_counts_nonzero(string when);
+    if (model.lowconf === '0 || model.windows === '0 || $isunknown({model.lowconf, model.windows}))
+      fail($sformatf("monitor: LOWCONF %0d and WINDOWS %0d %s", model.lowconf, model.windows, when));
+  endtask
+
+  // Soft values of the run, to show that every limit splits the symbols
+  logic   count_soft = 1'b0;
+  longint monitor_soft [8] = '{default: 0};
+
+  always @(negedge core_clk)
+    if (count_soft && dec_valid === 1'b1)
+      for (int i = 0; i < BLOCK_SIZE; i++) monitor_soft[dec_soft[3*i +: 3]]++;
+
+  task automatic wait_windows(int count);
+    int waited;
+
+    waited = 0;
+    while (int'(model.windows) < count) begin
+      @(negedge core_clk);
+      if (++waited > WINDOW_WAIT) begin
+        fail($sformatf("monitor: %0d windows not reached", count));
+        finish_run();
+      end
+    end
+  endtask
+
+  task automatic full_rate();
+    gaps          = 1'b0;
+    valid_percent = 100;
+    wait_core(30);
+  endtask
+
+  // Core edge of the access for a request raised now. reg_req is taken at the
+  // next rising reg_clk edge, the core's first edge after that is the first
+  // synchronizer flop, and the access is made two edges later.
+  realtime core_rise_time = 0;
+
+  always @(posedge core_clk) core_rise_time = $realtime;
+
+  function automatic longint access_edge_if_raised();
+    realtime taken;
+    taken = $realtime + REG_HALF_PS * 1ps;
+    return core_edge + longint'($floor((taken - core_rise_time) / (2 * core_half_ps * 1ps))) + 3;
+  endfunction
+
+  // Edge at which the model's current window ends, with every block valid
+  function automatic longint window_end_edge();
+    return core_edge + window_length(model.east_code) - model.window_blocks;
+  endfunction
+
+  // An access made at the edge at which a window ends, under full-rate traffic
+  task automatic access_at_window_end(logic write, logic [7:0] address, logic [31:0] data_in,
+                                      output logic [31:0] data_out);
+    longint rises_before;
+    longint target;
+    int     waited;
+
+    waited = 0;
+    do begin
+      @(negedge reg_clk);
+      if (++waited > AIM_LIMIT) begin
+        fail("monitor: no reg_clk edge found to aim an access at a window end");
+        finish_run();
+      end
+    end while (model.compare_valid !== 1'b1 || access_edge_if_raised() != window_end_edge());
+
+    target       = window_end_edge();
+    rises_before = ack_rises;
+    reg_req      = 1'b1;
+    reg_write    = write;
+    reg_addr     = address;
+    reg_wdata    = data_in;
+    wait_acknowledge(data_out);
+    wait_release();
+    if (ack_rises != rises_before + 1)
+      fail($sformatf("%0d reg_ack rises for one request", ack_rises - rises_before));
+    if (access_edge != target || !access_at_end)
+      fail($sformatf("monitor: access at edge %0d, window end aimed at %0d, coincidence %b",
+                     access_edge, target, access_at_end));
+    else
+      $display("monitor: %s of %h made at edge %0d, at which a window ends",
+               write ? "write" : "read", address, target);
+  endtask
+
+  task automatic expect_counts(logic [31:0] lowconf, logic [31:0] windows);
+    expect_register(ADDRESS_LOWCONF, lowconf);
+    expect_register(ADDRESS_WINDOWS, windows);
+  endtask
+
+  task automatic test_monitor();
+    logic [31:0] data;
+    logic [31:0] count;
+    logic [31:0] lowconf_by_limit [8];
+
+    // Register map and the new ID
+    for (int address = 0; address < ADDRESS_TAP + TAPS + 1; address++)
+      expect_register(8'(address), reset_value(8'(address)));
+    expect_register(ADDRESS_ID, ID_RELEASE);
+    check_register_fields();
+
+    // Traffic whose soft values cover 0 to 7
+    for (int k = 0; k < TAPS; k++)
+      preset_tap(k, tap_accumulator($urandom_range(60) - 30));
+    preset_tap(CENTRE_TAP, tap_accumulator(64));
+    write_register(ADDRESS_THRESHOLD, 1200);
+    write_register(ADDRESS_LEVEL, 2400);
+    write_register(ADDRESS_SOFT, 8);
+    write_register(ADDRESS_CONTROL, control_word(1'b0, 13, 0));
+    traffic    = RANDOM;
+    count_soft = 1'b1;
+    full_rate();
+
+    // Every limit on the shortest window
+    for (int limit = 0; limit < 8; limit++) begin
+      write_register(ADDRESS_MONITOR, monitor_word(limit, 0));
+      wait_windows(2);
+      read_register(ADDRESS_LOWCONF, lowconf_by_limit[limit]);
+      read_register(ADDRESS_WINDOWS, data);
+    end
+    $display("monitor: LOWCONF for limits 0 to 7: %0d %0d %0d %0d %0d %0d %0d %0d",
+             lowconf_by_limit[0], lowconf_by_limit[1], lowconf_by_limit[2],
+             lowconf_by_limit[3], lowconf_by_limit[4], lowconf_by_limit[5],
+             lowconf_by_limit[6], lowconf_by_limit[7]);
+    if (lowconf_by_limit[7] !== ALL_LOW)
+      fail($sformatf("monitor: limit 7 counts %0d, expected %0d", lowconf_by_limit[7], ALL_LOW));
+
+    // Limit from 0 to 7 in traffic, which drops the block compared at the clear
+    write_register(ADDRESS_MONITOR, monitor_word(0, 0));
+    wait_windows(1);
+    dropped_valid = 1'b0;
+    write_register(ADDRESS_MONITOR, monitor_word(7, 0));
+    if (!dropped_valid || dropped_low >= BLOCK_SIZE)
+      fail($sformatf("monitor: block beside the clear valid %b with %0d low symbols",
+                     dropped_valid, dropped_low));
+    count = 0;
+    while (count == 0) read_register(ADDRESS_WINDOWS, count);
+    expect_register(ADDRESS_LOWCONF, ALL_LOW);
+    expect_register(ADDRESS_WINDOWS, 1);
+
+    // Writes in mid-window, the window length and read-only writes
+    wait_core(128);
+    write_register(ADDRESS_MONITOR, monitor_word(4, 0));
+    if (access_blocks == 0 || access_blocks >= SHORT_WINDOW - 1)
+      fail($sformatf("monitor: write at block %0d of the window", access_blocks));
+    expect_counts(0, 0);
+    wait_windows(1);
+    write_register(ADDRESS_LOWCONF, 32'hFFFF_FFFF);
+    write_register(ADDRESS_WINDOWS, 32'hFFFF_FFFF);
+    read_register(ADDRESS_LOWCONF, data);
+    read_register(ADDRESS_WINDOWS, data);
+    expect_register(ADDRESS_MONITOR, monitor_word(4, 0));
+    write_register(ADDRESS_MONITOR, monitor_word(7, 1));
+    wait_windows(1);
+    expect_counts(2 * ALL_LOW, 1);
+
+    // Windows across gaps in adc_valid
+    gaps          = 1'b1;
+    valid_percent = 75;
+    write_register(ADDRESS_MONITOR, monitor_word(7, 0));
+    wait_windows(2);
+    expect_register(ADDRESS_LOWCONF, ALL_LOW);
+    read_register(ADDRESS_WINDOWS, data);
+    write_register(ADDRESS_MONITOR, monitor_word(3, 0));
+    wait_windows(3);
+    read_register(ADDRESS_LOWCONF, data);
+    read_register(ADDRESS_WINDOWS, data);
+
+    // Reads at the edge at which a window ends return the earlier window
+    full_rate();
+    write_register(ADDRESS_MONITOR, monitor_word(5, 0));
+    wait_windows(1);
+    access_at_window_end(1'b0, ADDRESS_LOWCONF, '0, data);
+    read_register(ADDRESS_LOWCONF, data);
+    access_at_window_end(1'b0, ADDRESS_WINDOWS, '0, count);
+    expect_register(ADDRESS_WINDOWS, count + 1);
+
+    // A write at that edge discards the ending window
+    access_at_window_end(1'b1, ADDRESS_MONITOR, monitor_word(7, 0), data);
+    expect_counts(0, 0);
+    wait_windows(1);
+    expect_counts(ALL_LOW, 1);
+
+    // Core reset alone in mid-window, after ten windows, and a read of LOWCONF
+    // in the first cycle after it
+    wait_windows(10);
+    expect_counts(ALL_LOW, 10);
+    while (model.window_blocks != SHORT_WINDOW / 2) @(negedge core_clk);
+    expect_counts_nonzero("before the core reset");
+    core_reset_fall();
+    wait_core(RESET_HOLD_CYCLES);
+    fork
+      core_reset_rise();
+      begin
+        @(posedge core_rst_n);
+        expect_register(ADDRESS_LOWCONF, 0);
+      end
+    join
+    if (access_edge != core_exit_edge())
+      fail($sformatf("monitor: read at edge %0d, core reset ends at edge %0d",
+                     access_edge, core_exit_edge()));
+    expect_register(ADDRESS_WINDOWS, 0);
+    expect_register(ADDRESS_MONITOR, MONITOR_RESET);
+
+    // The same with WINDOWS first, then with a write of MONITOR first
+    write_register(ADDRESS_MONITOR, monitor_word(7, 0));
+    wait_windows(3);
+    while (model.window_blocks != SHORT_WINDOW / 3) @(negedge core_clk);
+    expect_counts_nonzero("before the core reset");
+    core_reset_fall();
+    wait_core(RESET_HOLD_CYCLES);
+    fork
+      core_reset_rise();
+      begin
+        @(posedge core_rst_n);
+        expect_register(ADDRESS_WINDOWS, 0);
+      end
+    join
+    if (access_edge != core_exit_edge())
+      fail($sformatf("monitor: read at edge %0d, core reset ends at edge %0d",
+                     access_edge, core_exit_edge()));
+    expect_counts(0, 0);
+
+    write_register(ADDRESS_MONITOR, monitor_word(6, 0));
+    wait_windows(1);
+    while (model.window_blocks != SHORT_WINDOW - 9) @(negedge core_clk);
+    core_reset_fall();
+    wait_core(RESET_HOLD_CYCLES);
+    fork
+      core_reset_rise();
+      begin
+        @(posedge core_rst_n);
+        write_register(ADDRESS_MONITOR, monitor_word(2, 0));
+      end
+    join
+    if (access_edge != core_exit_edge())
+      fail($sformatf("monitor: write at edge %0d, core reset ends at edge %0d",
+                     access_edge, core_exit_edge()));
+    wait_windows(2);
+    read_register(ADDRESS_LOWCONF, data);
+    read_register(ADDRESS_WINDOWS, data);
+
+    // reg_clk reset alone in mid-window leaves the monitor running, and a read
+    // of LOWCONF is made in the first reg_clk cycle after it
+    write_register(ADDRESS_MONITOR, monitor_word(7, 0));
+    wait_windows(1);
+    read_register(ADDRESS_WINDOWS, count);
+    while (model.window_blocks != SHORT_WINDOW / 4) @(negedge core_clk);
+    @(negedge reg_clk);
+    #(REG_HALF_PS / 3 * 1ps);
+    reg_rst_n = 1'b0;
+    wait_reg(6);
+    fork
+      reg_reset_rise();
+      begin
+        @(posedge reg_rst_n);
+        expect_register(ADDRESS_LOWCONF, ALL_LOW);
+      end
+    join
+    if (take_edge != reg_exit_edge())
+      fail($sformatf("monitor: request taken at reg edge %0d, reset ends at %0d",
+                     take_edge, reg_exit_edge()));
+    wait_windows(int'(count) + 1);
+    read_register(ADDRESS_WINDOWS, data);
+    if (data <= count)
+      fail($sformatf("monitor: WINDOWS %0d after the reg_clk reset, %0d before", data, count));
+    expect_register(ADDRESS_MONITOR, monitor_word(7, 0));
+
+    count_soft = 1'b0;
+    $display("monitor: soft values 0 to 7: %0d %0d %0d %0d %0d %0d %0d %0d",
+             monitor_soft[0], monitor_soft[1], monitor_soft[2], monitor_soft[3],
+             monitor_soft[4], monitor_soft[5], monitor_soft[6], monitor_soft[7]);
+    foreach (monitor_soft[i])
+      if (monitor_soft[i] == 0) fail($sformatf("monitor: no soft value %0d in the run", i));
+    traffic = IDLE;
+    wait_core(20);
+    expect_register(ADDRESS_ID, ID_RELEASE);
+    read_all_taps();
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Main sequence
   // ---------------------------------------------------------------------------
 
@@ -1194,6 +1617,7 @@
       "adapt_limits":            return 20;
       "core_reset":              return 25;
       "reg_reset":               return 30;
+      "monitor":                 return 60;
       default:                   return 50;
     endcase
   endfunction
@@ -1240,6 +1664,7 @@
       "core_reset":   test_core_reset();
       "reg_reset":    test_reg_reset();
       "reset_check":  test_reset_check();
+      "monitor":      test_monitor();
       default:        fail({"unknown test ", test_name});
     endcase
     finish_run();
