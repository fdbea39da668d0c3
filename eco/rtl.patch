diff -ruN a/rtl/eq_core_reset.sv b/rtl/eq_core_reset.sv
--- a/rtl/eq_core_reset.sv
+++ b/rtl/eq_core_reset.sv
@@ -13,7 +13,8 @@
   input  logic test_mode,
   output logic tile_rst_n,
   output logic logic_rst_n,
-  output logic bridge_rst_n
+  output logic bridge_rst_n,
+  output logic bridge_open
 );
 
   localparam int CORE_COUNT_W = $clog2(CORE_RESET_HOLD);
@@ -28,6 +29,7 @@
   logic [RESET_DEPTH-1:0]  core_pipe;
 
   logic                    reg_sync_rst_n;
+  logic                    reg_first_rst_n;
   logic [REG_COUNT_W-1:0]  reg_hold_count;
   logic                    reg_hold_done;
 
@@ -36,10 +38,11 @@
   // ---------------------------------------------------------------------------
 
   eq_reset_sync u_core_sync (
-    .clk       (core_clk),
-    .rst_n_in  (core_rst_n),
-    .test_mode (test_mode),
-    .rst_n_out (core_sync_rst_n)
+    .clk         (core_clk),
+    .rst_n_in    (core_rst_n),
+    .test_mode   (test_mode),
+    .rst_n_out   (core_sync_rst_n),
+    .rst_n_first ()
   );
 
   // Hold after release
@@ -69,10 +72,11 @@
   // ---------------------------------------------------------------------------
 
   eq_reset_sync u_reg_sync (
-    .clk       (reg_clk),
-    .rst_n_in  (reg_rst_n),
-    .test_mode (test_mode),
-    .rst_n_out (reg_sync_rst_n)
+    .clk         (reg_clk),
+    .rst_n_in    (reg_rst_n),
+    .test_mode   (test_mode),
+    .rst_n_out   (reg_sync_rst_n),
+    .rst_n_first (reg_first_rst_n)
   );
 
   // Hold after release
@@ -88,4 +92,10 @@
 
   assign bridge_rst_n = reg_hold_done;
 
+  // The bridge is cleared only at the fourth edge after reg_rst_n falls, when
+  // a short reset may have ended at the port already. Its handshake stops
+  // from the edge after the first plain stage sees the reset, so that it
+  // neither takes a new request nor completes a cut one in between.
+  assign bridge_open = reg_first_rst_n;
+
 endmodule
diff -ruN a/rtl/eq_pkg.sv b/rtl/eq_pkg.sv
--- a/rtl/eq_pkg.sv
+++ b/rtl/eq_pkg.sv
@@ -31,6 +31,14 @@
   localparam int SETTING_W    = 16;
   localparam int SHIFT_W      = 4;
 
+  // Link-quality monitor
+  localparam int LIMIT_W        = 3;
+  localparam int CODE_W         = 4;
+  localparam int WINDOW_MIN_LOG = 8;
+  localparam int BLOCKS_W       = WINDOW_MIN_LOG + (1 << CODE_W) - 1;
+  localparam int COUNT_W        = 29;
+  localparam int WINDOWS_W      = 16;
+
   // Register port
   localparam int ADDR_W       = 8;
   localparam int DATA_W       = 32;
@@ -51,10 +59,13 @@
   localparam logic [ADDR_W-1:0] ADDR_THRESHOLD = 8'h02;
   localparam logic [ADDR_W-1:0] ADDR_LEVEL     = 8'h03;
   localparam logic [ADDR_W-1:0] ADDR_SOFT      = 8'h04;
+  localparam logic [ADDR_W-1:0] ADDR_MONITOR   = 8'h05;
+  localparam logic [ADDR_W-1:0] ADDR_LOWCONF   = 8'h06;
+  localparam logic [ADDR_W-1:0] ADDR_WINDOWS   = 8'h07;
   localparam logic [ADDR_W-1:0] ADDR_TAP_BASE  = 8'h10;
 
   // Register reset values
