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
--- a/rtl/ring_finder/boundary_veto.sv
+++ b/rtl/ring_finder/boundary_veto.sv
@@ -5,6 +5,7 @@
   input  logic                                clk,
   input  logic                                rst_n,
   input  logic                                soft_reset,
+  input  logic                                scan_en,
 
   // CENTRE STREAMS
   input  logic                                center_valid,      // partition 0, all four in lockstep
@@ -196,12 +197,30 @@
   end
 
   // STORE UPDATE
+  // Entries c and c + 16 load together in row 16, so each column select gates their 26 flops.
+  for (genvar column = 0; column < QUAD; column++) begin : g_store
+    logic store_clk;
+
+    clock_gate u_gate (
+      .clk       (clk),
+      .enable    (first_row && column_select[column]),
+      .scan_en   (scan_en),
+      .gated_clk (store_clk)
+    );
+
+    always_ff @(posedge store_clk) begin
+      store_score[column] <= stage_score[SW];
+      store_radius[column] <= stage_radius[SW];
+      store_peak[column] <= stage_peak[SW];
+      store_score[column+QUAD] <= stage_score[SE];
+      store_radius[column+QUAD] <= stage_radius[SE];
+      store_peak[column+QUAD] <= stage_peak[SE];
+    end
+  end
+
   always_ff @(posedge clk) begin
     for (int entry = 0; entry < GRID; entry++) begin
       if (first_row && column_select[entry%QUAD]) begin
-        store_score[entry] <= (entry < QUAD) ? stage_score[SW] : stage_score[SE];
-        store_radius[entry] <= (entry < QUAD) ? stage_radius[SW] : stage_radius[SE];
-        store_peak[entry] <= (entry < QUAD) ? stage_peak[SW] : stage_peak[SE];
         store_veto[entry] <= (entry == QUAD - 1) && west_veto[1];
       end
       else begin
@@ -265,14 +284,24 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    for (int quadrant = 0; quadrant < 4; quadrant++) begin
-      if (candidate[quadrant]) begin
-        held_column[quadrant] <= stage_column;
-        held_score[quadrant] <= stage_score[quadrant];
-        held_radius[quadrant] <= stage_radius[quadrant];
-      end
+  for (genvar quadrant = 0; quadrant < 4; quadrant++) begin : g_held
+    logic held_clk;
+
+    clock_gate u_gate (
+      .clk       (clk),
+      .enable    (candidate[quadrant]),
+      .scan_en   (scan_en),
+      .gated_clk (held_clk)
+    );
+
+    always_ff @(posedge held_clk) begin
+      held_column[quadrant] <= stage_column;
+      held_score[quadrant] <= stage_score[quadrant];
+      held_radius[quadrant] <= stage_radius[quadrant];
     end
+  end
+
+  always_ff @(posedge clk) begin
     if (stage_valid && stage_column[0]) begin
       pair_row <= stage_row;
       pair_index <= stage_column[3:1];
