--- a/tb/scutum_spgemm_tb.sv
+++ b/tb/scutum_spgemm_tb.sv
@@ -616,6 +616,34 @@
     fabric_rst_n = !apply;
     repeat (6) @(posedge fabric_clk);
     #0.3;
+    if (apply) begin
+      // Core released first. The fabric side still counts the core as in reset for about ten core
+      // cycles after the release, which covers a START half a fabric period later.
+      core_rst_n = 1'b1;
+      #(fabric_period / 2);
+      fabric_rst_n = 1'b1;
+      refused_start("core released first", 1'b0);
+
+      // Fabric reset alone while the core runs
+      wait_core_ready();
+      hold_fabric_reset();
+      fabric_rst_n = 1'b1;
+      first_status_read(32'h0, "after a fabric reset alone");
+
+      // Fabric released first
+      @(posedge core_clk);
+      #(core_period * 0.4);
+      core_rst_n = 1'b0;
+      hold_fabric_reset();
+      fabric_rst_n = 1'b1;
+      first_status_read(32'h1 << CORE_IN_RESET, "with the core held in reset");
+      hold_fabric_reset();
+      fabric_rst_n = 1'b1;
+      refused_start("fabric released first", 1'b1);
+
+      // Reset the fabric once more, so that a START taken in error leaves nothing behind for the run
+      hold_fabric_reset();
+    end
     fabric_rst_n = 1'b1;
     repeat (4) @(posedge core_clk);
     #(core_period * 0.4);
@@ -623,6 +651,47 @@
     repeat (4) @(posedge fabric_clk);
   endtask
 
+  // Drops fabric_rst_n between edges and leaves it low
+  task automatic hold_fabric_reset();
+    @(posedge fabric_clk);
+    #(fabric_period * 0.3);
+    fabric_rst_n = 1'b0;
+    repeat (3) @(posedge fabric_clk);
+    #(fabric_period * 0.4);
+  endtask
+
+  // Driven at once after fabric_rst_n rises, so that the address phase meets the first cycle
+  task automatic first_status_read(input logic [31:0] expected, input string name);
+    logic [31:0] rdata;
+    logic        error;
+    logic        aborted;
+
+    u_ahb.transfer(1'b0, STATUS, 32'h0, 3'b010, 1'b0, rdata, error, aborted);
+    if (error || aborted || rdata !== expected) begin
+      fail($sformatf("STATUS in the first cycle %s reads %h, expected %h", name, rdata, expected));
+    end
+  endtask
+
+  // START in the first cycle after fabric_rst_n rises, while the fabric side counts the core as in
+  // reset: an ERROR response, and no job
+  task automatic refused_start(input string name, input logic core_held);
+    logic [31:0] rdata;
+    logic [31:0] status;
+    logic        error;
+    logic        aborted;
+
+    u_ahb.transfer(1'b1, CONTROL, 32'h1, 3'b010, 1'b0, rdata, error, aborted);
+    if (!error || aborted) begin
+      fail($sformatf("%s: START in the first cycle after the fabric reset was not refused", name));
+    end
+    repeat (4) @(posedge fabric_clk);
+    reg_read(STATUS, status);
+    if ((status & ~(32'h1 << CORE_IN_RESET)) != 0 || (core_held && !status[CORE_IN_RESET])) begin
+      fail($sformatf("%s: STATUS %h after the START", name, status));
+    end
+    reg_expect(IRQ_STATUS, 32'h0, $sformatf("%s: IRQ_STATUS after the START", name));
+  endtask
+
   // Drops core_rst_n between edges
   task automatic core_reset_pulse(input int cycles);
     @(posedge core_clk);
