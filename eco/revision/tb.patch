diff --git a/tb/plcrx_lane_tb.sv b/tb/plcrx_lane_tb.sv
index 797d43a..4f10988 100644
--- a/tb/plcrx_lane_tb.sv
+++ b/tb/plcrx_lane_tb.sv
@@ -52,6 +52,9 @@ module plcrx_lane_tb;
   localparam logic [11:0] REG_TONEMAPS  = 12'h200;
   localparam logic [31:0] ID_VALUE      = 32'h504C_5258;
 
+  // Release of the layout, major number in PARAMS[15:12] and minor in [11:8]
+  localparam logic [7:0]  EXPECTED_REVISION = 8'h13;
+
   typedef enum int {
     REGISTER_RW,
     REGISTER_ID,
@@ -404,9 +407,13 @@ module plcrx_lane_tb;
       REGISTER_ID:
         if (data !== ID_VALUE)
           fail($sformatf("ID read 0x%08h", data));
-      REGISTER_PARAMS:
-        if (data[31:8] !== '0 || !(data[7:0] inside {8'd8, 8'd16, 8'd32}))
+      REGISTER_PARAMS: begin
+        if (data[15:12] !== EXPECTED_REVISION[7:4] || data[11:8] !== EXPECTED_REVISION[3:0])
+          fail($sformatf("PARAMS read 0x%08h: revision %0d.%0d in [15:8], expected %0d.%0d", data,
+                         data[15:12], data[11:8], EXPECTED_REVISION[7:4], EXPECTED_REVISION[3:0]));
+        if (data[31:16] !== '0 || !(data[7:0] inside {8'd8, 8'd16, 8'd32}))
           fail($sformatf("PARAMS read 0x%08h", data));
+      end
       REGISTER_COUNTER, REGISTER_NOISE:
         if (data[31:16] !== '0 || (lane_quiet && data !== '0))
           fail($sformatf("0x%03h read 0x%08h%s", address, data, lane_quiet ? " with no samples offered" : ""));
@@ -1132,6 +1139,17 @@ module plcrx_lane_tb;
   // ==========================================================================
   // Steps of the runs
   // ==========================================================================
+  // Release number, read once before any traffic
+  task automatic check_revision();
+    logic [31:0] data;
+    logic        error;
+    ahb_read(REG_PARAMS, data, error);
+    if (error !== 1'b0)
+      fail("PARAMS read after power-up did not complete");
+    else
+      $display("revision %0d.%0d", data[15:12], data[11:8]);
+  endtask
+
   task automatic configure();
     logic [31:0] data;
     logic        error;
@@ -1627,6 +1645,7 @@ module plcrx_lane_tb;
     $display("test %s, case %s, seed %0d, clk period %0.3f ns", test_name, case_name, seed, period_ns);
 
     power_up();
+    check_revision();
 
     case (test_name)
       "workload":
diff --git a/tb/unit/ahb_bridge_tb.sv b/tb/unit/ahb_bridge_tb.sv
index ae43c05..26992ea 100644
--- a/tb/unit/ahb_bridge_tb.sv
+++ b/tb/unit/ahb_bridge_tb.sv
@@ -346,6 +346,8 @@ module ahb_bridge_tb;
   // ==========================================================================
   localparam logic [31:0] ID_VALUE  = 32'h504C_5258;
   localparam int          ACS_UNITS = 16;
+  // Release of the layout, major number in PARAMS[15:12] and minor in [11:8]
+  localparam logic [7:0]  REVISION  = 8'h13;
 
   logic [31:0] model_word  [1024];
   int unsigned model_count [8];
@@ -370,7 +372,7 @@ module ahb_bridge_tb;
 
   function automatic logic [31:0] expected_read(input logic [11:0] addr);
     if (addr[11:2] == 10'h000) return ID_VALUE;
-    if (addr[11:2] == 10'h001) return 32'(ACS_UNITS);
+    if (addr[11:2] == 10'h001) return {16'd0, REVISION, 8'(ACS_UNITS)};
     if (is_counter(addr)) return model_count[addr[4:2]];
     if (addr[11:7] == 5'b0_0010 && addr[4:2] == 3'd4) return {16'd0, noise_level[addr[6:5]]};
     return model_word[addr[11:2]] & rw_mask(addr);
