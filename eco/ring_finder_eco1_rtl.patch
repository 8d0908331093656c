--- a/rtl/ring_finder/ring_finder.sv
+++ b/rtl/ring_finder/ring_finder.sv
@@ -565,6 +565,21 @@
   logic        response_refused;
   logic [15:0] response_data;
 
+  // CORE FIELD
+  // A frame that addresses a later core on the ring is shown to this core's nodes as a frame
+  // for node 7, which none of them answers. Its node field goes round beside it.
+  logic        frame_hidden;
+  logic [31:0] node_in_data;
+
+  assign frame_hidden = |reg_ring_in_data[3:2];
+
+  always_comb begin
+    node_in_data = reg_ring_in_data;
+    if (frame_hidden) begin
+      node_in_data[30:28] = 3'd7;
+    end
+  end
+
   reg_ring_node u_node (
     .reg_ring_clk     (reg_ring_clk),
     .reg_ring_rst_n   (ring_rst_n),
@@ -572,7 +587,7 @@
     .rst_n            (core_rst_n),
     .node             (3'd0),
     .in_valid         (reg_ring_in_valid),
-    .in_data          (reg_ring_in_data),
+    .in_data          (node_in_data),
     .out_valid        (ring_hop_valid[0]),
     .out_data         (ring_hop_data[0]),
     .request_valid    (request_valid),
@@ -612,15 +627,60 @@
     .soft_reset       (soft_reset)
   );
 
-  // RING OUTPUT REGISTER
+  // RING OUTPUT RESET
+  // The ring output register is cleared just after a reg_ring_clk edge, never between edges, so
+  // the next core on the ring samples whole frames only. Test mode passes the released reset
+  // round the flop, as it does round the synchronizers, so that a shift never toggles a reset.
+  logic ring_out_release;
+  // verilator lint_off SYNCASYNCNET
+  logic ring_out_rst_n;
+  // verilator lint_on SYNCASYNCNET
+
+  always_ff @(posedge reg_ring_clk) begin
+    ring_out_release <= ring_rst_n;
+  end
+
+  assign ring_out_rst_n = test_mode ? ring_rst_n : ring_out_release;
+
+  // SIDE REGISTER
+  // Node fields of the frames in the top node and in the four partition nodes. The first stage is
+  // reset with the top node. The others are cleared with the output register, which reads the
+  // last, so that nothing it reads changes between edges.
+  logic [2:0]  entry_node;
+  logic [11:0] passing_node;
+
   always_ff @(posedge reg_ring_clk or negedge ring_rst_n) begin
     if (!ring_rst_n) begin
+      entry_node <= '0;
+    end
+    else begin
+      entry_node <= reg_ring_in_data[30:28];
+    end
+  end
+
+  always_ff @(posedge reg_ring_clk or negedge ring_out_rst_n) begin
+    if (!ring_out_rst_n) begin
+      passing_node <= '0;
+    end
+    else begin
+      passing_node <= {passing_node[8:0], entry_node};
+    end
+  end
+
+  // RING OUTPUT REGISTER
+  // A hidden frame gets its node field back, and every frame leaves with its core field one less.
+  always_ff @(posedge reg_ring_clk or negedge ring_out_rst_n) begin
+    if (!ring_out_rst_n) begin
       reg_ring_out_valid <= 1'b0;
       reg_ring_out_data <= '0;
     end
     else begin
       reg_ring_out_valid <= ring_hop_valid[4];
       reg_ring_out_data <= ring_hop_data[4];
+      if (ring_hop_data[4][3:2] != 2'd0) begin
+        reg_ring_out_data[30:28] <= passing_node[11:9];
+      end
+      reg_ring_out_data[3:2] <= ring_hop_data[4][3:2] - 2'd1;
     end
   end
 