-  localparam logic [DATA_W-1:0]    ID_VALUE        = {16'h4551, 8'h01, 8'(TAPS)};
+  localparam logic [DATA_W-1:0]    ID_VALUE        = {16'h4551, 8'h02, 8'(TAPS)};
   localparam logic                 FREEZE_RESET    = 1'b0;
   localparam logic [SHIFT_W-1:0]   STEP_RESET      = 4'd6;
   localparam logic [SHIFT_W-1:0]   LEAK_RESET      = 4'd0;
@@ -62,5 +73,7 @@
   localparam logic [SETTING_W-1:0] LEVEL_RESET     = 16'd1024;
   localparam logic [SHIFT_W-1:0]   SOFT_RESET      = 4'd6;
   localparam logic [TAP_W-1:0]     MAIN_TAP_RESET  = 8'd64;
+  localparam logic [LIMIT_W-1:0]   MONITOR_LIMIT_RESET = 3'd0;
+  localparam logic [CODE_W-1:0]    MONITOR_CODE_RESET  = 4'd8;
 
 endpackage
diff -ruN a/rtl/eq_quality_monitor.sv b/rtl/eq_quality_monitor.sv
--- a/rtl/eq_quality_monitor.sv
+++ b/rtl/eq_quality_monitor.sv
@@ -0,0 +1,126 @@
+// =============================================================================
+// eq_quality_monitor.sv
+// Count of low-confidence symbols per window
+// =============================================================================
+
+module eq_quality_monitor
+  import eq_pkg::*;
+(
+  input  logic                     clk,
+  input  logic                     rst_n,
+  input  logic                     scan_en,
+  input  logic                     sym_valid,
+  input  logic [BLOCK*SOFT_W-1:0]  sym_soft,
+  input  logic [LIMIT_W-1:0]       monitor_limit,
+  input  logic [CODE_W-1:0]        monitor_code,
+  input  logic                     monitor_write,
+  input  logic [ADDR_W-1:0]        access_addr,
+  output logic [DATA_W-1:0]        read_data
+);
+
+  localparam int POP_W = $clog2(BLOCK + 1);
+
+  logic [LIMIT_W-1:0]       limit;
+  logic [CODE_W-1:0]        code;
+  logic                     clear;
+  logic [BLOCK-1:0]         low;
+  logic [POP_W-1:0]         low_count;
+  logic [POP_W-1:0]         stage_count;
+  logic                     stage_valid;
+  logic [BLOCKS_W-1:0]      window_mask;
+  logic [BLOCKS_W-1:0]      block_count;
+  logic                     window_end;
+  logic [COUNT_W-1:0]       running_count;
+  logic [COUNT_W-1:0]       window_total;
+  logic [COUNT_W-1:0]       lowconf;
+  logic [WINDOWS_W-1:0]     windows;
+  logic                     result_enable;
+  logic                     result_clk;
+
+  // MONITOR, delayed once into the east
+  // The write is delayed with it, so that the clear and the new limit reach
+  // the compare stage at the same edge.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      limit <= MONITOR_LIMIT_RESET;
+      code  <= MONITOR_CODE_RESET;
+      clear <= 1'b0;
+    end else begin
+      limit <= monitor_limit;
+      code  <= monitor_code;
+      clear <= monitor_write;
+    end
+  end
+
+  // Stage 1: compares and population count
+  always_comb begin
+    low_count = '0;
+    for (int k = 0; k < BLOCK; k++) begin
+      low[k]    = sym_soft[k*SOFT_W +: SOFT_W] <= limit;
+      low_count = low_count + POP_W'(low[k]);
+    end
+  end
+
+  // The block compared at the clear's edge used the old limit, so it is dropped
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      stage_valid <= 1'b0;
+      stage_count <= '0;
+    end else begin
+      stage_valid <= sym_valid & ~clear;
+      stage_count <= low_count;
+    end
+  end
+
+  // Stage 2: window sum and block count
+  for (genvar k = 0; k < BLOCKS_W; k++) begin : g_mask
+    assign window_mask[k] = k < WINDOW_MIN_LOG + 32'(code);
+  end
+
+  assign window_end   = stage_valid & (&(block_count | ~window_mask));
+  assign window_total = running_count + COUNT_W'(stage_count);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || clear) begin
+      running_count <= '0;
+      block_count   <= '0;
+    end else if (window_end) begin
+      running_count <= '0;
+      block_count   <= '0;
+    end else if (stage_valid) begin
+      running_count <= window_total;
+      block_count   <= block_count + 1'b1;
+    end
+  end
+
+  // LOWCONF and WINDOWS load only at a window's end, on a clear or in reset
+  assign result_enable = window_end | clear | ~rst_n;
+
+  eq_clock_gate u_result_gate (
+    .clk         (clk),
+    .enable      (result_enable),
+    .test_enable (scan_en),
+    .gated_clk   (result_clk)
+  );
+
+  always_ff @(posedge result_clk) begin
+    if (!rst_n || clear) begin
+      lowconf <= '0;
+      windows <= '0;
+    end else begin
+      lowconf <= window_total;
+      windows <= windows + 1'b1;
+    end
+  end
+
+  // Read data, zero but at LOWCONF and WINDOWS
+  always_comb begin
+    read_data = '0;
+    case (access_addr)
+      ADDR_LOWCONF: read_data[COUNT_W-1:0]   = lowconf;
+      ADDR_WINDOWS: read_data[WINDOWS_W-1:0] = windows;
+      default:      read_data = '0;
+    endcase
+  end
+
+endmodule
diff -ruN a/rtl/eq_reg_block.sv b/rtl/eq_reg_block.sv
--- a/rtl/eq_reg_block.sv
+++ b/rtl/eq_reg_block.sv
@@ -22,12 +22,18 @@
   output logic [SETTING_W-1:0]        level,
   output logic [SHIFT_W-1:0]          soft_shift,
   output logic [TAPS-1:0]             preset,
-  output logic [ACC_W-1:0]            preset_value
+  output logic [ACC_W-1:0]            preset_value,
+  output logic [LIMIT_W-1:0]          monitor_limit,
+  output logic [CODE_W-1:0]           monitor_code,
+  output logic                        monitor_write,
+  input  logic [DATA_W-1:0]           monitor_read_data
 );
 
   localparam int FREEZE_BIT = 0;
   localparam int STEP_LSB   = 4;
   localparam int LEAK_LSB   = 8;
+  localparam int LIMIT_LSB  = 0;
+  localparam int CODE_LSB   = 8;
 
   logic write_strobe;
   logic write_control;
@@ -40,6 +46,9 @@
   logic control_clk;
   logic threshold_clk;
   logic level_clk;
+  logic monitor_enable;
+  logic monitor_clk;
+  logic [DATA_W-1:0] own_read_data;
 
   // Write decode
   assign write_strobe    = access & access_write;
@@ -47,6 +56,7 @@
   assign write_threshold = write_strobe & (access_addr == ADDR_THRESHOLD);
   assign write_level     = write_strobe & (access_addr == ADDR_LEVEL);
   assign write_soft      = write_strobe & (access_addr == ADDR_SOFT);
+  assign monitor_write   = write_strobe & (access_addr == ADDR_MONITOR);
 
   for (genvar k = 0; k < TAPS; k++) begin : g_preset
     assign preset[k] = write_strobe & (access_addr == ADDR_TAP_BASE + ADDR_W'(k));
@@ -121,35 +131,62 @@
     end
   end
 
+  // MONITOR
+  assign monitor_enable = monitor_write | ~rst_n;
+
+  eq_clock_gate u_monitor_gate (
+    .clk         (clk),
+    .enable      (monitor_enable),
+    .test_enable (scan_en),
+    .gated_clk   (monitor_clk)
+  );
+
+  always_ff @(posedge monitor_clk) begin
+    if (!rst_n) begin
+      monitor_limit <= MONITOR_LIMIT_RESET;
+      monitor_code  <= MONITOR_CODE_RESET;
+    end else begin
+      monitor_limit <= access_wdata[LIMIT_LSB +: LIMIT_W];
+      monitor_code  <= access_wdata[CODE_LSB +: CODE_W];
+    end
+  end
+
   // Read multiplexer
   always_comb begin
-    read_data = '0;
+    own_read_data = '0;
     case (access_addr)
       ADDR_ID: begin
-        read_data = ID_VALUE;
+        own_read_data = ID_VALUE;
       end
       ADDR_CONTROL: begin
-        read_data[FREEZE_BIT]          = freeze;
-        read_data[STEP_LSB +: SHIFT_W] = step;
-        read_data[LEAK_LSB +: SHIFT_W] = leak_shift;
+        own_read_data[FREEZE_BIT]          = freeze;
+        own_read_data[STEP_LSB +: SHIFT_W] = step;
+        own_read_data[LEAK_LSB +: SHIFT_W] = leak_shift;
       end
       ADDR_THRESHOLD: begin
-        read_data[SETTING_W-1:0] = threshold;
+        own_read_data[SETTING_W-1:0] = threshold;
       end
       ADDR_LEVEL: begin
-        read_data[SETTING_W-1:0] = level;
+        own_read_data[SETTING_W-1:0] = level;
       end
       ADDR_SOFT: begin
-        read_data[SHIFT_W-1:0] = soft_shift;
+        own_read_data[SHIFT_W-1:0] = soft_shift;
+      end
+      ADDR_MONITOR: begin
+        own_read_data[LIMIT_LSB +: LIMIT_W] = monitor_limit;
+        own_read_data[CODE_LSB +: CODE_W]   = monitor_code;
       end
       default: begin
         for (int k = 0; k < TAPS; k++) begin
           if (access_addr == ADDR_TAP_BASE + ADDR_W'(k)) begin
-            read_data = DATA_W'(signed'(accumulator[k]));
+            own_read_data = DATA_W'(signed'(accumulator[k]));
           end
         end
       end
     endcase
   end
 
+  // The monitor's read data is zero but at its own addresses
+  assign read_data = own_read_data | monitor_read_data;
+
 endmodule
diff -ruN a/rtl/eq_reg_bridge.sv b/rtl/eq_reg_bridge.sv
--- a/rtl/eq_reg_bridge.sv
+++ b/rtl/eq_reg_bridge.sv
@@ -8,6 +8,7 @@
 (
   input  logic              reg_clk,
   input  logic              reg_rst_n,
+  input  logic              reg_open,
   input  logic              reg_req,
   input  logic              reg_write,
   input  logic [ADDR_W-1:0] reg_addr,
@@ -26,6 +27,8 @@
 
   logic              request_level;
   logic              ack_seen;
+  logic              request_open;
+  logic              ack_open;
   logic              take;
   logic              complete;
   logic              release_ack;
@@ -47,10 +50,15 @@
 
   // Handshake
   // A request is taken only when the core acknowledge is seen low, so that a
-  // late acknowledge of an earlier request cannot complete it.
-  assign take        = reg_rst_n & reg_req & ~request_level & ~reg_ack & ~ack_seen;
-  assign complete    = request_level & ack_seen;
-  assign release_ack = reg_ack & ~reg_req;
+  // late acknowledge of an earlier request cannot complete it. While reg_open
+  // is low, ahead of this side's own clear, the request and the acknowledge
+  // are both masked, so nothing is taken or completed and reg_ack falls.
+  assign request_open = reg_req & reg_open;
+  assign ack_open     = ack_seen & reg_open;
+
+  assign take        = reg_rst_n & request_open & ~request_level & ~reg_ack & ~ack_open;
+  assign complete    = request_level & ack_open;
+  assign release_ack = reg_ack & ~request_open;
 
   always_ff @(posedge reg_clk) begin
     if (!reg_rst_n) begin
diff -ruN a/rtl/eq_reset_sync.sv b/rtl/eq_reset_sync.sv
--- a/rtl/eq_reset_sync.sv
+++ b/rtl/eq_reset_sync.sv
@@ -7,7 +7,8 @@
   input  logic clk,
   input  logic rst_n_in,
   input  logic test_mode,
-  output logic rst_n_out
+  output logic rst_n_out,
+  output logic rst_n_first
 );
 
   logic async_stage1;
@@ -35,4 +36,7 @@
   // Test bypass
   assign rst_n_out = test_mode ? rst_n_in : sync_stage2;
 
+  // First plain stage, for logic that must stop ahead of the reset
+  assign rst_n_first = sync_stage1;
+
 endmodule
diff -ruN a/rtl/eq_top.sv b/rtl/eq_top.sv
--- a/rtl/eq_top.sv
+++ b/rtl/eq_top.sv
@@ -33,6 +33,7 @@
   logic tile_rst_n;
   logic logic_rst_n;
   logic bridge_rst_n;
+  logic bridge_open;
 
   // Samples
   logic                                  window_valid;
@@ -76,6 +77,12 @@
   logic [SETTING_W-1:0] level;
   logic [SHIFT_W-1:0]   soft_shift;
 
+  // Link-quality monitor
+  logic [LIMIT_W-1:0]   monitor_limit;
+  logic [CODE_W-1:0]    monitor_code;
+  logic                 monitor_write;
+  logic [DATA_W-1:0]    monitor_read_data;
+
   // ---------------------------------------------------------------------------
   // Resets
   // ---------------------------------------------------------------------------
@@ -88,7 +95,8 @@
     .test_mode    (test_mode),
     .tile_rst_n   (tile_rst_n),
     .logic_rst_n  (logic_rst_n),
-    .bridge_rst_n (bridge_rst_n)
+    .bridge_rst_n (bridge_rst_n),
+    .bridge_open  (bridge_open)
   );
 
   // ---------------------------------------------------------------------------
