--- a/tb/ring_finder_tb.sv
+++ b/tb/ring_finder_tb.sv
@@ -1,3 +1,20 @@
+// SRAM PORT SELECTS
+// What the input registers of each SRAM model hold, filled in by the port select monitor
+// (tb/checks/port_select_monitor.sv) where a run binds it into the models. The bench itself reads
+// only this package, never the design.
+package port_selects;
+
+  localparam int PORTS = 12;                  // port p of macro m is 2 m + p, the bitmap banks first
+  localparam string MACRO_NAMES [6] = '{"u_bank0", "u_bank1", "u_bank2", "u_bank3", "u_ring_bank0", "u_ring_bank1"};
+
+  typedef enum bit [2:0] {HELD_NONE, HELD_READ, HELD_WRITE, HELD_ZERO_WRITE, HELD_UNKNOWN} held_t;
+
+  bit [PORTS-1:0] reporting = '0;
+  held_t          held [PORTS] = '{default: HELD_NONE};
+  logic           pin [PORTS] = '{default: 1'b1};      // chip select pin
+
+endpackage
+
 module ring_finder_tb;
 
   import ring_finder_pkg::*;
@@ -3832,9 +3849,281 @@
     expect_ring_wait(1'b0, "after a CONTROL write once BIST had run");
   endtask
 
+  // CORE RESET INSIDE SRAM ACCESSES
+  // Each case asserts the core reset while a macro holds an access of one kind in its input registers, and every
+  // port's registered select must then be off from the first cycle after the release until that port's next
+  // access. With the port select monitor bound into the SRAM models the reset waits for the access, and a case
+  // fails if none comes. Without it, as in sign-off, which keeps the bench out of the design, the reset is timed
+  // from the ports alone and no select is seen.
+  localparam int SELECT_PORTS = port_selects::PORTS;
+  localparam bit [SELECT_PORTS-1:0] BITMAP_PORT0 = 12'b0000_0101_0101;
+  localparam bit [SELECT_PORTS-1:0] BITMAP_PORT1 = 12'b0000_1010_1010;
+  localparam bit [SELECT_PORTS-1:0] RING_PORT0 = 12'b0101_0000_0000;
+  localparam bit [SELECT_PORTS-1:0] RING_PORT1 = 12'b1010_0000_0000;
+  localparam bit [SELECT_PORTS-1:0] EVERY_PORT = '1;
+
+  localparam bit [4:0] READ_HELD = 5'(1 << port_selects::HELD_READ);
+  localparam bit [4:0] DATA_WRITE_HELD = 5'(1 << port_selects::HELD_WRITE);
+  localparam bit [4:0] ZERO_WRITE_HELD = 5'(1 << port_selects::HELD_ZERO_WRITE);
+  localparam bit [4:0] WRITE_HELD = DATA_WRITE_HELD | ZERO_WRITE_HELD;
+  localparam bit [4:0] ACCESS_HELD = READ_HELD | WRITE_HELD;
+
+  bit                    select_checks = 1'b0;      // hold the selects off after each release of rst_n
+  bit [SELECT_PORTS-1:0] select_watch = '0;         // ports not accessed since the release
+  bit [SELECT_PORTS-1:0] select_left_on = '0;       // ports whose select was found on
+  bit                    select_summary = 1'b0;
+  longint                select_release_cycle = 0;
+  longint                select_next_access [SELECT_PORTS];
+
+  function automatic bit select_monitor();
+    return port_selects::reporting != '0;
+  endfunction
+
+  function automatic string port_name(int port);
+    return $sformatf("%s.u_macro port %0d", port_selects::MACRO_NAMES[port / 2], port % 2);
+  endfunction
+
+  function automatic string held_text(port_selects::held_t held);
+    case (held)
+      port_selects::HELD_NONE: return "off";
+      port_selects::HELD_READ: return "0 with a read held";
+      port_selects::HELD_WRITE: return "0 with a write held";
+      port_selects::HELD_ZERO_WRITE: return "0 with a write of zero held";
+      default: return "unknown";
+    endcase
+  endfunction
+
+  function automatic string held_access(port_selects::held_t held);
+    case (held)
+      port_selects::HELD_READ: return "read";
+      port_selects::HELD_WRITE: return "write";
+      port_selects::HELD_ZERO_WRITE: return "write of zero";
+      default: return "unknown";
+    endcase
+  endfunction
+
+  function automatic string held_ports();
+    string text;
+    text = "";
+    for (int p = 0; p < SELECT_PORTS; p++)
+      if (port_selects::held[p] != port_selects::HELD_NONE)
+        text = {text, text == "" ? "" : ", ", $sformatf("%s %s", port_name(p), held_access(port_selects::held[p]))};
+    return text == "" ? "none" : text;
+  endfunction
+
+  function automatic bit holds_access(bit [SELECT_PORTS-1:0] ports, bit [4:0] kinds, bit every_port);
+    int holding;
+    holding = 0;
+    for (int p = 0; p < SELECT_PORTS; p++)
+      if (ports[p] && kinds[port_selects::held[p]])
+        holding++;
+    return every_port ? holding == $countones(ports) : holding != 0;
+  endfunction
+
+  always @(negedge rst_n)
+    select_watch = '0;
+
+  always @(posedge rst_n)
+    if (select_checks && select_monitor()) begin
+      select_watch = '1;
+      select_left_on = '0;
+      select_summary = 1'b1;
+      select_release_cycle = clk_cycle;
+    end
+
+  // A port's next access starts when its chip select pin falls, and its macro registers it at the next edge.
+  initial begin : select_check
+    forever begin
+      @(negedge clk);
+      #1;
+      for (int p = 0; p < SELECT_PORTS; p++)
+        if (select_watch[p]) begin
+          if (port_selects::held[p] != port_selects::HELD_NONE && !select_left_on[p]) begin
+            fail($sformatf("%s: registered select csb%0d_q is %s in cycle %0d after the core reset, before the port's next access",
+                           port_name(p), p % 2, held_text(port_selects::held[p]), clk_cycle - select_release_cycle));
+            select_left_on[p] = 1'b1;
+          end
+          if (port_selects::pin[p] === 1'b0) begin
+            select_watch[p] = 1'b0;
+            select_next_access[p] = clk_cycle - select_release_cycle;
+          end
+        end
+      if (select_summary && select_watch == '0) begin
+        string text;
+        text = "";
+        for (int p = 0; p < SELECT_PORTS; p++)
+          text = {text, p == 0 ? "" : " ", $sformatf("%0d%s", select_next_access[p], select_left_on[p] ? " (on)" : "")};
+        $display("cycles from the core reset to each port's next access, u_bank0 port 0 to u_ring_bank1 port 1, (on) where its select was left on: %s",
+                 text);
+        select_summary = 1'b0;
+      end
+    end
+  end
+
+  // The reset falls offset_ns after the rising edge at which the macro of one of the ports (of every one, with
+  // every_port) registered an access of one of the kinds, so the next edge would register the deselect.
+  task automatic reset_in_access(bit [SELECT_PORTS-1:0] ports, bit [4:0] kinds, bit every_port, real offset_ns,
+                                 int limit_cycles, int untimed_cycles, string what);
+    int waited;
+    if (!select_monitor()) begin
+      repeat (untimed_cycles)
+        @(negedge clk);
+      $display("%s: no port select monitor, so the core reset is timed from the ports and no select is seen", what);
+      assert_core_reset();
+      return;
+    end
+    if (port_selects::reporting != '1)
+      fail($sformatf("%s: only ports %b of the SRAM models report their selects", what, port_selects::reporting));
+    waited = 0;
+    forever begin
+      @(posedge clk);
+      #(offset_ns);
+      if (holds_access(ports, kinds, every_port))
+        break;
+      if (++waited > limit_cycles) begin
+        fail($sformatf("%s: no macro registered the access in %0d cycles, so the reset is not inside one", what,
+                       limit_cycles));
+        assert_core_reset();
+        return;
+      end
+    end
+    assert_core_reset();
+    $display("%s: core reset asserted %0.1f ns after the edge of cycle %0d, with these ports holding an access: %s",
+             what, offset_ns, clk_cycle, held_ports());
+  endtask
+
+  // A first event reaches every port, so that each registered select is known before the case begins. A port
+  // never accessed since power-on may hold any select, which is not the case under test.
+  task automatic access_reset_bring_up();
+    ring_wait_bring_up();
+    send_event(pixel_event(8));
+    wait_events_done(5000);
+    wait_ring_quiet(16);
+    if (select_monitor())
+      for (int p = 0; p < SELECT_PORTS; p++)
+        if (port_selects::held[p] != port_selects::HELD_NONE)
+          fail($sformatf("%s: registered select %s after the first event", port_name(p), held_text(port_selects::held[p])));
+  endtask
+
+  task automatic wait_first_take(int limit_cycles);
+    int waited;
+    waited = 0;
+    while (first_take_cycle < 0) begin
+      @(negedge clk);
+      if (++waited > limit_cycles) begin
+        fail("no hit was taken");
+        break;
+      end
+    end
+    take_watch = 1'b0;
+  endtask
+
+  // The reset is held for six cycles. The release comes with a hit event offered from its first cycle and a
+  // CONTROL write at the top node in the first ring cycle, then traffic and a clean BIST run are checked.
+  task automatic recover_from_access_reset(string what);
+    ring_access first;
+    ring_access access;
+    longint last_busy_cycle;
+    bit [15:0] status;
+    repeat (6)
+      @(negedge clk);
+    select_checks = 1'b1;
+    restart_after_core_reset(CONTROL, 16'h0003, first);
+    if (!first.accepted())
+      set_control(1'b1, 1'b1);
+    control_enable = 1'b1;
+    control_hold = 1'b1;
+    expect_register(0, CONTROL, 16'h0007, 16'h0003, $sformatf("%s: CONTROL after the first write", what));
+    wait_status(16'(1 << CLEARING), 16'h0000, 20, "the bitmap clear finished", status);
+    load_partitions(centre_masks(), centre_thresholds(), 1'b1);
+    set_control(1'b1, 1'b0);
+    for (int i = 0; i < 4; i++)
+      send_event(ring_event_random(2, 8, 85));
+    finish_traffic(20000);
+
+    // BIST, then traffic again
+    start_bist(EXPECT_OK, access);
+    wait_bist(6'b000000, last_busy_cycle);
+    for (int i = 0; i < 2; i++)
+      send_event(ring_event_random(2, 8, 85));
+    finish_traffic(20000);
+    if (select_watch != '0)
+      fail($sformatf("%s: ports %b were never accessed after the core reset", what, select_watch));
+    select_checks = 1'b0;
+  endtask
+
+  task automatic test_reset_fill_write();
+    access_reset_bring_up();
+    first_take_cycle = -1;
+    take_watch = 1'b1;
+    for (int i = 0; i < 3; i++)
+      send_event(ring_event_random(3, 12, 85));
+    wait_first_take(2000);
+    reset_in_access(BITMAP_PORT0, DATA_WRITE_HELD, 1'b0, 3.0, 2000, 12, "fill write");
+    recover_from_access_reset("fill write");
+  endtask
+
+  // A fill write always sets a bit, so once the clear out of reset has finished only a slot clear writes zero.
+  task automatic test_reset_clear_write();
+    access_reset_bring_up();
+    first_take_cycle = -1;
+    take_watch = 1'b1;
+    for (int i = 0; i < 4; i++)
+      send_event(ring_event_random(2, 8, 85));
+    wait_first_take(2000);
+    reset_in_access(BITMAP_PORT0, ZERO_WRITE_HELD, 1'b0, 9.0, 20000, 700, "clear write");
+    recover_from_access_reset("clear write");
+  endtask
+
+  task automatic test_reset_score_read();
+    access_reset_bring_up();
+    first_take_cycle = -1;
+    take_watch = 1'b1;
+    for (int i = 0; i < 3; i++)
+      send_event(ring_event_random(3, 10, 85));
+    wait_first_take(2000);
+    reset_in_access(BITMAP_PORT1, READ_HELD, 1'b0, 9.0, 5000, 400, "scoring read");
+    recover_from_access_reset("scoring read");
+  endtask
+
+  task automatic test_reset_result_write();
+    access_reset_bring_up();
+    first_take_cycle = -1;
+    take_watch = 1'b1;
+    for (int i = 0; i < 2; i++)
+      send_event(pixel_event(64));
+    wait_first_take(2000);
+    reset_in_access(RING_PORT0, WRITE_HELD, 1'b0, 3.0, 5000, 500, "result write");
+    recover_from_access_reset("result write");
+  endtask
+
+  // Words gather while the ring stream is held off, and are then read out in every cycle.
+  task automatic test_reset_drain_read();
+    access_reset_bring_up();
+    ring_hold_off = 1'b1;
+    first_valid_cycle = -1;
+    valid_watch = 1'b1;
+    for (int i = 0; i < 2; i++)
+      send_event(pixel_event(64));
+    wait_valid_offset(64);
+    valid_watch = 1'b0;
+    ring_hold_off = 1'b0;
+    reset_in_access(RING_PORT1, READ_HELD, 1'b0, 3.0, 2000, 8, "drain read");
+    recover_from_access_reset("drain read");
+  endtask
+
+  // In a read element of March C- a read of a bitmap bank's lower half selects every port at once.
+  task automatic test_reset_march();
+    ring_access access;
+    access_reset_bring_up();
+    start_bist(EXPECT_OK, access);
+    reset_in_access(EVERY_PORT, ACCESS_HELD, 1'b1, 9.0, 6000, 1500, "March C- access");
+    recover_from_access_reset("March C- access");
+  endtask
+
   // TESTS
   // Each test runs in a process of its own, which keeps the simulator's code for each one apart.
-  localparam int TESTS = 26;
+  localparam int TESTS = 32;
   localparam string TEST_NAMES [TESTS] = '{
     "workload",
     "random",
@@ -3861,7 +4150,13 @@
     "ring_wait_window",
     "ring_wait_late",
     "ring_wait_ring_write",
-    "ring_wait_bist_refused"
+    "ring_wait_bist_refused",
+    "reset_fill_write",
+    "reset_clear_write",
+    "reset_score_read",
+    "reset_result_write",
+    "reset_drain_read",
+    "reset_march"
   };
   int running_test = -1;
 
@@ -4021,6 +4316,42 @@
     running_test = -1;
   end
 
+  initial begin : run_reset_fill_write
+    wait (running_test == 26);
+    test_reset_fill_write();
+    running_test = -1;
+  end
+
+  initial begin : run_reset_clear_write
+    wait (running_test == 27);
+    test_reset_clear_write();
+    running_test = -1;
+  end
+
+  initial begin : run_reset_score_read
+    wait (running_test == 28);
+    test_reset_score_read();
+    running_test = -1;
+  end
+
+  initial begin : run_reset_result_write
+    wait (running_test == 29);
+    test_reset_result_write();
+    running_test = -1;
+  end
+
+  initial begin : run_reset_drain_read
+    wait (running_test == 30);
+    test_reset_drain_read();
+    running_test = -1;
+  end
+
+  initial begin : run_reset_march
+    wait (running_test == 31);
+    test_reset_march();
+    running_test = -1;
+  end
+
   // WATCHDOG
   initial begin : watchdog
     #1.5ms;
--- /dev/null
+++ b/tb/checks/port_select_monitor.sv
@@ -0,0 +1,66 @@
+// Input registers of one SRAM model's two ports, reported to the bench through its port_selects package.
+
+module port_select_monitor (
+  input wire        csb0,
+  input wire        csb0_q,
+  input wire        web0_q,
+  input wire [31:0] din0_q,
+  input wire        csb1,
+  input wire        csb1_q
+);
+
+  import port_selects::*;
+
+  int macro = -1;
+
+  function automatic bit contains(string text, string part);
+    for (int i = 0; i + part.len() <= text.len(); i++)
+      if (text.substr(i, i + part.len() - 1) == part)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  function automatic held_t port0_held();
+    if ($isunknown(csb0_q) || (csb0_q === 1'b0 && $isunknown(web0_q)))
+      return HELD_UNKNOWN;
+    if (csb0_q)
+      return HELD_NONE;
+    if (web0_q)
+      return HELD_READ;
+    return din0_q === 32'h0 ? HELD_ZERO_WRITE : HELD_WRITE;
+  endfunction
+
+  function automatic held_t port1_held();
+    if ($isunknown(csb1_q))
+      return HELD_UNKNOWN;
+    return csb1_q ? HELD_NONE : HELD_READ;
+  endfunction
+
+  // The instance path names the bank wrapper, escaped in a flat netlist.
+  initial begin
+    string path;
+    path = $sformatf("%m");
+    foreach (MACRO_NAMES[m])
+      if (contains(path, {MACRO_NAMES[m], ".u_macro"}))
+        macro = m;
+    if (macro < 0)
+      $error("port select monitor in no known SRAM macro: %s", path);
+    else
+      reporting[2 * macro +: 2] = 2'b11;
+  end
+
+  always @(csb0 or csb0_q or web0_q or din0_q or csb1 or csb1_q or macro)
+    if (macro >= 0) begin
+      held[2 * macro] = port0_held();
+      pin[2 * macro] = csb0;
+      held[2 * macro + 1] = port1_held();
+      pin[2 * macro + 1] = csb1;
+    end
+
+endmodule
+
+// MACRO PORTS
+bind sky130_sram_1kbyte_1rw1r_32x256_8 port_select_monitor u_select_monitor (
+  .csb0(csb0), .csb0_q(csb0_q), .web0_q(web0_q), .din0_q(din0_q), .csb1(csb1), .csb1_q(csb1_q));
+bind sky130_sram_2kbyte_1rw1r_32x512_8 port_select_monitor u_select_monitor (
+  .csb0(csb0), .csb0_q(csb0_q), .web0_q(web0_q), .din0_q(din0_q), .csb1(csb1), .csb1_q(csb1_q));
