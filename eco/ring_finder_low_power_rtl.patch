--- a/rtl/ring_finder/bitmap_bank.sv
+++ b/rtl/ring_finder/bitmap_bank.sv
@@ -3,6 +3,7 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        test_mode,
+  input  logic        scan_en,
 
   // PORT 0, READ-WRITE
   input  logic        p0_enable,
@@ -105,15 +106,47 @@
   assign macro_csb0 = ~(port0_select_q & ~test_mode);
   assign macro_csb1 = ~(port1_select_q & ~test_mode);
 
+  // PORT CLOCK GATES
+  // The macro registers its select, write enable and address on its own clock, so each port's clock
+  // runs one cycle past its select and the macro registers the deselect before the clock stops.
+  logic port0_select_qq;
+  logic port1_select_qq;
+  logic macro_clk0;
+  logic macro_clk1;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      port0_select_qq <= 1'b0;
+      port1_select_qq <= 1'b0;
+    end else begin
+      port0_select_qq <= port0_select_q;
+      port1_select_qq <= port1_select_q;
+    end
+  end
+
+  clock_gate u_port0_gate (
+    .clk       (clk),
+    .enable    (port0_select_q | port0_select_qq),
+    .scan_en   (scan_en),
+    .gated_clk (macro_clk0)
+  );
+
+  clock_gate u_port1_gate (
+    .clk       (clk),
+    .enable    (port1_select_q | port1_select_qq),
+    .scan_en   (scan_en),
+    .gated_clk (macro_clk1)
+  );
+
   sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
-    .clk0(clk),
+    .clk0(macro_clk0),
     .csb0(macro_csb0),
     .web0(port0_write_n_q),
     .wmask0(4'b1111),
     .addr0(macro_address0),
     .din0(port0_wdata_q),
     .dout0(macro_dout0),
-    .clk1(clk),
+    .clk1(macro_clk1),
     .csb1(macro_csb1),
     .addr1(macro_address1),
     .dout1(macro_dout1)
--- a/rtl/ring_finder/ring_bank.sv
+++ b/rtl/ring_finder/ring_bank.sv
@@ -3,6 +3,7 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        test_mode,
+  input  logic        scan_en,
 
   // PORT 0, READ-WRITE
   input  logic        p0_enable,
@@ -101,15 +102,47 @@
   assign macro_csb0 = ~(port0_select_q & ~test_mode);
   assign macro_csb1 = ~(port1_select_q & ~test_mode);
 
+  // PORT CLOCK GATES
+  // The macro registers its select, write enable and address on its own clock, so each port's clock
+  // runs one cycle past its select and the macro registers the deselect before the clock stops.
+  logic port0_select_qq;
+  logic port1_select_qq;
+  logic macro_clk0;
+  logic macro_clk1;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      port0_select_qq <= 1'b0;
+      port1_select_qq <= 1'b0;
+    end else begin
+      port0_select_qq <= port0_select_q;
+      port1_select_qq <= port1_select_q;
+    end
+  end
+
+  clock_gate u_port0_gate (
+    .clk       (clk),
+    .enable    (port0_select_q | port0_select_qq),
+    .scan_en   (scan_en),
+    .gated_clk (macro_clk0)
+  );
+
+  clock_gate u_port1_gate (
+    .clk       (clk),
+    .enable    (port1_select_q | port1_select_qq),
+    .scan_en   (scan_en),
+    .gated_clk (macro_clk1)
+  );
+
   sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
-    .clk0(clk),
+    .clk0(macro_clk0),
     .csb0(macro_csb0),
     .web0(port0_write_n_q),
     .wmask0(4'b1111),
     .addr0(macro_address0),
     .din0(port0_wdata_q),
     .dout0(macro_dout0),
-    .clk1(clk),
+    .clk1(macro_clk1),
     .csb1(macro_csb1),
     .addr1(macro_address1),
     .dout1(macro_dout1)
--- a/rtl/ring_finder/ring_finder.sv
+++ b/rtl/ring_finder/ring_finder.sv
@@ -211,6 +211,7 @@
     .clk          (clk),
     .rst_n        (core_rst_n),
     .test_mode    (test_mode),
+    .scan_en      (scan_en),
     .p0_enable    (bank_p0_enable[0]),
     .p0_write     (bank_p0_write[0]),
     .p0_address   (bank_p0_address[0]),
@@ -233,6 +234,7 @@
     .clk          (clk),
     .rst_n        (core_rst_n),
     .test_mode    (test_mode),
+    .scan_en      (scan_en),
     .p0_enable    (bank_p0_enable[1]),
     .p0_write     (bank_p0_write[1]),
     .p0_address   (bank_p0_address[1]),
@@ -255,6 +257,7 @@
     .clk          (clk),
     .rst_n        (core_rst_n),
     .test_mode    (test_mode),
+    .scan_en      (scan_en),
     .p0_enable    (bank_p0_enable[2]),
     .p0_write     (bank_p0_write[2]),
     .p0_address   (bank_p0_address[2]),
@@ -277,6 +280,7 @@
     .clk          (clk),
     .rst_n        (core_rst_n),
     .test_mode    (test_mode),
+    .scan_en      (scan_en),
     .p0_enable    (bank_p0_enable[3]),
     .p0_write     (bank_p0_write[3]),
     .p0_address   (bank_p0_address[3]),
@@ -518,6 +522,7 @@
     .clk          (clk),
     .rst_n        (core_rst_n),
     .test_mode    (test_mode),
+    .scan_en      (scan_en),
     .p0_enable    (ring_bank_p0_enable[0]),
     .p0_write     (ring_bank_p0_enable[0]),
     .p0_address   (ring_bank_p0_address[0]),
@@ -540,6 +545,7 @@
     .clk          (clk),
     .rst_n        (core_rst_n),
     .test_mode    (test_mode),
+    .scan_en      (scan_en),
     .p0_enable    (ring_bank_p0_enable[1]),
     .p0_write     (ring_bank_p0_enable[1]),
     .p0_address   (ring_bank_p0_address[1]),