@@ -433,12 +462,27 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (push_valid[0]) begin
-      late_entry[late_tail] <= push_entry[0];
-    end
-    if (push_valid[1]) begin
-      late_entry[late_tail + $bits(late_tail)'(push_valid[0])] <= push_entry[1];
+  logic [$clog2(LATE_DEPTH)-1:0]      second_tail;
+
+  assign second_tail = late_tail + $bits(late_tail)'(push_valid[0]);
+
+  for (genvar entry = 0; entry < LATE_DEPTH; entry++) begin : g_late
+    logic first_write;
+    logic second_write;
+    logic late_clk;
+
+    assign first_write = push_valid[0] && (late_tail == $bits(late_tail)'(entry));
+    assign second_write = push_valid[1] && (second_tail == $bits(late_tail)'(entry));
+
+    clock_gate u_gate (
+      .clk       (clk),
+      .enable    (first_write || second_write),
+      .scan_en   (scan_en),
+      .gated_clk (late_clk)
+    );
+
+    always_ff @(posedge late_clk) begin
+      late_entry[entry] <= second_write ? push_entry[1] : push_entry[0];
     end
   end
 
--- a/rtl/ring_finder/event_tracker.sv
+++ b/rtl/ring_finder/event_tracker.sv
@@ -5,6 +5,7 @@
   input  logic                          clk,
   input  logic                          rst_n,
   input  logic                          soft_reset,
+  input  logic                          scan_en,
 
   // INGEST
   input  logic [3:0]                    close_valid,
@@ -96,13 +97,19 @@
   logic [COUNT_BITS-1:0] taken;        // events popped by the scheduler
 
   logic open_event;
+  logic order_clk;
 
   assign open_event = |first_close;
 
-  always_ff @(posedge clk) begin
-    if (open_event) begin
-      order[opened[TAG_BITS-1:0]] <= first_tag;
-    end
+  clock_gate u_order_gate (
+    .clk       (clk),
+    .enable    (open_event),
+    .scan_en   (scan_en),
+    .gated_clk (order_clk)
+  );
+
+  always_ff @(posedge order_clk) begin
+    order[opened[TAG_BITS-1:0]] <= first_tag;
   end
 
   // MARKER COUNTS
@@ -148,53 +155,83 @@
   assign clear_start = ~clear_running & (|released);
   assign clear_finish = clear_running & (&(cleared | clear_done));
 
-  // REGISTERS
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      for (int s = 0; s < STREAMS; s++) begin
-        for (int b = 0; b < BANKS; b++) begin
+  // MARKER COUNT REGISTERS
+  // The four counts of a bank change only on its marker or a soft reset, so each bank's 24 flops
+  // share one gate.
+  for (genvar b = 0; b < BANKS; b++) begin : g_passed
+    logic passed_clk;
+
+    clock_gate u_gate (
+      .clk       (clk),
+      .enable    (marker_valid[b] || soft_reset),
+      .scan_en   (scan_en),
+      .gated_clk (passed_clk)
+    );
+
+    always_ff @(posedge passed_clk or negedge rst_n) begin
+      if (!rst_n) begin
+        for (int s = 0; s < STREAMS; s++) begin
+          passed[s][b] <= '0;
+        end
+      end else if (soft_reset) begin
+        for (int s = 0; s < STREAMS; s++) begin
           passed[s][b] <= '0;
         end
+      end else begin
+        for (int s = 0; s < STREAMS; s++) begin
+          if (marker_stream[b][s]) begin
+            passed[s][b] <= passed[s][b] + 1'b1;
+          end
+        end
+      end
+    end
+  end
+
+  // RELEASE REGISTERS
+  logic released_clk;
+
+  clock_gate u_released_gate (
+    .clk       (clk),
+    .enable    (release_valid || clear_start || soft_reset),
+    .scan_en   (scan_en),
+    .gated_clk (released_clk)
+  );
+
+  always_ff @(posedge released_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      released <= '0;
+    end else if (soft_reset) begin
+      released <= '0;
+    end else begin
+      for (int t = 0; t < TAGS; t++) begin
+        if (release_valid && release_tag == TAG_BITS'(t)) begin
+          released[t] <= 1'b1;
+        end else if (clear_start && clear_tag == TAG_BITS'(t)) begin
+          released[t] <= 1'b0;
+        end
       end
+    end
+  end
+
+  // REGISTERS
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
       opened <= '0;
       completed <= '0;
       taken <= '0;
-      released <= '0;
       clear_running <= 1'b0;
       cleared <= '0;
     end else if (soft_reset) begin
-      for (int s = 0; s < STREAMS; s++) begin
-        for (int b = 0; b < BANKS; b++) begin
-          passed[s][b] <= '0;
-        end
-      end
       opened <= '0;
       completed <= '0;
       taken <= '0;
-      released <= '0;
       clear_running <= 1'b0;
       cleared <= '0;
     end else begin
-      for (int s = 0; s < STREAMS; s++) begin
-        for (int b = 0; b < BANKS; b++) begin
-          if (marker_valid[b] && marker_stream[b][s]) begin
-            passed[s][b] <= passed[s][b] + 1'b1;
-          end
-        end
-      end
-
       opened <= opened + COUNT_BITS'(open_event);
       completed <= completed + COUNT_BITS'(head_complete);
       taken <= taken + COUNT_BITS'(pop);
 
-      for (int t = 0; t < TAGS; t++) begin
-        if (release_valid && release_tag == TAG_BITS'(t)) begin
-          released[t] <= 1'b1;
-        end else if (clear_start && clear_tag == TAG_BITS'(t)) begin
-          released[t] <= 1'b0;
-        end
-      end
-
       if (clear_start) begin
         clear_running <= 1'b1;
       end else if (clear_finish) begin
--- a/rtl/ring_finder/result_buffer.sv
+++ b/rtl/ring_finder/result_buffer.sv
@@ -5,6 +5,7 @@
   input  logic                                 clk,
   input  logic                                 rst_n,
   input  logic                                 soft_reset,
+  input  logic                                 scan_en,
 
   // ADMISSION
   input  logic                                 admit,
@@ -200,9 +201,18 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (queue_push) begin
-      queue_data[queue_tail] <= read_word;
+  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
+    logic queue_clk;
+
+    clock_gate u_gate (
+      .clk       (clk),
+      .enable    (queue_push && (queue_tail == $bits(queue_tail)'(entry))),
+      .scan_en   (scan_en),
+      .gated_clk (queue_clk)
+    );
+
+    always_ff @(posedge queue_clk) begin
+      queue_data[entry] <= read_word;
     end
   end
 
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
@@ -145,6 +145,7 @@
     .clk              (clk),
     .rst_n            (core_rst_n),
     .soft_reset       (soft_reset),
+    .scan_en          (scan_en),
     .close_valid      (close_valid),
     .close_tag        (close_tag),
     .ingest_idle      (ingest_idle),
@@ -211,6 +212,7 @@
     .clk          (clk),
     .rst_n        (core_rst_n),
     .test_mode    (test_mode),
+    .scan_en      (scan_en),
     .p0_enable    (bank_p0_enable[0]),
     .p0_write     (bank_p0_write[0]),
     .p0_address   (bank_p0_address[0]),
@@ -233,6 +235,7 @@
     .clk          (clk),
     .rst_n        (core_rst_n),
     .test_mode    (test_mode),
+    .scan_en      (scan_en),
     .p0_enable    (bank_p0_enable[1]),
     .p0_write     (bank_p0_write[1]),
     .p0_address   (bank_p0_address[1]),
@@ -255,6 +258,7 @@
     .clk          (clk),
     .rst_n        (core_rst_n),
     .test_mode    (test_mode),
+    .scan_en      (scan_en),
     .p0_enable    (bank_p0_enable[2]),
     .p0_write     (bank_p0_write[2]),
     .p0_address   (bank_p0_address[2]),
@@ -277,6 +281,7 @@
     .clk          (clk),
     .rst_n        (core_rst_n),
     .test_mode    (test_mode),
+    .scan_en      (scan_en),
     .p0_enable    (bank_p0_enable[3]),
     .p0_write     (bank_p0_write[3]),
     .p0_address   (bank_p0_address[3]),
@@ -470,6 +475,7 @@
     .clk           (clk),
     .rst_n         (core_rst_n),
     .soft_reset    (soft_reset),
+    .scan_en       (scan_en),
     .center_valid  (center_valid[0]),
     .center_event  (center_event[0]),
     .center_index  (center_index[0]),
@@ -498,6 +504,7 @@
     .clk             (clk),
     .rst_n           (core_rst_n),
     .soft_reset      (soft_reset),
+    .scan_en         (scan_en),
     .admit           (admit),
     .admit_room      (admit_room),
     .empty           (buffer_empty),
@@ -518,6 +525,7 @@
     .clk          (clk),
     .rst_n        (core_rst_n),
     .test_mode    (test_mode),
+    .scan_en      (scan_en),
     .p0_enable    (ring_bank_p0_enable[0]),
     .p0_write     (ring_bank_p0_enable[0]),
     .p0_address   (ring_bank_p0_address[0]),
@@ -540,6 +548,7 @@
     .clk          (clk),
     .rst_n        (core_rst_n),
     .test_mode    (test_mode),
+    .scan_en      (scan_en),
     .p0_enable    (ring_bank_p0_enable[1]),
     .p0_write     (ring_bank_p0_enable[1]),
     .p0_address   (ring_bank_p0_address[1]),
