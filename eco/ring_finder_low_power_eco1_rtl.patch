--- a/rtl/ring_finder/bitmap_bank.sv
+++ b/rtl/ring_finder/bitmap_bank.sv
@@ -108,7 +108,8 @@
 
   // PORT CLOCK GATES
   // The macro registers its select, write enable and address on its own clock, so each port's clock
-  // runs one cycle past its select and the macro registers the deselect before the clock stops.
+  // runs one cycle past its select and the macro registers the deselect before the clock stops. A
+  // core reset clears both select registers at once, so the clock also runs while the reset is held.
   logic port0_select_qq;
   logic port1_select_qq;
   logic macro_clk0;
@@ -126,14 +127,14 @@
 
   clock_gate u_port0_gate (
     .clk       (clk),
-    .enable    (port0_select_q | port0_select_qq),
+    .enable    (port0_select_q | port0_select_qq | ~rst_n),
     .scan_en   (scan_en),
     .gated_clk (macro_clk0)
   );
 
   clock_gate u_port1_gate (
     .clk       (clk),
-    .enable    (port1_select_q | port1_select_qq),
+    .enable    (port1_select_q | port1_select_qq | ~rst_n),
     .scan_en   (scan_en),
     .gated_clk (macro_clk1)
   );
--- a/rtl/ring_finder/ring_bank.sv
+++ b/rtl/ring_finder/ring_bank.sv
@@ -104,7 +104,8 @@
 
   // PORT CLOCK GATES
   // The macro registers its select, write enable and address on its own clock, so each port's clock
-  // runs one cycle past its select and the macro registers the deselect before the clock stops.
+  // runs one cycle past its select and the macro registers the deselect before the clock stops. A
+  // core reset clears both select registers at once, so the clock also runs while the reset is held.
   logic port0_select_qq;
   logic port1_select_qq;
   logic macro_clk0;
@@ -122,14 +123,14 @@
 
   clock_gate u_port0_gate (
     .clk       (clk),
-    .enable    (port0_select_q | port0_select_qq),
+    .enable    (port0_select_q | port0_select_qq | ~rst_n),
     .scan_en   (scan_en),
     .gated_clk (macro_clk0)
   );
 
   clock_gate u_port1_gate (
     .clk       (clk),
-    .enable    (port1_select_q | port1_select_qq),
+    .enable    (port1_select_q | port1_select_qq | ~rst_n),
     .scan_en   (scan_en),
     .gated_clk (macro_clk1)
   );
