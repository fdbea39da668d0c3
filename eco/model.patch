--- a/model/eq_model.sv
+++ b/model/eq_model.sv
@@ -25,6 +25,11 @@
   localparam int REG_RESET_ENTRY  = 4;
   localparam int REG_RESET_EXIT   = 13;
 
+  // The bridge's handshake stops from the STOP_ENTRY edge after reg_rst_n
+  // falls until the STOP_EXIT edge after it rises, which overlaps the clear
+  localparam int REG_STOP_ENTRY   = 2;
+  localparam int REG_STOP_EXIT    = 4;
+
   // Pipeline, in core edges from the edge that takes a block
   localparam int PORT_LATENCY = 5;
   localparam int UPDATE_DELAY = 8;
@@ -39,16 +44,27 @@
   localparam logic [7:0]  ADDRESS_THRESHOLD = 8'h02;
   localparam logic [7:0]  ADDRESS_LEVEL     = 8'h03;
   localparam logic [7:0]  ADDRESS_SOFT      = 8'h04;
+  localparam logic [7:0]  ADDRESS_MONITOR   = 8'h05;
+  localparam logic [7:0]  ADDRESS_LOWCONF   = 8'h06;
+  localparam logic [7:0]  ADDRESS_WINDOWS   = 8'h07;
   localparam logic [7:0]  ADDRESS_TAP       = 8'h10;
-  localparam logic [31:0] ID_VALUE          = 32'h4551_0100 | 32'(TAPS);
+  localparam logic [31:0] ID_VALUE          = 32'h4551_0200 | 32'(TAPS);
 
   // Reset values
   localparam logic [31:0] CONTROL_RESET   = 32'h0000_0060;
   localparam logic [31:0] THRESHOLD_RESET = 32'h0000_0200;
   localparam logic [31:0] LEVEL_RESET     = 32'h0000_0400;
   localparam logic [31:0] SOFT_RESET      = 32'h0000_0006;
+  localparam logic [31:0] MONITOR_RESET   = 32'h0000_0800;
   localparam int          CENTRE_RESET    = 64 * 4096;
 
+  // Shortest monitor window, 2^8 valid blocks
+  localparam int WINDOW_MIN_LOG = 8;
+
+  function automatic longint window_length(int code);
+    return longint'(1) << (code + WINDOW_MIN_LOG);
+  endfunction
+
   typedef logic [BLOCK_SIZE*6-1:0]   block_t;
   typedef logic [HISTORY_SIZE*6-1:0] history_t;
   typedef logic [TAPS*8-1:0]         taps_t;
@@ -217,6 +233,20 @@
   logic                    update_valid    [UPDATE_DELAY];
   logic [TAPS*12-1:0]      update_gradient [UPDATE_DELAY];
 
+  // Link-quality monitor. MONITOR is copied into the east one edge after it
+  // is written, together with the clear, as in the RTL.
+  int          monitor_limit;
+  int          monitor_code;
+  int          east_limit;
+  int          east_code;
+  logic        east_clear;
+  logic        compare_valid;
+  int          compare_count;
+  longint      window_blocks;
+  longint      window_count;
+  logic [28:0] lowconf;
+  logic [15:0] windows;
+
   // Core side of the bridge
   logic        request_sync1;
   logic        request_sync2;
@@ -303,6 +333,12 @@
     return !(core_rise_seen && core_edges - core_rise_edge >= CORE_RESET_EXIT);
   endfunction
 
+  function automatic logic reg_stopped();
+    if (!reg_fall_seen || reg_edges - reg_fall_edge < REG_STOP_ENTRY)
+      return 1'b0;
+    return !(reg_rise_seen && reg_edges - reg_rise_edge >= REG_STOP_EXIT);
+  endfunction
+
   function automatic logic reg_in_reset();
     if (!reg_fall_seen || reg_edges - reg_fall_edge < REG_RESET_ENTRY)
       return 1'b0;
@@ -322,6 +358,9 @@
       ADDRESS_THRESHOLD: return {16'd0, 16'(threshold)};
       ADDRESS_LEVEL:     return {16'd0, 16'(level)};
       ADDRESS_SOFT:      return {28'd0, 4'(soft_shift)};
