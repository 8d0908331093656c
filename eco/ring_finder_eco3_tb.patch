--- a/design.json
+++ b/design.json
@@ -49,16 +49,16 @@
     "plusargs": [
       "+test=workload",
       "+test=random",
-      "+test=core_reset",
+      "+test=core_reset+core_reset_sweep",
       "+test=ring_reset",
       "+test=registers",
       "+test=bist+bist_fault",
       "+test=rings+last_word",
       "+test=backpressure+mask_change",
-      "+test=core_reset_sweep",
       "+test=chain",
       "+test=chain_reset",
-      "+test=chain_bist"
+      "+test=chain_bist",
+      "+test=ring_wait_set+ring_wait_window+ring_wait_gap+ring_wait_late+ring_wait_hold+ring_wait_bist+ring_wait_clear+ring_wait_core_reset+ring_wait_ring_reset+ring_wait_ring_write+ring_wait_bist_refused"
     ]
   },
   "spec": "doc/spec.rst",
--- a/tb/ring_finder_tb.sv
+++ b/tb/ring_finder_tb.sv
@@ -126,6 +126,8 @@
   bit                 streams_must_hold = 1'b1;  // hit_ready must stay low
   bit                 take_watch = 1'b0;
   longint             first_take_cycle = -1;
+  bit                 valid_watch = 1'b0;
+  longint             first_valid_cycle = -1;    // first cycle with ring_valid high since valid_watch was set
 
   bit                 ring_valid_seen = 1'b0;
   bit [31:0]          ring_data_seen = '0;
@@ -144,6 +146,9 @@
   bit                 events_register_known = 1'b1;
   longint             end_cycles [$];
   longint             words_taken = 0;
+  ring_wait_model     ring_wait = new_wait_model();
+  int                 ring_wait_reads = 0;       // STATUS reads held to a known flag
+  int                 bound_rings [int];         // rings of outstanding events by serial, under the loaded masks
 
   // HIT AND RING STREAMS
   // Inputs change at the falling edge of clk. Outputs are sampled 1 ns later, which is what the next rising edge sees.
@@ -167,6 +172,11 @@
       pending = ring_valid_seen && !ring_ready;
       pending_word = ring_data_seen;
 
+      // ring wait model
+      ring_wait.cycle(ring_ready, expected_events.size() != 0);
+      if (ring_wait.stalled && ring_wait.flag == WAIT_CLEAR)
+        ring_wait.backlog(outstanding_words());
+
       // offers for the next rising edge
       for (int s = 0; s < STREAMS; s++) begin
         bit gap;
@@ -203,6 +213,8 @@
       ready_seen = hit_ready;
       ring_valid_seen = ring_valid === 1'b1;
       ring_data_seen = ring_data;
+      if (valid_watch && ring_valid_seen && first_valid_cycle < 0)
+        first_valid_cycle = clk_cycle;
       quiet_cycles = ring_valid_seen ? 0 : quiet_cycles + 1;
     end
   end
@@ -248,6 +260,7 @@
       end
       ev = expected_events.pop_front();
       prepare(ev);
+      ring_wait.event_end(ev.expected_count);
       ended_events++;
       end_cycles.push_back(clk_cycle);
       if (word[30:27] != 0 || word[21:9] != 0)
@@ -292,6 +305,26 @@
       ev.received[word] = 1'b1;
   endfunction
 
+  // Words of the outstanding events not yet taken, which bound the unread words in the ring buffer. An event not
+  // yet prepared for the scoreboard is counted apart, since masks loaded before it is scored change its rings.
+  function automatic int outstanding_words();
+    int words;
+    words = 0;
+    foreach (expected_events[i]) begin
+      ring_event ev;
+      ev = expected_events[i];
+      if (ev.expected_known)
+        words += ev.expected_count;
+      else begin
+        if (!bound_rings.exists(ev.serial))
+          bound_rings[ev.serial] = event_rings(ev.bitmap, model_masks, model_thresholds, ev.tag).size();
+        words += bound_rings[ev.serial];
+      end
+      words += 1 - ev.received.num();
+    end
+    return words;
+  endfunction
+
   // REGISTER RING
   // The dut is core dut_place of ring_cores on the ring. With two cores the other one is the bench's own, which
   // hides, answers and passes frames as the interface gives and answers from a register model of its own.
@@ -630,6 +663,28 @@
     endcase
   endfunction
 
+  // Every STATUS read of the dut is held to the model's ring wait flag, which the dut's CONTROL writes clear.
+  function automatic void judge_ring_wait(ring_access access);
+    bit [15:0] status;
+    if (access.core_number != dut_place || access.node_number != 0)
+      return;
+    if (access.is_write && access.register_address == CONTROL && !access.value[BIST_START]) begin
+      if (ring_wait.stalled)
+        ring_wait.backlog(outstanding_words());
+      if (access.accepted())
+        ring_wait.control_write();
+      else if (!access.refused() && !access.busy())
+        ring_wait.control_write_lost();
+    end
+    else if (!access.is_write && access.register_address == STATUS && access.accepted()) begin
+      status = access.read_data();
+      if (ring_wait.flag != WAIT_UNKNOWN)
+        ring_wait_reads++;
+      if (!ring_wait.agrees(status[RING_WAIT]))
+        fail($sformatf("%s reads %04h, where the model has ring_wait %s", access.text(), status, ring_wait.text()));
+    end
+  endfunction
+
   // Frames go out in groups for distinct nodes, and each RESULT read follows its request by at least six cycles.
   task automatic issue_accesses(ring_access list [$]);
     ring_slot slots [$];
