diff --git a/design.json b/design.json
index 449b56a..81827d3 100644
--- a/design.json
+++ b/design.json
@@ -5,6 +5,7 @@
     "rtl/sram_256x32.sv",
     "rtl/sram_1024x8.sv",
     "rtl/clock_gate.sv",
+    "rtl/revision_tie.sv",
     "rtl/sync_bit.sv",
     "rtl/reset_sync.sv",
     "rtl/ahb_bridge.sv",
diff --git a/rtl/register_file.sv b/rtl/register_file.sv
index b7d0331..3867a02 100644
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -52,6 +52,9 @@ module register_file #(
   localparam logic [11:2] WORD_PARAMS = 10'h001;
   localparam logic [31:0] ID_VALUE    = 32'h504C_5258;
 
+  // Release 1.3, major and minor number
+  localparam logic [7:0]  REVISION    = 8'h13;
+
   localparam logic [2:0] REG_BAND     = 3'd0;
   localparam logic [2:0] REG_HEADER   = 3'd1;
   localparam logic [2:0] REG_ESTIMATE = 3'd2;
@@ -325,6 +328,13 @@ module register_file #(
   end
 
   logic [31:0] read_value;
+  logic [7:0]  revision;
+
+  revision_tie #(
+    .VALUE (REVISION)
+  ) u_revision (
+    .value (revision)
+  );
 
   always_comb begin
     read_value = 32'd0;
@@ -332,7 +342,7 @@ module register_file #(
       read_value = ID_VALUE;
     end
     if (reg_addr == WORD_PARAMS) begin
-      read_value = {24'd0, 8'(ACS_UNITS)};
+      read_value = {16'd0, revision, 8'(ACS_UNITS)};
     end
     if (counter_group) begin
       read_value = {16'd0, count[reg_addr[4:2]]};
diff --git a/rtl/revision_tie.sv b/rtl/revision_tie.sv
new file mode 100644
index 0000000..59b93f0
--- /dev/null
+++ b/rtl/revision_tie.sv
@@ -0,0 +1,26 @@
+// ============================================================================
+// revision_tie.sv : release number from one tie cell a bit
+// ============================================================================
+
+module revision_tie #(
+  parameter logic [7:0] VALUE = 8'h00
+) (
+  output logic [7:0] value
+);
+
+  // Each bit has a tie cell of its own, so that a metal-only change can move
+  // one bit's net from the cell's LO pin to its HI pin and back
+  for (genvar index = 0; index < 8; index++) begin : g_bit
+    logic high;
+    logic low;
+
+    (* keep *)
+    sky130_fd_sc_hd__conb_1 u_cell (
+      .HI (high),
+      .LO (low)
+    );
+
+    assign value[index] = VALUE[index] ? high : low;
+  end
+
+endmodule