+      ADDRESS_MONITOR:   return {20'd0, 4'(monitor_code), 5'd0, 3'(monitor_limit)};
+      ADDRESS_LOWCONF:   return {3'd0, lowconf};
+      ADDRESS_WINDOWS:   return {16'd0, windows};
       default:           return '0;
     endcase
   endfunction
@@ -335,6 +374,17 @@
     level      = int'(LEVEL_RESET[15:0]);
     soft_shift = int'(SOFT_RESET[3:0]);
     history    = '0;
+    monitor_limit = int'(MONITOR_RESET[2:0]);
+    monitor_code  = int'(MONITOR_RESET[11:8]);
+    east_limit    = monitor_limit;
+    east_code     = monitor_code;
+    east_clear    = 1'b0;
+    compare_valid = 1'b0;
+    compare_count = 0;
+    window_blocks = 0;
+    window_count  = 0;
+    lowconf       = '0;
+    windows       = '0;
     foreach (output_valid[i]) begin
       output_valid[i] = 1'b0;
       output_hard[i]  = '0;
@@ -351,6 +401,45 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Link-quality monitor edge
+  // ---------------------------------------------------------------------------
+
+  // Takes the ports and MONITOR as they were before the edge
+  task automatic monitor_edge(logic monitor_write, int limit_before, int code_before,
+                              logic valid_before, logic [BLOCK_SIZE*3-1:0] soft_before);
+    int low;
+
+    // Window sum, with the clear over everything
+    if (east_clear) begin
+      window_count  = 0;
+      window_blocks = 0;
+      lowconf       = '0;
+      windows       = '0;
+    end else if (compare_valid) begin
+      if (window_blocks == window_length(east_code) - 1) begin
+        lowconf       = 29'(window_count + compare_count);
+        windows       = windows + 1'b1;
+        window_count  = 0;
+        window_blocks = 0;
+      end else begin
+        window_count  += longint'(compare_count);
+        window_blocks += 1;
+      end
+    end
+
+    // Compare stage, which drops the block beside the clear
+    low = 0;
+    for (int i = 0; i < BLOCK_SIZE; i++)
+      if (int'(soft_before[3*i +: 3]) <= east_limit) low++;
+    compare_valid = valid_before && !east_clear;
+    compare_count = low;
+
+    east_limit = limit_before;
+    east_code  = code_before;
+    east_clear = monitor_write;
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Core clock edge
   // ---------------------------------------------------------------------------
 
@@ -367,12 +456,18 @@
     logic [BLOCK_SIZE-1:0]   new_hard;
     logic [BLOCK_SIZE*3-1:0] new_soft;
     logic [TAPS*12-1:0]      new_gradient;
+    logic     monitor_write;
+    int       limit_before;
+    int       code_before;
 
     accumulator_before = accumulator;
     freeze_before = freeze;
     step_before   = step;
     leak_before   = leak_shift;
     foreach (preset[k]) preset[k] = 1'b0;
+    monitor_write = 1'b0;
+    limit_before  = monitor_limit;
+    code_before   = monitor_code;
 
     // Register access, reading the state from before the edge
     if (request_sync2 && !acknowledge_level) begin
@@ -391,6 +486,11 @@
           ADDRESS_THRESHOLD: threshold  = int'(held_data[15:0]);
           ADDRESS_LEVEL:     level      = int'(held_data[15:0]);
           ADDRESS_SOFT:      soft_shift = int'(held_data[3:0]);
+          ADDRESS_MONITOR: begin
+            monitor_limit = int'(held_data[2:0]);
+            monitor_code  = int'(held_data[11:8]);
+            monitor_write = 1'b1;
+          end
           default: ;
         endcase
       end
@@ -426,6 +526,8 @@
       history      = next_history(adc_data);
     end
 
+    monitor_edge(monitor_write, limit_before, code_before, dec_valid, dec_soft);
+
     // Pipelines
     dec_valid = output_valid[PORT_LATENCY-1];
     dec_hard  = output_hard[PORT_LATENCY-1];
@@ -468,6 +570,7 @@
 
   always @(posedge reg_clk) begin
     logic idle;
+    logic open;
 
     reg_edges++;
     if (reg_in_reset()) begin
@@ -476,18 +579,19 @@
       reg_rdata     = '0;
       reg_known     = 1'b1;
     end else if (reg_known) begin
+      open = !reg_stopped();
       idle = !request_level && !acknowledge_sync2 && !reg_ack;
 
-      if (reg_ack && !reg_req) begin
+      if (reg_ack && !(reg_req && open)) begin
         reg_ack   = 1'b0;
         reg_rdata = '0;
-      end else if (!reg_ack && request_level && acknowledge_sync2) begin
+      end else if (!reg_ack && request_level && acknowledge_sync2 && open) begin
         reg_ack       = 1'b1;
         reg_rdata     = held_write ? '0 : read_value;
         request_level = 1'b0;
       end
 
-      if (idle && reg_req) begin
+      if (idle && reg_req && open) begin
         request_level = 1'b1;
         held_write    = reg_write;
         held_address  = reg_addr;
