--- a/rtl/spg_regs.sv
+++ b/rtl/spg_regs.sv
@@ -77,7 +77,9 @@
     .q   (done_seen)
   );
 
-  spg_sync u_flag_sync (
+  // The core's in-reset flag is copied without a reset. A fabric reset that ends while the core is
+  // still in reset then leaves the copy set, so a START in the first cycle after it is refused.
+  spg_sync #(.HAS_RESET(1'b0)) u_flag_sync (
     .clk (clk),
     .rst (rst),
     .d   (core_flag),
--- a/rtl/spg_sync.sv
+++ b/rtl/spg_sync.sv
@@ -1,9 +1,13 @@
-// Two-flop synchronizer for a level crossing between the core and fabric clocks.
+// Two-flop synchronizer for a level crossing between the core and fabric clocks. With HAS_RESET = 0
+// the stages keep sampling through the reset, so they already hold the source's level when it ends.
 module spg_sync #(
-  parameter logic RESET_VALUE = 1'b0
+  parameter logic RESET_VALUE = 1'b0,
+  parameter bit   HAS_RESET = 1'b1
 ) (
   input  logic clk,
+  // verilator lint_off UNUSEDSIGNAL
   input  logic rst,
+  // verilator lint_on UNUSEDSIGNAL
   input  logic d,
   output logic q
 );
@@ -11,11 +15,18 @@
   logic first;
   logic second;
 
-  always_ff @(posedge clk) begin
-    if (rst) begin
-      first <= RESET_VALUE;
-      second <= RESET_VALUE;
-    end else begin
+  if (HAS_RESET) begin : g_reset
+    always_ff @(posedge clk) begin
+      if (rst) begin
+        first <= RESET_VALUE;
+        second <= RESET_VALUE;
+      end else begin
+        first <= d;
+        second <= first;
+      end
+    end
+  end else begin : g_free
+    always_ff @(posedge clk) begin
       first <= d;
       second <= first;
     end