@@ -190,6 +198,7 @@
   eq_reg_bridge u_reg_bridge (
     .reg_clk      (reg_clk),
     .reg_rst_n    (bridge_rst_n),
+    .reg_open     (bridge_open),
     .reg_req      (reg_req),
     .reg_write    (reg_write),
     .reg_addr     (reg_addr),
@@ -207,23 +216,41 @@
   );
 
   eq_reg_block u_reg_block (
-    .clk          (core_clk),
-    .rst_n        (logic_rst_n),
-    .scan_en      (scan_en),
-    .access       (access),
-    .access_write (access_write),
-    .access_addr  (access_addr),
-    .access_wdata (access_wdata),
-    .read_data    (read_data),
-    .accumulator  (accumulator),
-    .freeze       (freeze),
-    .step         (step),
-    .leak_shift   (leak_shift),
-    .threshold    (threshold),
-    .level        (level),
-    .soft_shift   (soft_shift),
-    .preset       (preset),
-    .preset_value (preset_value)
+    .clk               (core_clk),
+    .rst_n             (logic_rst_n),
+    .scan_en           (scan_en),
+    .access            (access),
+    .access_write      (access_write),
+    .access_addr       (access_addr),
+    .access_wdata      (access_wdata),
+    .read_data         (read_data),
+    .accumulator       (accumulator),
+    .freeze            (freeze),
+    .step              (step),
+    .leak_shift        (leak_shift),
+    .threshold         (threshold),
+    .level             (level),
+    .soft_shift        (soft_shift),
+    .preset            (preset),
+    .preset_value      (preset_value),
+    .monitor_limit     (monitor_limit),
+    .monitor_code      (monitor_code),
+    .monitor_write     (monitor_write),
+    .monitor_read_data (monitor_read_data)
+  );
+
+  // East of the spine, beside the output register
+  eq_quality_monitor u_quality_monitor (
+    .clk           (core_clk),
+    .rst_n         (logic_rst_n),
+    .scan_en       (scan_en),
+    .sym_valid     (dec_valid),
+    .sym_soft      (dec_soft),
+    .monitor_limit (monitor_limit),
+    .monitor_code  (monitor_code),
+    .monitor_write (monitor_write),
+    .access_addr   (access_addr),
+    .read_data     (monitor_read_data)
   );
 
   // ---------------------------------------------------------------------------