@@ -699,8 +754,10 @@
           wait_ring_cycles(4);
           issue_accesses(again);
         end
-        foreach (job.accesses[i])
+        foreach (job.accesses[i]) begin
           judge_access(job.accesses[i]);
+          judge_ring_wait(job.accesses[i]);
+        end
         jobs_done++;
       end
     end
@@ -822,12 +879,18 @@
     end
   endfunction
 
-  task automatic load_partitions(mask_set_t masks, threshold_set_t thresholds);
+  // Right after a core reset every register holds zero, so the nonzero ones alone may be written.
+  task automatic load_partitions(mask_set_t masks, threshold_set_t thresholds, bit nonzero_only = 1'b0);
     ring_access list [$];
+    ring_access writes [$];
     partition_writes(masks, thresholds, EXPECT_OK, list);
-    run_accesses(list);
+    foreach (list[i])
+      if (!nonzero_only || list[i].value != 16'h0000)
+        writes.push_back(list[i]);
+    run_accesses(writes);
     model_masks = masks;
     model_thresholds = thresholds;
+    bound_rings.delete();
   endtask
 
   task automatic read_partitions(output ring_access list [$]);
@@ -943,6 +1006,8 @@
     expected_events.delete();
     ended_events = 0;
     events_register_known = 1'b1;
+    ring_wait.core_reset();
+    bound_rings.delete();
     foreach (model_masks[k]) begin
       model_masks[k] = '0;
       model_thresholds[k] = '0;
@@ -1011,6 +1076,17 @@
     neighbour_core_rst_n = 1'b1;
   endfunction
 
+  // Both cores' ring resets rise at one edge, in one task: a fork here, inlined in every test, is
+  // split across functions by the two-state simulator's code generator, which then fails to compile.
+  task automatic release_ring_resets();
+    @(negedge reg_ring_clk);
+    #1;
+    reg_ring_rst_n = 1'b1;
+    dut_answer_edge = ring_edge + 5;
+    neighbour_ring_rst_n = 1'b1;
+    neighbour_answer_edge = ring_edge + 5;
+  endtask
+
   // Both resets fall 1 ns after the start, before any clock edge, so that their asynchronous clears
   // act on a random start before a check in the design samples it.
   task automatic power_on();
@@ -1028,10 +1104,7 @@
     release_neighbour_core_reset();
     wait_ring_cycles(2);
     ring_checks_armed = 1'b1;
-    fork
-      release_ring_reset();
-      release_neighbour_ring_reset();
-    join
+    release_ring_resets();
     wait_ring_cycles(3);
   endtask
 
@@ -1046,6 +1119,8 @@
     ring_hold_off = 1'b0;
     take_watch = 1'b0;
     first_take_cycle = -1;
+    valid_watch = 1'b0;
+    first_valid_cycle = -1;
   endtask
 
   // The ring is empty while its layout changes, and both cores start from reset.
@@ -1057,7 +1132,7 @@
     default_core = place;
   endtask
 
-  task automatic bring_up(mask_set_t masks, threshold_set_t thresholds);
+  task automatic bring_up(mask_set_t masks, threshold_set_t thresholds, bit nonzero_only = 1'b0);
     bit [15:0] status;
     power_on();
 
@@ -1068,7 +1143,7 @@
       fail($sformatf("STATUS %04h after reset, expected empty and idle only", status));
     set_control(1'b0, 1'b1);
     wait_idle();
-    load_partitions(masks, thresholds);
+    load_partitions(masks, thresholds, nonzero_only);
     set_control(1'b1, 1'b0);
   endtask
 
@@ -1193,6 +1268,11 @@
       $display("FIGURE cycles_per_event %0.2f", mean);
     end
     finish_traffic(2000);
+
+    // the ring stream was always ready, so scoring never waited for room
+    if (ring_wait.flag != WAIT_CLEAR)
+      fail("bench: the ring wait model lost the flag with the ring stream always ready");
+    expect_register(0, STATUS, 16'(1 << RING_WAIT), 16'h0000, "STATUS.ring_wait after the sustained workload");
   endtask
 
   // RANDOM TRAFFIC WITH BACK-PRESSURE
@@ -3221,9 +3301,540 @@
     end
   endtask
 
+  // RING WAIT FLAG
+  // Radius 0 is the window's centre bit alone and no other radius qualifies, so every pixel without a neighbour
+  // is one ring.
+  function automatic mask_set_t centre_masks();
+    mask_set_t masks;
+    foreach (masks[k])
+      masks[k] = '0;
+    masks[0][WINDOW_OFFSET * WINDOW + WINDOW_OFFSET] = 1'b1;
+    return masks;
+  endfunction
+
+  function automatic threshold_set_t centre_thresholds();
+    threshold_set_t thresholds;
+    foreach (thresholds[k])
+      thresholds[k] = '0;
+    thresholds[0] = 1;
+    return thresholds;
+  endfunction
+
+  // Pixel n lies in block n of the 2 x 2 blocks, on the lower row in odd block columns, so no two pixels are
+  // neighbours and the hits spread over all four banks. CENTRES pixels make a full event.
+  function automatic ring_event pixel_event(int count);
+    ring_event ev;
+    ev = new_event();
+    for (int n = 0; n < count; n++)
+      ev.set_pixel(2 * (n / QUAD) + n % 2, 2 * (n % QUAD));
+    ev.spread(0, 4'b1111);
+    return ev;
+  endfunction
+
+  task automatic ring_wait_bring_up();
+    bring_up(centre_masks(), centre_thresholds(), 1'b1);
+  endtask
+
+  // With the ring stream held off, the first three full events take 771 entries, so the fourth waits for room
+  // once the third has been scored.
+  localparam int WAIT_EVENTS = 5;
+
+  task automatic fill_ring_buffer(output int words);
+    ring_hold_off = 1'b1;
+    first_valid_cycle = -1;
+    valid_watch = 1'b1;
+    words = 0;
+    for (int i = 0; i < WAIT_EVENTS; i++) begin
+      ring_event ev;
+      ev = pixel_event(CENTRES);
+      words += expected_ring_count(ev) + 1;
+      send_event(ev);
+    end
+  endtask
+
+  // until the given number of cycles after the first ring word was offered
+  task automatic wait_valid_offset(int cycles);
+    int waited;
+    waited = 0;
+    while (first_valid_cycle < 0 || clk_cycle < first_valid_cycle + cycles) begin
+      @(negedge clk);
+      if (++waited > cycles + 5000) begin
+        fail("no ring word was offered");
+        return;
+      end
+    end
+  endtask
+
+  task automatic wait_ring_wait(string what);
+    bit [15:0] status;
+    wait_status(16'(1 << RING_WAIT), 16'(1 << RING_WAIT), 40, what, status);
+    ring_wait.known(status[RING_WAIT]);
+  endtask
+
+  task automatic expect_ring_wait(bit value, string what);
+    bit [15:0] status;
+    ring_wait.forget();
+    read_register(0, STATUS, status);
+    if (status[RING_WAIT] != value)
+      fail($sformatf("%s: STATUS reads %04h, expected ring_wait %0d", what, status, value));
+    ring_wait.known(value);
+  endtask
+
+  // The next event is admitted as soon as a few words have been taken, long before the ring buffer drains.
+  task automatic release_ring_stream();
+    bit [15:0] status;
+    longint taken;
+    taken = words_taken;
+    ring_hold_off = 1'b0;
+    repeat (32)
+      @(negedge clk);
+    read_register(0, STATUS, status);
+    if (status[IDLE])
+      fail($sformatf("STATUS %04h after the ring stream was released: no event admitted while %0d words were taken",
+                     status, words_taken - taken));
+    if (words_taken - taken > RING_ENTRIES - 2 * EVENT_RESERVE)
+      fail("bench: the ring buffer had drained before STATUS was read");
+  endtask
+
+  task automatic drain_ring_buffer(longint words_before, int words);
+    wait_events_done(WAIT_EVENTS * 600 + 5000);
+    if (words_taken - words_before != words)
+      fail($sformatf("%0d words taken for %0d events of %0d words", words_taken - words_before, WAIT_EVENTS, words));
+  endtask
+
+  task automatic test_ring_wait_set();
+    longint words_before;
+    int words;
+    ring_wait_bring_up();
+    words_before = words_taken;
+    fill_ring_buffer(words);
+    wait_ring_wait("ring_wait with scoring idle for room");
+    release_ring_stream();
+    drain_ring_buffer(words_before, words);
+    expect_ring_wait(1'b1, "after the ring buffer drained");
+    finish_traffic(2000);
+  endtask
+
+  // A full event and a small one leave 260 words unread. The empty event Z is scored next, and A starts while Z's
+  // end word is still on its way, so unread words and the reservations of Z and A exceed the admission limit and B
+  // waits for room while A is scored. Scored back to back, A starts three events after the first ring word.
+  localparam int GAP_EVENTS = 7;
+  localparam int GAP_RINGS [GAP_EVENTS] = '{CENTRES, 2, 0, 1, 1, 1, 1};
+  localparam int GAP_A = 3;
+  localparam int GAP_SLACK = 2;             // cycles that buffer writes may move an end word, far below a preload
+
+  // end word of each event, in cycles after the first ring word was offered
+  task automatic gap_events(bit held, output longint ends [GAP_EVENTS]);
+    end_cycles.delete();
+    first_valid_cycle = -1;
+    valid_watch = 1'b1;
+    ring_hold_off = held;
+    for (int i = 0; i < GAP_EVENTS; i++)
+      send_event(pixel_event(GAP_RINGS[i]));
+    if (held) begin
+      wait_valid_offset(GAP_A * CENTRES);
+      ring_hold_off = 1'b0;
+    end
+    wait_events_done(GAP_EVENTS * 400 + 5000);
+    valid_watch = 1'b0;
+    foreach (ends[i])
+      ends[i] = i < end_cycles.size() ? end_cycles[i] - first_valid_cycle : -1;
+  endtask
+
+  task automatic test_ring_wait_gap();
+    longint reference [GAP_EVENTS];
+    longint ends [GAP_EVENTS];
+    int unread;
+    unread = GAP_RINGS[0] + GAP_RINGS[1] + 2;
+    if (unread <= WAIT_UNREAD || unread + 2 * EVENT_RESERVE > RING_ENTRIES)
+      fail($sformatf("bench: %0d unread words do not defer B while A is scored", unread));
+
+    // the same events with the ring stream always ready, for their schedule
+    ring_wait_bring_up();
+    gap_events(1'b0, reference);
+    for (int i = GAP_A; i + 1 < GAP_EVENTS; i++)
+      if (reference[i + 1] - reference[i] < CENTRES - GAP_SLACK || reference[i + 1] - reference[i] > CENTRES + GAP_SLACK)
+        fail($sformatf("end words of events %0d and %0d of a back-to-back run are %0d cycles apart", i, i + 1,
+                       reference[i + 1] - reference[i]));
+    finish_traffic(2000);
+
+    // held until A starts: B and later events end as in the reference, so scoring had no gap
+    restart();
+    ring_wait_bring_up();
+    gap_events(1'b1, ends);
+    for (int i = GAP_A + 1; i < GAP_EVENTS; i++)
+      if (ends[i] < reference[i] - GAP_SLACK || ends[i] > reference[i] + GAP_SLACK)
+        fail($sformatf("end word of event %0d came %0d cycles after the first ring word, %0d with the ring stream always ready",
+                       i, ends[i], reference[i]));
+    for (int i = 0; i < GAP_EVENTS; i++)
+      $display("event %0d of %0d rings ended %0d cycles after the first ring word, %0d with the ring stream always ready",
+               i, GAP_RINGS[i], ends[i], reference[i]);
+    expect_ring_wait(1'b0, "after an event deferred for room while another was scored");
+    finish_traffic(2000);
+  endtask
+
+  task automatic test_ring_wait_hold();
+    bit [15:0] status;
+    longint words_before;
+    int words;
+    ring_wait_bring_up();
+    words_before = words_taken;
+    fill_ring_buffer(words);
+
+    // hold rises while the third event is scored, after its admission left no room for the fourth
+    wait_valid_offset(2 * CENTRES + 32);
+    set_control(1'b1, 1'b1);
+    wait_valid_offset(4 * CENTRES);
+    read_register(0, STATUS, status);
+    if ((status & 16'((1 << RING_WAIT) | (1 << EMPTY) | (1 << IDLE))) != 16'(1 << IDLE))
+      fail($sformatf("STATUS %04h with hold set and the ring buffer full, expected idle and no ring wait", status));
+    ring_wait.known(status[RING_WAIT]);
+
+    // The wait starts as soon as hold is cleared, which shows that the buffer had no room.
+    set_control(1'b1, 1'b0);
+    expect_ring_wait(1'b1, "right after hold was cleared with the ring buffer full");
+    release_ring_stream();
+    drain_ring_buffer(words_before, words);
+    expect_ring_wait(1'b1, "after the ring buffer drained");
+    finish_traffic(2000);
+  endtask
+
+  task automatic test_ring_wait_bist();
+    bit [15:0] status;
+    ring_access access;
+    longint last_busy_cycle;
+    longint words_before;
+    int words;
+    ring_wait_bring_up();
+    words_before = words_taken;
+    fill_ring_buffer(words);
+    wait_ring_wait("ring_wait with scoring idle for room");
+
+    // refused, since the core is not empty
+    start_bist(EXPECT_REFUSED, access);
+    expect_register(0, CONTROL, 16'h0007, 16'h0001, "CONTROL after a BIST start refused in a ring wait");
+    read_register(0, STATUS, status);
+    if ((status & 16'((1 << RING_WAIT) | (1 << BIST_DONE) | (1 << BIST_BUSY))) != 16'(1 << RING_WAIT))
+      fail($sformatf("STATUS %04h after a BIST start refused in a ring wait, expected ring_wait and no BIST", status));
+    ring_wait.known(status[RING_WAIT]);
+    release_ring_stream();
+    drain_ring_buffer(words_before, words);
+    wait_ring_quiet(32);
+
+    // a BIST run and the soft reset at its end leave the flag
+    wait_status(16'((1 << EMPTY) | (1 << IDLE)), 16'((1 << EMPTY) | (1 << IDLE)), 10, "empty and idle", status);
+    start_bist(EXPECT_OK, access);
+    wait_bist(6'b000000, last_busy_cycle);
+    expect_ring_wait(1'b1, "after a BIST run");
+    set_control(1'b1, 1'b0);
+    expect_ring_wait(1'b0, "after a CONTROL write once BIST had run");
+  endtask
+
+  task automatic test_ring_wait_clear();
+    ring_access list [$];
+    ring_access access;
+    longint words_before;
+    int words;
+    ring_wait_bring_up();
+    words_before = words_taken;
+    fill_ring_buffer(words);
+    wait_ring_wait("ring_wait with scoring idle for room");
+
+    // Hold is still clear in the cycle of the write that sets it, so that cycle is a ring wait and the flag stays
+    // set, although the write ends the wait.
+    set_control(1'b1, 1'b1);
+    expect_ring_wait(1'b1, "after a CONTROL write that set hold in a ring wait");
+
+    // refused writes, writes of other registers and a refused BIST start
+    access = new_access(1'b1, 0, STATUS, 16'h0000, EXPECT_REFUSED);
+    list.push_back(access);
+    access = new_access(1'b1, 0, EVENTS, 16'h0000, EXPECT_REFUSED);
+    list.push_back(access);
+    access = new_access(1'b1, 0, 8'h05, 16'h0001, EXPECT_REFUSED);
+    list.push_back(access);
+    run_accesses(list);
+    expect_ring_wait(1'b1, "after refused writes");
+    write_register(0, BIST_INJECT, 16'h0001);
+    write_register(0, BIST_INJECT, 16'h0000);
+    expect_ring_wait(1'b1, "after writes to BIST_INJECT");
+    start_bist(EXPECT_REFUSED, access);
+    expect_ring_wait(1'b1, "after a refused BIST start");
+    expect_register(0, CONTROL, 16'h0007, 16'h0003, "CONTROL after a refused BIST start");
+
+    // an accepted CONTROL write clears it, whatever it writes
+    set_control(1'b1, 1'b1);
+    expect_ring_wait(1'b0, "after a CONTROL write with hold set");
+
+    // with hold cleared the wait goes on, and a CONTROL write in it leaves the flag set
+    set_control(1'b1, 1'b0);
+    expect_ring_wait(1'b1, "right after hold was cleared with the ring buffer full");
+    set_control(1'b1, 1'b0);
+    expect_ring_wait(1'b1, "after a CONTROL write in a ring wait");
+
+    release_ring_stream();
+    drain_ring_buffer(words_before, words);
+    expect_ring_wait(1'b1, "after the ring buffer drained");
+    set_control(1'b1, 1'b0);
+    expect_ring_wait(1'b0, "after a CONTROL write once the wait had ended");
+    finish_traffic(2000);
+  endtask
+
+  // Events of 255, 254 and 0 rings leave 511 words unread, so the 0-ring event's reservation holds the fourth
+  // back until its end word is written. Those cycles lie after its scoring window and are a ring wait, although
+  // the fourth is then admitted with the ring stream still held.
+  localparam int WINDOW_EVENTS = 4;
+  localparam int WINDOW_RINGS [WINDOW_EVENTS] = '{CENTRES - 1, CENTRES - 2, 0, 1};
+
+  task automatic test_ring_wait_window();
+    bit [15:0] status;
+    longint words_before;
+    int words;
+    ring_wait_bring_up();
+    words_before = words_taken;
+    ring_hold_off = 1'b1;
+    first_valid_cycle = -1;
+    valid_watch = 1'b1;
+    words = 0;
+    for (int i = 0; i < WINDOW_EVENTS; i++) begin
+      ring_event ev;
+      ev = pixel_event(WINDOW_RINGS[i]);
+      words += expected_ring_count(ev) + 1;
+      send_event(ev);
+    end
+
+    // the fourth is scored with the stream held, and then nothing waits
+    wait_valid_offset(3 * CENTRES + 160);
+    read_register(0, STATUS, status);
+    if (status[IDLE])
+      fail($sformatf("STATUS %04h while the fourth event should be scored: it was not admitted", status));
+    wait_valid_offset(5 * CENTRES);
+    read_register(0, STATUS, status);
+    if ((status & 16'((1 << RING_WAIT) | (1 << EMPTY) | (1 << IDLE))) != 16'((1 << RING_WAIT) | (1 << IDLE)))
+      fail($sformatf("STATUS %04h after a wait for an end word, expected ring_wait and idle", status));
+    ring_wait.known(status[RING_WAIT]);
+    ring_hold_off = 1'b0;
+    wait_events_done(5000);
+    if (words_taken - words_before != words)
+      fail($sformatf("%0d words taken for %0d events of %0d words", words_taken - words_before, WINDOW_EVENTS, words));
+    expect_ring_wait(1'b1, "after the ring buffer drained");
+    finish_traffic(2000);
+  endtask
+
+  // Two full events leave 514 words unread. The next event completes after they have been scored and is admitted
+  // with scoring idle, and the one behind it lacks room during the preload gap, which is no ring wait. The stream
+  // is released early in the admitted event's window, so room comes long before the window ends.
+  task automatic test_ring_wait_late();
+    longint words_before;
+    int words;
+    ring_wait_bring_up();
+    words_before = words_taken;
+    ring_hold_off = 1'b1;
+    first_valid_cycle = -1;
+    valid_watch = 1'b1;
+    words = 0;
+    for (int i = 0; i < 4; i++) begin
+      ring_event ev;
+      if (i == 2) begin
+        if (words + EVENT_RESERVE <= RING_ENTRIES - EVENT_RESERVE)
+          fail($sformatf("bench: %0d unread words leave room for the last event", words));
+        wait_valid_offset(2 * CENTRES + 64);
+      end
+      ev = pixel_event(i < 2 ? CENTRES : 1);
+      words += expected_ring_count(ev) + 1;
+      send_event(ev);
+    end
+
+    wait_valid_offset(2 * CENTRES + 160);
+    ring_hold_off = 1'b0;
+    wait_events_done(5000);
+    if (words_taken - words_before != words)
+      fail($sformatf("%0d words taken for 4 events of %0d words", words_taken - words_before, words));
+    expect_ring_wait(1'b0, "after a preload gap with an event waiting for room");
+    finish_traffic(2000);
+  endtask
+
+  // The read reaches the top node in the first ring cycle after the release, and may be refused there.
+  task automatic read_after_core_reset(output ring_access first);
+    ring_access list [$];
+    int ticket;
+    first = new_access(1'b0, 0, STATUS, 16'h0000, EXPECT_ANY);
+    list.push_back(first);
+    ticket = post_accesses(list);
+    do
+      @(negedge clk);
+    while (!first.sent());
+    #2;
+    rst_n = 1'b1;
+    core_in_reset = 1'b0;
+    wait_job(ticket);
+  endtask
+
+  task automatic test_ring_wait_core_reset();
+    bit [15:0] status;
+    ring_access first;
+    int words;
+    ring_wait_bring_up();
+    fill_ring_buffer(words);
+    wait_ring_wait("ring_wait with scoring idle for room");
+
+    @(negedge clk);
+    #2;
+    assert_core_reset();
+    ring_hold_off = 1'b0;
+    wait_ring_cycles(4);
+    read_after_core_reset(first);
+    $display("STATUS read in the first ring cycle after a core reset: %s", outcome_text(first));
+    if (first.accepted() && first.read_data()[RING_WAIT])
+      fail($sformatf("STATUS reads %04h in the first cycle after a core reset", first.read_data()));
+    expect_ring_wait(1'b0, "after a core reset in a ring wait");
+
+    // events again, with the masks at their reset value of zero
+    wait_status(16'(1 << CLEARING), 16'h0000, 20, "the bitmap clear finished", status);
+    set_control(1'b1, 1'b0);
+    for (int i = 0; i < 2; i++)
+      send_event(pixel_event(4));
+    finish_traffic(5000);
+  endtask
+
+  task automatic ring_reset_alone();
+    @(negedge reg_ring_clk);
+    #3.5;
+    assert_ring_reset();
+    wait_ring_cycles(3);
+    release_ring_reset();
+    wait_ring_cycles(4);
+  endtask
+
+  task automatic test_ring_wait_ring_reset();
+    longint words_before;
+    int words;
+    ring_wait_bring_up();
+    words_before = words_taken;
+    fill_ring_buffer(words);
+    wait_ring_wait("ring_wait with scoring idle for room");
+    release_ring_stream();
+    drain_ring_buffer(words_before, words);
+    expect_ring_wait(1'b1, "after the ring buffer drained");
+
+    ring_reset_alone();
+    expect_ring_wait(1'b1, "after a ring reset alone");
+    set_control(1'b1, 1'b0);
+    expect_ring_wait(1'b0, "after a CONTROL write");
+    ring_reset_alone();
+    expect_ring_wait(1'b0, "after a ring reset alone with the flag clear");
+    finish_traffic(2000);
+  endtask
+
+  // A wait with the ring stream held, then the drain, leaves the flag set with no wait going on.
+  task automatic set_ring_wait_flag();
+    longint words_before;
+    int words;
+    words_before = words_taken;
+    fill_ring_buffer(words);
+    wait_ring_wait("ring_wait with scoring idle for room");
+    release_ring_stream();
+    drain_ring_buffer(words_before, words);
+    expect_ring_wait(1'b1, "after the ring buffer drained");
+  endtask
+
+  // until the given time from the rising edge at which the top node posts a frame of the core under test
+  task automatic wait_top_post(ring_access access, int offset_ns);
+    do begin
+      @(negedge reg_ring_clk);
+      #1;
+    end while (!access.sent());
+    #(ring_period / 2.0 - 1.0 + offset_ns);
+  endtask
+
+  // Offsets of the ring reset from the top node's posting edge. A frame on the node's input when the reset falls is
+  // dropped. A posted write is seen by the core 16 ns after the edge and executed at 28 ns, the node takes the reset
+  // at its next edge, and the acknowledge sets RESULT at 150 ns, before the RESULT read arrives at 300 ns.
+  localparam int RING_WRITE_OFFSETS = 5;
+  localparam int RING_WRITE_OFFSET_NS [RING_WRITE_OFFSETS] = '{-10, 2, 22, 45, 170};
+
+  task automatic test_ring_wait_ring_write();
+    bit seen [2];
+    ring_wait_bring_up();
+    seen = '{default: 1'b0};
+    foreach (RING_WRITE_OFFSET_NS[i]) begin
+      ring_access list [$];
+      ring_access access;
+      bit [15:0] control;
+      bit [15:0] status;
+      bit executed;
+      string outcome;
+      int ticket;
+
+      // hold clear and the flag set, with the ring buffer drained
+      if (ring_wait.flag != WAIT_SET) begin
+        if (control_hold)
+          set_control(1'b1, 1'b0);
+        set_ring_wait_flag();
+      end
+
+      // a write that sets hold, cut by a ring reset at the offset
+      access = new_access(1'b1, 0, CONTROL, 16'h0003, EXPECT_ANY);
+      list.push_back(access);
+      ticket = post_accesses(list);
+      wait_top_post(access, RING_WRITE_OFFSET_NS[i]);
+      assert_ring_reset();
+      wait_ring_cycles(3);
+      release_ring_reset();
+      wait_job(ticket);
+      wait_ring_cycles(4);
+      if (access.accepted() || access.refused())
+        fail($sformatf("a CONTROL write cut by a ring reset at %0d ns from its posting edge came back: %s",
+                       RING_WRITE_OFFSET_NS[i], outcome_text(access)));
+
+      // the flag is clear exactly when CONTROL holds the write
+      read_register(0, CONTROL, control);
+      read_register(0, STATUS, status);
+      if (control[2:0] != 3'b001 && control[2:0] != 3'b011)
+        fail($sformatf("CONTROL reads %04h after a write of 0003 cut by a ring reset, expected 0001 or 0003", control));
+      executed = control[HOLD];
+      outcome = executed ? "executed" : "not executed";
+      control_hold = executed;
+      $display("ring reset at %0d ns from the posting edge of a CONTROL write: %s, %s, STATUS %04h",
+               RING_WRITE_OFFSET_NS[i], outcome_text(access), outcome, status);
+      if (status[RING_WAIT] == executed)
+        fail($sformatf("STATUS %04h after a CONTROL write cut by a ring reset at %0d ns, which CONTROL shows %s", status,
+                       RING_WRITE_OFFSET_NS[i], outcome));
+      if (RING_WRITE_OFFSET_NS[i] < 0 && executed)
+        fail($sformatf("a CONTROL write dropped by a ring reset %0d ns before its posting edge was executed",
+                       -RING_WRITE_OFFSET_NS[i]));
+      ring_wait.known(status[RING_WAIT]);
+      seen[executed] = 1'b1;
+    end
+    if (!seen[0] || !seen[1])
+      fail("bench: the ring reset offsets did not give both outcomes of the cut CONTROL write");
+    finish_traffic(2000);
+  endtask
+
+  task automatic test_ring_wait_bist_refused();
+    bit [15:0] status;
+    ring_access access;
+    longint last_busy_cycle;
+    ring_wait_bring_up();
+    set_ring_wait_flag();
+    wait_ring_quiet(32);
+    wait_status(16'((1 << EMPTY) | (1 << IDLE)), 16'((1 << EMPTY) | (1 << IDLE)), 10, "empty and idle", status);
+    start_bist(EXPECT_OK, access);
+
+    // refused while BIST runs, so the flag stays set
+    write_register(0, CONTROL, 16'h0003, EXPECT_REFUSED);
+    read_register(0, STATUS, status);
+    if ((status & 16'((1 << RING_WAIT) | (1 << BIST_BUSY))) != 16'((1 << RING_WAIT) | (1 << BIST_BUSY)))
+      fail($sformatf("STATUS %04h after a CONTROL write refused during BIST, expected ring_wait and bist_busy", status));
+    wait_bist(6'b000000, last_busy_cycle);
+    expect_ring_wait(1'b1, "after a BIST run with a refused CONTROL write");
+    expect_register(0, CONTROL, 16'h0007, 16'h0001, "CONTROL after a write refused during BIST");
+    set_control(1'b1, 1'b0);
+    expect_ring_wait(1'b0, "after a CONTROL write once BIST had run");
+  endtask
+
   // TESTS
   // Each test runs in a process of its own, which keeps the simulator's code for each one apart.
-  localparam int TESTS = 15;
+  localparam int TESTS = 26;
   localparam string TEST_NAMES [TESTS] = '{
     "workload",
     "random",
@@ -3239,7 +3850,18 @@
     "core_reset_sweep",
     "chain",
     "chain_reset",
-    "chain_bist"
+    "chain_bist",
+    "ring_wait_set",
+    "ring_wait_gap",
+    "ring_wait_hold",
+    "ring_wait_bist",
+    "ring_wait_clear",
+    "ring_wait_core_reset",
+    "ring_wait_ring_reset",
+    "ring_wait_window",
+    "ring_wait_late",
+    "ring_wait_ring_write",
+    "ring_wait_bist_refused"
   };
   int running_test = -1;
 
@@ -3333,6 +3955,72 @@
     running_test = -1;
   end
 
+  initial begin : run_ring_wait_set
+    wait (running_test == 15);
+    test_ring_wait_set();
+    running_test = -1;
+  end
+
+  initial begin : run_ring_wait_gap
+    wait (running_test == 16);
+    test_ring_wait_gap();
+    running_test = -1;
+  end
+
+  initial begin : run_ring_wait_hold
+    wait (running_test == 17);
+    test_ring_wait_hold();
+    running_test = -1;
+  end
+
+  initial begin : run_ring_wait_bist
+    wait (running_test == 18);
+    test_ring_wait_bist();
+    running_test = -1;
+  end
+
+  initial begin : run_ring_wait_clear
+    wait (running_test == 19);
+    test_ring_wait_clear();
+    running_test = -1;
+  end
+
+  initial begin : run_ring_wait_core_reset
+    wait (running_test == 20);
+    test_ring_wait_core_reset();
+    running_test = -1;
+  end
+
+  initial begin : run_ring_wait_ring_reset
+    wait (running_test == 21);
+    test_ring_wait_ring_reset();
+    running_test = -1;
+  end
+
+  initial begin : run_ring_wait_window
+    wait (running_test == 22);
+    test_ring_wait_window();
+    running_test = -1;
+  end
+
+  initial begin : run_ring_wait_late
+    wait (running_test == 23);
+    test_ring_wait_late();
+    running_test = -1;
+  end
+
+  initial begin : run_ring_wait_ring_write
+    wait (running_test == 24);
+    test_ring_wait_ring_write();
+    running_test = -1;
+  end
+
+  initial begin : run_ring_wait_bist_refused
+    wait (running_test == 25);
+    test_ring_wait_bist_refused();
+    running_test = -1;
+  end
+
   // WATCHDOG
   initial begin : watchdog
     #1.5ms;
@@ -3387,6 +4075,7 @@
       end
     end
 
+    $display("%0d STATUS reads held to the ring wait model", ring_wait_reads);
     $display("%0d clk cycles, %0d ring words taken, %0d errors", clk_cycle, words_taken, errors);
     if (errors == 0)
       $display("BENCH PASS");
--- a/tb/ring_model.sv
+++ b/tb/ring_model.sv
@@ -118,4 +118,95 @@
     return rings;
   endfunction
 
+  // RING WAIT FLAG
+  // STATUS bit 12 as the bench predicts it. A ring wait needs more than RING_ENTRIES - EVENT_RESERVE committed
+  // entries outside every scoring window with no event admitted and not yet started. Events whose windows have
+  // ended keep their reservations until their end words are written, and the bench allows for two of them, so the
+  // ring buffer must hold more than WAIT_UNREAD unread words. With the ring stream ready in every cycle and fewer
+  // than CENTRES rings an event it never does.
+  localparam int WAIT_UNREAD = RING_ENTRIES - 3 * EVENT_RESERVE;
+
+  typedef enum int {
+    WAIT_CLEAR,
+    WAIT_SET,
+    WAIT_UNKNOWN                              // a ring wait may have occurred since the flag was last known
+  } wait_flag_t;
+
+  class ring_wait_model;
+    wait_flag_t flag;
+    bit stalled;                              // since the core last held no event, ring_ready was low in a cycle
+                                              // or an event of CENTRES rings ended
+    int unread_bound;                         // most words that the ring buffer can hold unread, once stalled
+
+    function new();
+      core_reset();
+    endfunction
+
+    function void core_reset();
+      flag = WAIT_CLEAR;
+      stalled = 1'b0;
+      unread_bound = 0;
+    endfunction
+
+    function bit wait_possible();
+      return stalled && unread_bound > WAIT_UNREAD;
+    endfunction
+
+    // One clk cycle. The bench gives the unread bound whenever stalled is set.
+    function void cycle(bit ready, bit outstanding);
+      if (!ready)
+        stalled = 1'b1;
+      if (!outstanding) begin
+        stalled = 1'b0;
+        unread_bound = 0;
+      end
+    endfunction
+
+    // A full event writes one word more than the ring stream can take in its window.
+    function void event_end(int rings);
+      if (rings >= CENTRES)
+        stalled = 1'b1;
+    endfunction
+
+    function void backlog(int words);
+      unread_bound = words;
+      if (flag == WAIT_CLEAR && wait_possible())
+        flag = WAIT_UNKNOWN;
+    endfunction
+
+    // An accepted CONTROL write with bist_start clear. A wait that goes on sets the flag again at once.
+    function void control_write();
+      flag = wait_possible() ? WAIT_UNKNOWN : WAIT_CLEAR;
+    endfunction
+
+    // A CONTROL write with bist_start clear whose outcome was lost
+    function void control_write_lost();
+      if (flag != WAIT_CLEAR || wait_possible())
+        flag = WAIT_UNKNOWN;
+    endfunction
+
+    // A directed run that reads the flag tells the model what it expects, or what it saw.
+    function void known(bit value);
+      flag = value ? WAIT_SET : WAIT_CLEAR;
+    endfunction
+
+    function void forget();
+      flag = WAIT_UNKNOWN;
+    endfunction
+
+    function bit agrees(bit value);
+      return flag == WAIT_UNKNOWN || value == (flag == WAIT_SET);
+    endfunction
+
+    function string text();
+      return flag == WAIT_SET ? "set" : flag == WAIT_CLEAR ? "clear" : "unknown";
+    endfunction
+  endclass
+
+  function automatic ring_wait_model new_wait_model();
+    ring_wait_model model;
+    model = new();
+    return model;
+  endfunction
+
 endpackage
--- a/tb/ring_registers.sv
+++ b/tb/ring_registers.sv
@@ -24,6 +24,7 @@
   localparam int FAIL_MASK = 4;
   localparam int EMPTY = 10;
   localparam int CLEARING = 11;
+  localparam int RING_WAIT = 12;
 
   localparam int MACROS = 6;
 
