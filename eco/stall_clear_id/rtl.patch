diff -ru a/rtl/psc_pkg.sv b/rtl/psc_pkg.sv
--- a/rtl/psc_pkg.sv
+++ b/rtl/psc_pkg.sv
@@ -46,6 +46,7 @@
   localparam int RESULT_LATENCY = 6;
 
   // Register map
-  localparam logic [31:0] ID_VALUE = 32'h5053_4301;
+  // ID[7:0] is the metal revision: 0x01 in the base layers, 0x02 from release 1.2
+  localparam logic [31:0] ID_VALUE = 32'h5053_4302;
 
 endpackage
diff -ru a/rtl/psc_spine.sv b/rtl/psc_spine.sv
--- a/rtl/psc_spine.sv
+++ b/rtl/psc_spine.sv
@@ -267,11 +267,20 @@
     end
   end
 
+  // The readies at an edge were loaded with ~hold one edge before it, so a
+  // stall at edge e is the clear's own when hold was high at edge e-1. Such
+  // stalls are not counted.
+  logic clear_seen;
+
+  always_ff @(posedge clk) begin
+    clear_seen <= hold;
+  end
+
   always_ff @(posedge clk) begin
     if (!core_rst_n) begin
       stall_event <= 1'b0;
     end else begin
-      stall_event <= block_enable & |(port_enable & drain_valid & ~drain_ready);
+      stall_event <= block_enable & ~clear_seen & |(port_enable & drain_valid & ~drain_ready);
     end
   end
 
