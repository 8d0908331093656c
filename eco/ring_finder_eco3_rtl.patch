--- a/rtl/ring_finder/core_control.sv
+++ b/rtl/ring_finder/core_control.sv
@@ -20,6 +20,7 @@
   input  logic        buffer_empty,
   input  logic        clearing,
   input  logic        end_valid,
+  input  logic        room_wait,
 
   // BIST
   output logic        bist_start,
@@ -57,9 +58,10 @@
   logic [15:0] events;
   logic        empty;
   logic [15:0] status;
+  logic        ring_wait;         // scoring stood idle for ring-buffer room
 
   assign empty = fill_empty && buffer_empty;
-  assign status = {4'd0, clearing, empty, bist_fail_mask, bist_fail, bist_done, bist_busy, idle};
+  assign status = {3'd0, ring_wait, clearing, empty, bist_fail_mask, bist_fail, bist_done, bist_busy, idle};
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -172,6 +174,21 @@
     end
   end
 
+  // RING WAIT FLAG
+  // A wait in the cycle of a clearing CONTROL write sets the flag, so that the
+  // write clears only the waits seen before it.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      ring_wait <= 1'b0;
+    end
+    else if (room_wait) begin
+      ring_wait <= 1'b1;
+    end
+    else if (control_write && !start_request) begin
+      ring_wait <= 1'b0;
+    end
+  end
+
   // RESPONSE
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -199,4 +216,11 @@
     end
   end
 
+  // CHECKS
+`ifndef SYNTHESIS
+  // The flag rises only at the end of a cycle in which admission was open.
+  assert property (@(posedge clk) disable iff (!rst_n) (hold || quiesce || bist_busy) |=> !$rose(ring_wait))
+    else $error("core_control: ring_wait rose after a cycle in which admission was blocked");
+`endif
+
 endmodule
--- a/rtl/ring_finder/ring_finder.sv
+++ b/rtl/ring_finder/ring_finder.sv
@@ -299,6 +299,7 @@
   logic                          admit;
   logic                          admit_room;
   logic                          idle;
+  logic                          room_wait;
   logic                          row_valid;
   logic                          row_preload;
   logic [TAG_BITS-1:0]           row_event;
@@ -318,6 +319,7 @@
     .admit           (admit),
     .event_done      (end_valid),
     .idle            (idle),
+    .room_wait       (room_wait),
     .bank_p1_enable  (bank_p1_enable),
     .bank_p1_address (bank_p1_address),
     .bank_p1_rdata   (bank_p1_rdata),
@@ -614,6 +616,7 @@
     .buffer_empty     (buffer_empty),
     .clearing         (clearing),
     .end_valid        (end_valid),
+    .room_wait        (room_wait),
     .bist_start       (bist_start),
     .bist_inject      (bist_inject),
     .bist_busy        (bist_busy),
--- a/rtl/ring_finder/row_scheduler.sv
+++ b/rtl/ring_finder/row_scheduler.sv
@@ -17,6 +17,7 @@
   output logic                                admit,
   input  logic                                event_done,        // end word written
   output logic                                idle,
+  output logic                                room_wait,         // scoring idle, next event waits for room
 
   // BITMAP PORT 1
   output logic [BANKS-1:0]                    bank_p1_enable,
@@ -78,6 +79,7 @@
   assign admit = !next_valid && complete_valid && !admit_block && admit_room;
   assign complete_pop = admit;
   assign idle = (in_flight == 3'd0);
+  assign room_wait = !scoring && !next_valid && complete_valid && !admit_block && !admit_room;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
