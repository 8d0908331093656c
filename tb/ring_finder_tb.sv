module ring_finder_tb;

  import ring_finder_pkg::*;
  import ring_model::*;
  import ring_stimulus::*;
  import ring_registers::*;

  // RUN SETTINGS
  string test_name = "workload";
  int seed = 1;
  int fault_macro = 2;
  real clk_period = 12.5;
  real ring_period = 50.0;
  real ring_phase = 3.1;                       // first ring edge, off the clk grid

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic reg_ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_ring_rst_n = 1'b1;

  // DESIGN PORTS
  logic [STREAMS-1:0] hit_valid = '0;
  logic [15:0]        hit_data [STREAMS] = '{default: '0};
  wire  [STREAMS-1:0] hit_ready;
  wire                ring_valid;
  wire  [31:0]        ring_data;
  logic               ring_ready = 1'b0;
  logic               reg_ring_in_valid = 1'b0;
  logic [31:0]        reg_ring_in_data = '0;
  wire                reg_ring_out_valid;
  wire  [31:0]        reg_ring_out_data;
  wire  [15:0]        scan_out;
  logic               test_mode = 1'b0;

  ring_finder dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .reg_ring_clk       (reg_ring_clk),
    .reg_ring_rst_n     (reg_ring_rst_n),
    .hit0_valid         (hit_valid[0]),
    .hit0_data          (hit_data[0]),
    .hit0_ready         (hit_ready[0]),
    .hit1_valid         (hit_valid[1]),
    .hit1_data          (hit_data[1]),
    .hit1_ready         (hit_ready[1]),
    .hit2_valid         (hit_valid[2]),
    .hit2_data          (hit_data[2]),
    .hit2_ready         (hit_ready[2]),
    .hit3_valid         (hit_valid[3]),
    .hit3_data          (hit_data[3]),
    .hit3_ready         (hit_ready[3]),
    .ring_valid         (ring_valid),
    .ring_data          (ring_data),
    .ring_ready         (ring_ready),
    .reg_ring_in_valid  (reg_ring_in_valid),
    .reg_ring_in_data   (reg_ring_in_data),
    .reg_ring_out_valid (reg_ring_out_valid),
    .reg_ring_out_data  (reg_ring_out_data),
    .test_mode          (test_mode),
    .scan_en            (1'b0),
    .scan_in            (16'h0000),
    .scan_out           (scan_out)
  );

  // ERRORS
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.1f ns in %s: %s", $realtime, test_name, message);
    if (errors >= 20) begin
      $display("too many errors, run stopped");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // CLOCKS
  initial begin : core_clock
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 12.5;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // The random runs let the ring clock drift 0.3% against clk, so the crossings see every phase.
  initial begin : ring_clock
    if ($test$plusargs("test=random"))
      ring_period = 50.15;
    #(ring_phase);
    forever begin
      reg_ring_clk = ~reg_ring_clk;
      #(ring_period / 2.0);
    end
  end

  longint clk_cycle = 0;
  longint ring_cycle = 0;

  always @(posedge clk)
    clk_cycle <= clk_cycle + 1;

  // DRIVER RANDOM SOURCE
  bit [31:0] driver_state = 32'h1f12_3bb5;

  function automatic bit [31:0] driver_word();
    driver_state ^= driver_state << 13;
    driver_state ^= driver_state >> 17;
    driver_state ^= driver_state << 5;
    return driver_state;
  endfunction

  function automatic bit driver_chance(int percent);
    return (driver_word() % 100) < percent;
  endfunction

  // STREAM STATE
  bit [15:0]          stream_queue [STREAMS][$];
  bit [STREAMS-1:0]   stream_paused = '0;
  int                 stream_gap_percent [STREAMS] = '{default: 0};
  bit [STREAMS-1:0]   ready_seen = '0;
  longint             stream_taken [STREAMS] = '{default: 0};
  bit                 streams_must_hold = 1'b1;  // hit_ready must stay low
  bit                 take_watch = 1'b0;
  longint             first_take_cycle = -1;

  bit                 ring_valid_seen = 1'b0;
  bit [31:0]          ring_data_seen = '0;
  int                 ring_ready_percent = 100;
  bit                 ring_hold_off = 1'b0;
  longint             quiet_cycles = 0;          // cycles since ring_valid was last high

  bit                 core_in_reset = 1'b1;
  bit                 core_checks_armed = 1'b0;

  // SCOREBOARD STATE
  ring_event          expected_events [$];
  mask_set_t          model_masks;
  threshold_set_t     model_thresholds;
  int                 ended_events = 0;          // end words since the last core reset
  bit                 events_register_known = 1'b1;
  longint             end_cycles [$];
  longint             words_taken = 0;

  // HIT AND RING STREAMS
  // Inputs change at the falling edge of clk. Outputs are sampled 1 ns later, which is what the next rising edge sees.
  initial begin : stream_driver
    bit        pending;
    bit [31:0] pending_word;
    forever begin
      @(negedge clk);

      // transfers at the last rising edge
      for (int s = 0; s < STREAMS; s++)
        if (hit_valid[s] && ready_seen[s]) begin
          if (stream_queue[s].size() != 0)
            void'(stream_queue[s].pop_front());
          stream_taken[s]++;
          if (take_watch && first_take_cycle < 0)
            first_take_cycle = clk_cycle;
        end
      if (ring_valid_seen && ring_ready)
        take_ring_word(ring_data_seen);
      pending = ring_valid_seen && !ring_ready;
      pending_word = ring_data_seen;

      // offers for the next rising edge
      for (int s = 0; s < STREAMS; s++) begin
        bit gap;
        gap = driver_chance(stream_gap_percent[s]);
        if (!stream_paused[s] && stream_queue[s].size() != 0 && !gap) begin
          hit_valid[s] = 1'b1;
          hit_data[s] = stream_queue[s][0];
        end
        else begin
          hit_valid[s] = 1'b0;
          hit_data[s] = driver_word();
        end
      end
      begin
        bit ready;
        ready = driver_chance(ring_ready_percent);
        ring_ready = !ring_hold_off && ready;
      end

      #1;
      if (core_checks_armed) begin
        if ($isunknown(hit_ready))
          fail($sformatf("hit_ready is unknown (%b)", hit_ready));
        if (streams_must_hold && hit_ready != '0)
          fail($sformatf("hit_ready %b while the streams must be held", hit_ready));
        if ($isunknown(ring_valid) || (ring_valid === 1'b1 && $isunknown(ring_data)))
          fail($sformatf("ring stream unknown: valid %b data %h", ring_valid, ring_data));
        if (core_in_reset && ring_valid !== 1'b0)
          fail("ring_valid high during a core reset");
        if (!core_in_reset && pending && (ring_valid !== 1'b1 || ring_data !== pending_word))
          fail($sformatf("ring word %08h withdrawn or changed before it was taken (now valid %b data %08h)",
                         pending_word, ring_valid, ring_data));
      end
      ready_seen = hit_ready;
      ring_valid_seen = ring_valid === 1'b1;
      ring_data_seen = ring_data;
      quiet_cycles = ring_valid_seen ? 0 : quiet_cycles + 1;
    end
  end

  // SCOREBOARD
  function automatic string word_text(bit [31:0] word);
    if (word[31])
      return $sformatf("end word tag %0d count %0d (%08h)", word[26:22], word[8:0], word);
    return $sformatf("ring tag %0d centre (%0d, %0d) radius %0d score %0d (%08h)",
                     word[26:22], word[9:5], word[4:0], word[13:10], word[21:14], word);
  endfunction

  function automatic void prepare(ring_event ev);
    word_queue_t rings;
    if (ev.expected_known)
      return;
    rings = event_rings(ev.bitmap, model_masks, model_thresholds, ev.tag);
    foreach (rings[i])
      ev.expected[rings[i]] = 1'b1;
    ev.expected_count = rings.size();
    ev.expected_known = 1'b1;
  endfunction

  function automatic string same_centre(ring_event ev, bit [31:0] word);
    string text;
    text = "none";
    foreach (ev.expected[key])
      if (key[9:0] == word[9:0])
        text = word_text(key);
    return text;
  endfunction

  function automatic void take_ring_word(bit [31:0] word);
    ring_event ev;
    int index;
    words_taken++;

    // end word
    if (word[31]) begin
      if (expected_events.size() == 0) begin
        fail($sformatf("%s with no event outstanding", word_text(word)));
        return;
      end
      ev = expected_events.pop_front();
      prepare(ev);
      ended_events++;
      end_cycles.push_back(clk_cycle);
      if (word[30:27] != 0 || word[21:9] != 0)
        fail($sformatf("%s has reserved bits set", word_text(word)));
      if (word[26:22] != ev.tag) begin
        fail($sformatf("%s where event %0d (tag %0d) was to end", word_text(word), ev.serial, ev.tag));
        return;
      end
      if (word[8:0] != ev.expected_count)
        fail($sformatf("%s of event %0d, model gives %0d rings", word_text(word), ev.serial, ev.expected_count));
      if (ev.received.num() != ev.expected_count) begin
        int shown;
        shown = 0;
        foreach (ev.expected[key])
          if (!ev.received.exists(key) && shown < 4) begin
            fail($sformatf("event %0d ended without %s", ev.serial, word_text(key)));
            shown++;
          end
      end
      return;
    end

    // ring word
    if (word[30:27] != 0)
      fail($sformatf("%s has reserved bits set", word_text(word)));
    index = -1;
    for (int i = 0; i < 2 && i < expected_events.size(); i++)
      if (index < 0 && expected_events[i].tag == word[26:22])
        index = i;
    if (index < 0) begin
      fail($sformatf("%s matches neither the event being ended nor the next one", word_text(word)));
      return;
    end
    ev = expected_events[index];
    prepare(ev);
    if (!ev.expected.exists(word))
      fail($sformatf("%s of event %0d is not in the model (model at that centre: %s)",
                     word_text(word), ev.serial, same_centre(ev, word)));
    else if (ev.received.exists(word))
      fail($sformatf("%s of event %0d came twice", word_text(word), ev.serial));
    else
      ev.received[word] = 1'b1;
  endfunction

  // REGISTER RING
  ring_slot ring_tx_queue [$];
  ring_slot flight [8];
  ring_slot idle_slot = new_slot(1'b0, 32'h0);
  int       ring_release_edges = 0;
  bit       ring_checks_armed = 1'b0;

  always @(posedge reg_ring_clk or negedge reg_ring_rst_n)
    if (!reg_ring_rst_n)
      ring_release_edges <= 0;
    else if (ring_release_edges < 3)
      ring_release_edges <= ring_release_edges + 1;

  // A frame driven at one falling edge leaves the ring six falling edges later. Frames sampled in reset or
  // in the two cycles after its release are not taken.
  initial begin : ring_driver
    forever begin
      ring_slot leaving;
      ring_slot entering;
      @(negedge reg_ring_clk);
      ring_cycle++;

      // frame leaving
      leaving = flight[(ring_cycle + 2) % 8];
      flight[(ring_cycle + 2) % 8] = null;
      if (leaving != null) begin
        if (leaving.dropped) begin
          if (reg_ring_out_valid !== 1'b0)
            fail($sformatf("frame %s was not taken or was cut by a ring reset, but left the ring", frame_text(leaving.frame)));
        end
        else if (reg_ring_out_valid !== 1'b1 || $isunknown(reg_ring_out_data)) begin
          fail($sformatf("frame %s did not leave the ring six cycles after entering (valid %b data %h)",
                         frame_text(leaving.frame), reg_ring_out_valid, reg_ring_out_data));
          leaving.dropped = 1'b1;
        end
        else
          leaving.response = reg_ring_out_data;
        leaving.complete = 1'b1;
      end
      else if (ring_checks_armed && reg_ring_out_valid !== 1'b0)
        fail($sformatf("a frame that never entered left the ring (valid %b data %h)", reg_ring_out_valid, reg_ring_out_data));

      // frame entering
      entering = idle_slot;
      if (ring_tx_queue.size() != 0) begin
        entering = ring_tx_queue.pop_front();
        entering.sent = 1'b1;
        entering.sent_cycle = clk_cycle;
      end
      if (entering.valid) begin
        reg_ring_in_valid = 1'b1;
        reg_ring_in_data = entering.frame;
        entering.dropped = !reg_ring_rst_n || ring_release_edges < 2;
        flight[ring_cycle % 8] = entering;
      end
      else begin
        reg_ring_in_valid = 1'b0;
        reg_ring_in_data = driver_word();
      end
    end
  end

  task automatic wait_ring_cycles(int count);
    repeat (count)
      @(negedge reg_ring_clk);
  endtask

  task automatic wait_slots(ring_slot slots [$]);
    int waited;
    waited = 0;
    foreach (slots[i])
      while (!slots[i].complete) begin
        @(negedge reg_ring_clk);
        if (++waited > slots.size() + 40) begin
          fail("register ring frames never completed");
          return;
        end
      end
  endtask

  function automatic string outcome_text(ring_access access);
    string text;
    if (access.request.dropped)
      return "frame lost";
    text = $sformatf("frame done %0d error %0d", access.request.response[1], access.request.response[0]);
    if (access.result != null)
      text = access.result.dropped ? {text, ", RESULT lost"}
                                   : {text, $sformatf(", RESULT done %0d error %0d data %04h", access.result.response[1],
                                                      access.result.response[0], access.result.response[19:4])};
    return text;
  endfunction

  function automatic void check_header(ring_slot slot, bit is_result);
    if (slot.dropped)
      return;
    if (slot.response[31:20] != slot.frame[31:20] || slot.response[3:2] != 2'b00)
      fail($sformatf("frame %s came back as %s", frame_text(slot.frame), frame_text(slot.response)));
    if (!is_result && slot.response[1] && slot.response[0])
      fail($sformatf("frame %s came back with both done and error", frame_text(slot.frame)));
  endfunction

  function automatic void judge_access(ring_access access);
    if (access.dropped()) begin
      if (access.expected != EXPECT_ANY)
        fail($sformatf("%s: frame lost on the ring", access.text()));
      return;
    end
    check_header(access.request, 1'b0);
    if (access.result != null)
      check_header(access.result, 1'b1);
    if (access.finished() && (access.is_write || access.refused()) && access.read_data() != 16'h0000)
      fail($sformatf("%s: RESULT data %04h after a write or a refused request", access.text(), access.read_data()));
    case (access.expected)
      EXPECT_OK:
        if (!access.accepted())
          fail($sformatf("%s not executed: %s", access.text(), outcome_text(access)));
      EXPECT_REFUSED:
        if (!access.refused())
          fail($sformatf("%s not refused by the core: %s", access.text(), outcome_text(access)));
      EXPECT_BUSY:
        if (!access.busy())
          fail($sformatf("%s not refused at its node: %s", access.text(), outcome_text(access)));
      EXPECT_PASS:
        if (access.request.response != access.request.frame)
          fail($sformatf("%s to no node came back as %s", access.text(), frame_text(access.request.response)));
      default:
        ;
    endcase
  endfunction

  // Frames go out in groups for distinct nodes, and each RESULT read follows its request by at least six cycles.
  task automatic issue_accesses(ring_access list [$]);
    ring_slot slots [$];
    int index;
    index = 0;
    while (index < list.size()) begin
      ring_access group [$];
      bit [7:0] used;
      int spacing;
      used = '0;
      while (index < list.size()) begin
        if (group.size() == NODES || used[list[index].node_number])
          break;
        used[list[index].node_number] = 1'b1;
        group.push_back(list[index]);
        index++;
      end
      spacing = group.size() > 6 ? group.size() : 6;
      foreach (group[i]) begin
        group[i].request = new_slot(1'b1, ring_frame(group[i].is_write, group[i].node_number, group[i].register_address, group[i].value));
        group[i].result = null;
        slots.push_back(group[i].request);
      end
      for (int i = group.size(); i < spacing; i++) begin
        ring_slot idle;
        idle = new_slot(1'b0, 32'h0);
        slots.push_back(idle);
      end
      foreach (group[i]) begin
        ring_slot read_back;
        if (group[i].node_number < NODES && group[i].expected != EXPECT_BUSY) begin
          read_back = new_slot(1'b1, ring_frame(1'b0, group[i].node_number, RESULT, 16'h0000));
          group[i].result = read_back;
        end
        else
          read_back = new_slot(1'b0, 32'h0);
        slots.push_back(read_back);
      end
    end
    foreach (slots[i])
      ring_tx_queue.push_back(slots[i]);
    wait_slots(slots);
  endtask

  // Every register access runs in this one process, and the tests post jobs to it and wait for their number.
  ring_job ring_jobs [$];
  int      jobs_posted = 0;
  int      jobs_done = 0;

  initial begin : register_service
    forever begin
      ring_job job;
      @(negedge reg_ring_clk);
      while (ring_jobs.size() != 0) begin
        job = ring_jobs.pop_front();
        issue_accesses(job.accesses);
        for (int round = 0; round < 8; round++) begin
          ring_access again [$];
          foreach (job.accesses[i])
            if (job.accesses[i].retry_busy && job.accesses[i].busy())
              again.push_back(job.accesses[i]);
          if (again.size() == 0)
            break;
          wait_ring_cycles(4);
          issue_accesses(again);
        end
        foreach (job.accesses[i])
          judge_access(job.accesses[i]);
        jobs_done++;
      end
    end
  end

  function automatic int post_accesses(ring_access list [$]);
    ring_job job;
    job = new(list);
    ring_jobs.push_back(job);
    jobs_posted++;
    return jobs_posted;
  endfunction

  task automatic wait_job(int ticket);
    while (jobs_done < ticket)
      @(negedge reg_ring_clk);
  endtask

  task automatic run_accesses(ring_access list [$]);
    wait_job(post_accesses(list));
  endtask

  task automatic write_register(int node, bit [7:0] address, bit [15:0] data, expectation_t expectation = EXPECT_OK);
    ring_access list [$];
    ring_access access;
    access = new_access(1'b1, node, address, data, expectation);
    list.push_back(access);
    run_accesses(list);
  endtask

  task automatic read_register(int node, bit [7:0] address, output bit [15:0] data);
    ring_access list [$];
    ring_access access;
    access = new_access(1'b0, node, address, 16'h0000, EXPECT_OK);
    access.retry_busy = 1'b1;
    list.push_back(access);
    run_accesses(list);
    data = access.read_data();
  endtask

  task automatic expect_register(int node, bit [7:0] address, bit [15:0] field, bit [15:0] value, string what);
    bit [15:0] data;
    read_register(node, address, data);
    if ((data & field) != value)
      fail($sformatf("%s: node %0d address %02h reads %04h, expected %04h in %04h", what, node, address, data, value, field));
  endtask

  // CONTROL AND STATUS
  bit control_enable = 1'b0;
  bit control_hold = 1'b0;

  task automatic set_control(bit enable, bit hold);
    if (enable)
      streams_must_hold = 1'b0;
    write_register(0, CONTROL, {13'h0000, 1'b0, hold, enable});
    control_enable = enable;
    control_hold = hold;
    if (!enable)
      streams_must_hold = 1'b1;
  endtask

  task automatic wait_status(bit [15:0] field, bit [15:0] value, int tries, string what, output bit [15:0] status);
    repeat (tries) begin
      read_register(0, STATUS, status);
      if ((status & field) == value)
        return;
      wait_ring_cycles(8);
    end
    fail($sformatf("STATUS never showed %s (last %04h)", what, status));
  endtask

  task automatic wait_idle();
    bit [15:0] status;
    wait_status(16'(1 << IDLE), 16'(1 << IDLE), 40, "idle", status);
  endtask

  task automatic check_partition_status(bit idle, bit hold);
    for (int node = 1; node < NODES; node++)
      expect_register(node, PARTITION_STATUS, 16'h0003, {14'h0000, hold, idle}, "partition STATUS");
  endtask

  // MASKS AND THRESHOLDS
  // Partition registers are listed per radius: the mask words for every partition node, then the thresholds.
  localparam int PARTITION_REGISTERS = RADII * (MASK_WORDS + 1) * (NODES - 1);

  function automatic int register_node(int index);
    return 1 + index % (NODES - 1);
  endfunction

  function automatic bit [7:0] partition_address(int index);
    int k;
    int w;
    k = index / ((MASK_WORDS + 1) * (NODES - 1));
    w = (index % ((MASK_WORDS + 1) * (NODES - 1))) / (NODES - 1);
    return w < MASK_WORDS ? mask_address(k, w) : threshold_address(k);
  endfunction

  function automatic bit [15:0] partition_value(mask_set_t masks, threshold_set_t thresholds, int index);
    int k;
    int w;
    k = index / ((MASK_WORDS + 1) * (NODES - 1));
    w = (index % ((MASK_WORDS + 1) * (NODES - 1))) / (NODES - 1);
    return w < MASK_WORDS ? masks[k][16 * w +: 16] : {8'h00, thresholds[k]};
  endfunction

  function automatic void partition_writes(mask_set_t masks, threshold_set_t thresholds, expectation_t expectation,
                                           ref ring_access list [$]);
    for (int index = 0; index < PARTITION_REGISTERS; index++) begin
      ring_access access;
      access = new_access(1'b1, register_node(index), partition_address(index), partition_value(masks, thresholds, index), expectation);
      list.push_back(access);
    end
  endfunction

  task automatic load_partitions(mask_set_t masks, threshold_set_t thresholds);
    ring_access list [$];
    partition_writes(masks, thresholds, EXPECT_OK, list);
    run_accesses(list);
    model_masks = masks;
    model_thresholds = thresholds;
  endtask

  task automatic read_partitions(output ring_access list [$]);
    list.delete();
    for (int index = 0; index < PARTITION_REGISTERS; index++) begin
      ring_access access;
      access = new_access(1'b0, register_node(index), partition_address(index), 16'h0000, EXPECT_OK);
      access.retry_busy = 1'b1;
      list.push_back(access);
    end
    run_accesses(list);
  endtask

  function automatic bit [15:0] read_field(ring_access access);
    bit [15:0] data;
    data = access.read_data();
    return access.register_address >= 8'hf0 ? {8'h00, data[7:0]} : data;
  endfunction

  task automatic check_partitions(mask_set_t masks, threshold_set_t thresholds, string what);
    ring_access list [$];
    read_partitions(list);
    foreach (list[i])
      if (read_field(list[i]) != partition_value(masks, thresholds, i))
        fail($sformatf("%s: %s reads %04h, expected %04h", what, list[i].text(), read_field(list[i]),
                       partition_value(masks, thresholds, i)));
  endtask

  // Every word and threshold gets its own value, built from node, radius and word, and the inverse on a second pass.
  function automatic bit [15:0] partition_pattern(int index, bit invert);
    int k;
    int w;
    bit [15:0] value;
    k = index / ((MASK_WORDS + 1) * (NODES - 1));
    w = (index % ((MASK_WORDS + 1) * (NODES - 1))) / (NODES - 1);
    if (w < MASK_WORDS)
      value = {4'(register_node(index)), 4'(k), 4'(w), 4'h6} ^ 16'ha5c3;
    else
      value = {8'h00, 4'(k), 4'(register_node(index))} ^ 16'h005a;
    return invert ? value ^ (w < MASK_WORDS ? 16'hffff : 16'h00ff) : value;
  endfunction

  // A write that also lands in another word shows only when the other word is written first, hence both orders.
  task automatic sweep_partitions(bit descending, bit invert);
    ring_access list [$];
    for (int n = 0; n < PARTITION_REGISTERS; n++) begin
      ring_access access;
      int index;
      index = descending ? PARTITION_REGISTERS - 1 - n : n;
      access = new_access(1'b1, register_node(index), partition_address(index), partition_pattern(index, invert), EXPECT_OK);
      list.push_back(access);
    end
    run_accesses(list);
    read_partitions(list);
    foreach (list[i])
      if (read_field(list[i]) != partition_pattern(i, invert))
        fail($sformatf("register sweep: %s reads %04h, expected %04h", list[i].text(), read_field(list[i]),
                       partition_pattern(i, invert)));
  endtask

  task automatic wait_ring_quiet(int cycles);
    int waited;
    waited = 0;
    while (quiet_cycles < cycles) begin
      @(negedge clk);
      if (++waited > 20000) begin
        fail("the ring stream never went quiet");
        return;
      end
    end
  endtask

  // New masks apply to every event whose first word comes after the load, so the old events must be out first.
  task automatic change_masks(mask_set_t masks, threshold_set_t thresholds);
    longint words_before;
    set_control(control_enable, 1'b1);
    wait_idle();
    check_partition_status(1'b1, 1'b1);
    wait_ring_quiet(64);
    if (expected_events.size() != 0)
      if (expected_events[0].received.num() != 0)
        fail("an event was still being output when the masks changed");
    foreach (expected_events[i]) begin
      expected_events[i].expected_known = 1'b0;
      expected_events[i].expected.delete();
    end
    words_before = words_taken;
    load_partitions(masks, thresholds);
    if (words_taken != words_before)
      fail("ring words came out while hold was set and the partitions were idle");
    set_control(control_enable, 1'b0);
  endtask

  // RESETS
  // posting edge of an access, plus a delay
  task automatic wait_for_post(ring_access access, int delay_ns);
    do
      @(negedge clk);
    while (!access.sent());
    repeat (access.node_number + 1)
      @(posedge reg_ring_clk);
    #(delay_ns);
  endtask

  task automatic assert_core_reset();
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    streams_must_hold = 1'b1;
    ready_seen = '0;
    ring_valid_seen = 1'b0;
    for (int s = 0; s < STREAMS; s++)
      stream_queue[s].delete();
    expected_events.delete();
    ended_events = 0;
    events_register_known = 1'b1;
    foreach (model_masks[k]) begin
      model_masks[k] = '0;
      model_thresholds[k] = '0;
    end
    control_enable = 1'b0;
    control_hold = 1'b0;
  endtask

  // Release 2 ns after a falling edge of clk, so the next rising edge is the first after the reset.
  task automatic release_core_reset();
    @(negedge clk);
    #2;
    rst_n = 1'b1;
    core_in_reset = 1'b0;
  endtask

  task automatic assert_ring_reset();
    reg_ring_rst_n = 1'b0;
    foreach (flight[i])
      if (flight[i] != null)
        flight[i].dropped = 1'b1;
  endtask

  task automatic release_ring_reset();
    @(negedge reg_ring_clk);
    #1;
    reg_ring_rst_n = 1'b1;
  endtask

  // Both resets fall 1 ns after the start, before any clock edge, so that their asynchronous clears
  // act on a random start before a check in the design samples it.
  task automatic power_on();
    #1;
    rst_n = 1'b0;
    reg_ring_rst_n = 1'b0;
    core_in_reset = 1'b1;
    repeat (3)
      @(negedge clk);
    core_checks_armed = 1'b1;
    repeat (3)
      @(negedge clk);
    release_core_reset();
    wait_ring_cycles(2);
    ring_checks_armed = 1'b1;
    release_ring_reset();
    wait_ring_cycles(3);
  endtask

  task automatic bring_up(mask_set_t masks, threshold_set_t thresholds);
    bit [15:0] status;
    power_on();

    // the bitmap clear takes 256 cycles, far longer than the first read
    expect_register(0, STATUS, 16'h0800, 16'h0800, "STATUS.clearing just after reset");
    wait_status(16'(1 << CLEARING), 16'h0000, 20, "the bitmap clear finished", status);
    if (status[11:0] != 12'h401)
      fail($sformatf("STATUS %04h after reset, expected empty and idle only", status));
    set_control(1'b0, 1'b1);
    wait_idle();
    load_partitions(masks, thresholds);
    set_control(1'b1, 1'b0);
  endtask

  // EVENTS
  mask_set_t stimulus_masks;
  int next_tag = 0;
  int next_serial = 0;

  function automatic ring_event new_event(int wanted_tag = -1);
    ring_event ev;
    int chosen;
    chosen = wanted_tag;
    if (chosen < 0) begin
      chosen = next_tag;
      next_tag = (next_tag + 1) % TAGS;
    end
    ev = new(next_serial, chosen);
    next_serial++;
    return ev;
  endfunction

  function automatic void send_event(ring_event ev);
    expected_events.push_back(ev);
    for (int s = 0; s < STREAMS; s++)
      foreach (ev.words[s][i])
        stream_queue[s].push_back(ev.words[s][i]);
  endfunction

  // Random draws are taken one per statement, so both simulators see the same stimulus for a seed.
  function automatic void add_random_ring(ring_event ev, int low_row, int high_row, int low_column, int high_column, int percent);
    int k;
    int row;
    int column;
    k = random_below(RADII);
    row = random_range(low_row, high_row);
    column = random_range(low_column, high_column);
    ev.add_ring(stimulus_masks[k], row, column, percent);
  endfunction

  function automatic ring_event ring_event_random(int rings, int noise, int percent);
    ring_event ev;
    ev = new_event();
    repeat (rings)
      add_random_ring(ev, 0, GRID - 1, 0, GRID - 1, percent);
    ev.add_noise(noise);
    ev.spread(10, 4'b1111);
    return ev;
  endfunction

  function automatic int expected_ring_count(ring_event ev);
    prepare(ev);
    return ev.expected_count;
  endfunction

  task automatic wait_events_done(int limit_cycles);
    int waited;
    waited = 0;
    while (expected_events.size() != 0) begin
      @(negedge clk);
      if (++waited > limit_cycles) begin
        fail($sformatf("%0d events never ended; the next is event %0d tag %0d with %0d rings seen, stream words left %0d %0d %0d %0d, ready %b",
                       expected_events.size(), expected_events[0].serial, expected_events[0].tag, expected_events[0].received.num(),
                       stream_queue[0].size(), stream_queue[1].size(), stream_queue[2].size(), stream_queue[3].size(), hit_ready));
        expected_events.delete();
        return;
      end
    end
  endtask

  task automatic wait_ended(int count, int limit_cycles);
    int waited;
    waited = 0;
    while (ended_events < count) begin
      @(negedge clk);
      if (++waited > limit_cycles) begin
        fail($sformatf("only %0d of %0d events ended", ended_events, count));
        return;
      end
    end
  endtask

  task automatic finish_traffic(int limit_cycles);
    bit [15:0] status;
    bit [15:0] count;
    wait_events_done(limit_cycles);
    for (int s = 0; s < STREAMS; s++)
      if (stream_queue[s].size() != 0)
        fail($sformatf("stream %0d still holds %0d words after every event ended", s, stream_queue[s].size()));
    wait_ring_quiet(32);
    wait_status(16'((1 << EMPTY) | (1 << IDLE)), 16'((1 << EMPTY) | (1 << IDLE)), 10, "empty and idle", status);
    if (status[CLEARING] || status[BIST_BUSY])
      fail($sformatf("STATUS %04h at the end of traffic", status));
    if (events_register_known) begin
      read_register(0, EVENTS, count);
      if (count != 16'(ended_events))
        fail($sformatf("EVENTS reads %0d after %0d end words", count, ended_events));
    end
  endtask

  // WORKLOAD
  task automatic test_workload();
    int count;
    real mean;
    int rings;
    bring_up(annulus_masks(), mask_thresholds(annulus_masks(), 55, 3));
    ring_ready_percent = 100;
    rings = 0;
    for (int i = 0; i < 72; i++) begin
      ring_event ev;
      ev = ring_event_random(3, 12, 85);
      rings += expected_ring_count(ev);
      send_event(ev);
    end
    end_cycles.delete();
    wait_events_done(72 * 300 + 5000);
    count = end_cycles.size();
    if (count < 65)
      fail($sformatf("only %0d end words for the throughput figure", count));
    else begin
      mean = real'(end_cycles[count - 1] - end_cycles[0]) / (count - 1);
      $display("workload: %0d events, %0d rings, mean %0.2f cycles between end words", count, rings, mean);
      $display("FIGURE cycles_per_event %0.2f", mean);
    end
    finish_traffic(2000);
  endtask

  // RANDOM TRAFFIC WITH BACK-PRESSURE
  function automatic ring_event random_mixed_event();
    ring_event ev;
    int kind;
    ev = new_event(random_chance(30) ? random_below(TAGS) : -1);
    kind = random_below(10);
    case (kind)
      0: ev.close_streams();
      1: begin
        add_random_ring(ev, 0, GRID - 1, 0, GRID - 1, 90);
        ev.spread(0, 4'(1 << random_below(STREAMS)));
      end
      2: begin
        ev.add_density(random_range(5, 15));
        ev.spread(20, 4'b1111);
      end
      default: begin
        repeat (random_range(1, 4))
          add_random_ring(ev, 0, GRID - 1, 0, GRID - 1, random_range(60, 100));
        ev.add_noise(random_below(24));
        ev.spread(random_below(30), 4'b1111);
      end
    endcase
    return ev;
  endfunction

  function automatic void random_pressure();
    for (int s = 0; s < STREAMS; s++)
      stream_gap_percent[s] = random_chance(25) ? 0 : random_range(5, 70);
    ring_ready_percent = random_range(20, 95);
  endfunction

  function automatic mask_set_t random_masks();
    mask_set_t masks;
    for (int b = 0; b < RADII * MASK_BITS; b++)
      masks[b / MASK_BITS][b % MASK_BITS] = random_chance(12);
    return masks;
  endfunction

  // Radius k leaves out every bit b with b mod RADII = k, at most one in each group of eight. The best radius at a
  // centre is then the one whose left-out bits hold the fewest hits, which spreads the best radius over all of them.
  function automatic mask_set_t sparse_gap_masks();
    mask_set_t masks;
    for (int b = 0; b < RADII * MASK_BITS; b++)
      masks[b / MASK_BITS][b % MASK_BITS] = (b % MASK_BITS) % RADII != b / MASK_BITS;
    return masks;
  endfunction

  task automatic test_random();
    mask_set_t masks;
    random_seed(seed);
    masks = annulus_masks();
    bring_up(masks, mask_thresholds(masks, random_range(40, 65), 2));
    for (int i = 0; i < 64; i++) begin
      if (i % 16 == 0)
        random_pressure();
      if (i == 32) begin
        mask_set_t other;
        other = random_masks();
        change_masks(other, mask_thresholds(other, random_range(30, 50), 2));
      end
      send_event(random_mixed_event());
      if (random_chance(10))
        repeat (random_below(400))
          @(negedge clk);
    end
    finish_traffic(64 * 1500);
  endtask

  // CORE RESET
  function automatic void send_restart_event();
    ring_event ev;
    ev = new_event();
    add_random_ring(ev, 4, 27, 4, 27, 95);
    ev.spread(10, 4'b1111);
    send_event(ev);
  endfunction

  // The restart event is offered from the first cycle after the release, and the frame reaches the top node
  // in the first ring cycle after it.
  task automatic restart_after_core_reset(bit [7:0] first_address, bit [15:0] first_data, output ring_access first);
    ring_access list [$];
    int ticket;
    send_restart_event();
    first = new_access(1'b1, 0, first_address, first_data, EXPECT_ANY);
    list.push_back(first);
    if (first_address == CONTROL && first_data[ENABLE])
      streams_must_hold = 1'b0;
    ticket = post_accesses(list);
    do
      @(negedge clk);
    while (!first.sent());
    #2;
    rst_n = 1'b1;
    core_in_reset = 1'b0;
    wait_job(ticket);
  endtask

  task automatic frames_in_core_reset();
    ring_access list [$];
    ring_access access;
    access = new_access(1'b1, 0, BIST_INJECT, 16'h002a, EXPECT_BUSY);
    list.push_back(access);
    access = new_access(1'b0, 0, STATUS, 16'h0000, EXPECT_BUSY);
    list.push_back(access);
    for (int node = 1; node < NODES; node++) begin
      access = new_access(node[0], node, node[0] ? threshold_address(0) : PARTITION_STATUS, 16'h0011, EXPECT_BUSY);
      list.push_back(access);
    end
    run_accesses(list);
  endtask

  task automatic test_core_reset();
    mask_set_t masks;
    threshold_set_t thresholds;
    ring_access first;
    ring_access list [$];
    bit [15:0] status;
    int ticket;
    masks = annulus_masks();
    thresholds = mask_thresholds(masks, 55, 3);
    bring_up(masks, thresholds);

    // reset in mid-traffic
    for (int s = 0; s < STREAMS; s++)
      stream_gap_percent[s] = 20;
    ring_ready_percent = 70;
    for (int i = 0; i < 30; i++)
      send_event(ring_event_random(3, 10, 85));
    wait_ended(5, 20000);
    @(negedge clk);
    #(2 + random_below(9));
    assert_core_reset();
    wait_ring_cycles(4);
    frames_in_core_reset();
    restart_after_core_reset(CONTROL, 16'h0003, first);
    if (!first.accepted())
      set_control(1'b1, 1'b1);
    control_enable = 1'b1;
    control_hold = 1'b1;
    expect_register(0, CONTROL, 16'h0007, 16'h0003, "CONTROL after the first write");
    expect_register(0, BIST_INJECT, 16'h003f, 16'h0000, "BIST_INJECT after a core reset");
    expect_register(0, BIST_CYCLES, 16'hffff, 16'h0000, "BIST_CYCLES after a core reset");
    for (int node = 1; node < NODES; node++) begin
      expect_register(node, threshold_address(RADII - 1), 16'h00ff, 16'h0000, "THRESHOLD after a core reset");
      expect_register(node, mask_address(RADII / 2, MASK_WORDS / 2), 16'hffff, 16'h0000, "MASK after a core reset");
    end
    wait_status(16'(1 << CLEARING), 16'h0000, 20, "the bitmap clear finished", status);
    load_partitions(masks, thresholds);
    set_control(1'b1, 1'b0);
    for (int i = 0; i < 6; i++)
      send_event(ring_event_random(3, 10, 85));
    finish_traffic(20000);

    // reset while register writes are in flight
    for (int i = 0; i < 20; i++)
      send_event(ring_event_random(2, 8, 85));
    wait_ended(3, 20000);
    set_control(1'b1, 1'b1);
    wait_idle();
    wait_ring_quiet(64);
    begin
      mask_set_t inverted;
      foreach (inverted[k])
        inverted[k] = ~masks[k];
      partition_writes(inverted, thresholds, EXPECT_ANY, list);
    end
    // the reset falls while the core takes over a posted write
    ticket = post_accesses(list);
    wait_for_post(list[121], 4 + random_below(16));
    assert_core_reset();
    wait_ring_cycles(10);
    send_restart_event();
    release_core_reset();
    wait_job(ticket);

    // no write survives the reset or appears after it
    expect_register(0, BIST_INJECT, 16'h003f, 16'h0000, "BIST_INJECT after a core reset");
    expect_register(0, CONTROL, 16'h0007, 16'h0000, "CONTROL after a core reset");
    expect_register(0, EVENTS, 16'hffff, 16'h0000, "EVENTS after a core reset");
    begin
      mask_set_t zero_masks;
      threshold_set_t zero_thresholds;
      foreach (zero_masks[k]) begin
        zero_masks[k] = '0;
        zero_thresholds[k] = '0;
      end
      check_partitions(zero_masks, zero_thresholds, "after a core reset during a mask load");
    end
    repeat (200)
      @(negedge clk);
    set_control(1'b0, 1'b1);
    load_partitions(masks, thresholds);
    set_control(1'b1, 1'b0);
    for (int i = 0; i < 6; i++)
      send_event(ring_event_random(3, 10, 85));
    finish_traffic(20000);
  endtask

  // RING RESET
  task automatic test_ring_reset();
    mask_set_t masks;
    threshold_set_t thresholds;
    mask_set_t new_masks;
    threshold_set_t new_thresholds;
    ring_access list [$];
    ring_slot after [7];
    bit [15:0] data;
    int ticket;
    masks = annulus_masks();
    thresholds = mask_thresholds(masks, 55, 3);
    bring_up(masks, thresholds);

    // reset in mid-traffic with reads in flight
    for (int s = 0; s < STREAMS; s++)
      stream_gap_percent[s] = 10;
    ring_ready_percent = 80;
    for (int i = 0; i < 24; i++)
      send_event(ring_event_random(3, 10, 85));
    wait_ended(3, 20000);
    for (int n = 0; n < 3; n++) begin
      ring_access access;
      access = new_access(1'b0, 0, n == 1 ? EVENTS : STATUS, 16'h0000, EXPECT_ANY);
      list.push_back(access);
      for (int node = 1; node < NODES; node++) begin
        access = new_access(1'b0, node, PARTITION_STATUS, 16'h0000, EXPECT_ANY);
        list.push_back(access);
      end
    end
    ticket = post_accesses(list);
    wait_ring_cycles(9);
    #(3 + random_below(40));
    assert_ring_reset();
    while (ring_tx_queue.size() != 0 || ring_jobs.size() != 0)
      wait_ring_cycles(1);
    wait_ring_cycles(2);

    // frames from the first cycle after the release
    // Two are not taken, and each node refuses in its own first two cycles, so the first frame taken is refused
    // at nodes 0 and 1, the second at node 0, and the third is posted there.
    @(negedge reg_ring_clk);
    #1;
    after[0] = new_slot(1'b1, ring_frame(1'b0, 0, STATUS, 16'h0000));
    after[1] = new_slot(1'b1, ring_frame(1'b1, 6, 8'h12, 16'h3456));
    after[2] = new_slot(1'b1, ring_frame(1'b0, 1, PARTITION_STATUS, 16'h0000));
    after[3] = new_slot(1'b1, ring_frame(1'b0, 0, STATUS, 16'h0000));
    after[4] = new_slot(1'b1, ring_frame(1'b0, 0, STATUS, 16'h0000));
    after[5] = new_slot(1'b1, ring_frame(1'b1, 5, 8'ha5, 16'h5a5a));
    after[6] = new_slot(1'b1, ring_frame(1'b0, 1, RESULT, 16'h0000));
    foreach (after[i])
      ring_tx_queue.push_back(after[i]);
    release_ring_reset();
    wait_job(ticket);
    begin
      ring_slot slots [$];
      foreach (after[i])
        slots.push_back(after[i]);
      wait_slots(slots);
    end
    if (!after[0].dropped || !after[1].dropped)
      fail("bench: the frames around the ring reset release were not placed in its first two cycles");
    for (int i = 2; i < 5; i++) begin
      bit [1:0] outcome;
      outcome = i == 4 ? 2'b10 : 2'b01;
      check_header(after[i], 1'b0);
      if (after[i].dropped || after[i].response[1:0] != outcome)
        fail($sformatf("frame %0d cycles after a ring reset came back as %s, expected done %0d error %0d", i + 1,
                       frame_text(after[i].response), outcome[1], outcome[0]));
    end
    if (after[5].dropped || after[5].response != after[5].frame)
      fail($sformatf("frame for node 5 after a ring reset came back as %s", frame_text(after[5].response)));
    check_header(after[6], 1'b1);
    if (after[6].dropped || after[6].response[19:0] != 20'h00000)
      fail($sformatf("RESULT of node 1 after a ring reset is %s, expected cleared", frame_text(after[6].response)));
    expect_register(0, CONTROL, 16'h0007, 16'h0001, "CONTROL after a ring reset");
    read_register(0, STATUS, data);
    read_register(0, EVENTS, data);
    for (int i = 0; i < 8; i++)
      send_event(ring_event_random(3, 10, 85));
    wait_ended(ended_events + 4, 20000);

    // reset in the middle of a mask load
    new_masks = reversed_masks();
    new_thresholds = mask_thresholds(new_masks, 45, 2);
    set_control(1'b1, 1'b1);
    wait_idle();
    check_partition_status(1'b1, 1'b1);
    wait_ring_quiet(64);
    list.delete();
    partition_writes(new_masks, new_thresholds, EXPECT_ANY, list);
    // the ring reset falls while the core works on a posted write
    ticket = post_accesses(list);
    wait_for_post(list[161], 4 + random_below(16));
    assert_ring_reset();
    wait_ring_cycles(3);
    release_ring_reset();
    wait_job(ticket);

    // every register holds its old or its new value, and the new one where the write was confirmed
    begin
      ring_access readback [$];
      int unknown;
      unknown = 0;
      read_partitions(readback);
      foreach (readback[i]) begin
        bit [15:0] old_value;
        bit [15:0] new_value;
        bit [15:0] value;
        old_value = partition_value(masks, thresholds, i);
        new_value = partition_value(new_masks, new_thresholds, i);
        value = read_field(readback[i]);
        if (list[i].accepted()) begin
          if (value != new_value)
            fail($sformatf("%s was confirmed but reads %04h", list[i].text(), value));
        end
        else if (list[i].busy() || list[i].refused()) begin
          if (value != old_value)
            fail($sformatf("%s was refused but reads %04h, expected %04h", list[i].text(), value, old_value));
        end
        else begin
          unknown++;
          if (value != old_value && value != new_value)
            fail($sformatf("%s in flight at a ring reset reads %04h, neither %04h nor %04h", list[i].text(), value,
                           old_value, new_value));
        end
      end
      $display("ring reset during a mask load: %0d writes had no outcome", unknown);
    end
    load_partitions(new_masks, new_thresholds);
    check_partitions(new_masks, new_thresholds, "after the reload");
    set_control(1'b1, 1'b0);
    for (int i = 0; i < 6; i++)
      send_event(ring_event_random(3, 10, 85));
    finish_traffic(30000);
  endtask

  // REGISTERS AND ERROR FRAMES
  task automatic raw_frames(ring_slot slots [$]);
    foreach (slots[i])
      ring_tx_queue.push_back(slots[i]);
    wait_slots(slots);
  endtask

  task automatic test_registers();
    mask_set_t masks;
    threshold_set_t thresholds;
    ring_access list [$];
    ring_access access;
    bit [15:0] data;
    masks = annulus_masks();
    thresholds = mask_thresholds(masks, 55, 3);
    bring_up(masks, thresholds);
    check_partitions(masks, thresholds, "after the load");

    // top registers
    expect_register(0, CONTROL, 16'h0007, 16'h0001, "CONTROL");
    expect_register(0, BIST_CYCLES, 16'hffff, 16'h0000, "BIST_CYCLES before any BIST");
    expect_register(0, EVENTS, 16'hffff, 16'h0000, "EVENTS before any event");
    expect_register(0, STATUS, 16'h0fff, 16'h0401, "STATUS when empty");
    for (int i = 0; i < 3; i++) begin
      bit [15:0] pattern;
      pattern = i == 0 ? 16'h002a : i == 1 ? 16'h0015 : 16'h0000;
      write_register(0, BIST_INJECT, pattern);
      expect_register(0, BIST_INJECT, 16'h003f, pattern, "BIST_INJECT");
    end
    set_control(1'b1, 1'b1);
    expect_register(0, CONTROL, 16'h0007, 16'h0003, "CONTROL with hold");
    check_partition_status(1'b1, 1'b1);
    set_control(1'b0, 1'b0);
    expect_register(0, CONTROL, 16'h0007, 16'h0000, "CONTROL cleared");
    check_partition_status(1'b1, 1'b0);
    set_control(1'b1, 1'b0);

    // writes refused without hold
    list.delete();
    for (int node = 1; node < NODES; node++) begin
      access = new_access(1'b1, node, mask_address(node % RADII, node), 16'h5a5a, EXPECT_REFUSED);
      list.push_back(access);
    end
    for (int node = 1; node < NODES; node++) begin
      access = new_access(1'b1, node, threshold_address(RADII - node), 16'h0077, EXPECT_REFUSED);
      list.push_back(access);
    end
    run_accesses(list);
    check_partitions(masks, thresholds, "after refused writes");

    // unknown addresses
    list.delete();
    for (int i = 0; i < 5; i++) begin
      bit [7:0] address;
      address = i == 0 ? 8'h05 : i == 1 ? 8'h10 : i == 2 ? 8'h80 : i == 3 ? 8'he0 : 8'hfe;
      access = new_access(1'b0, 0, address, 16'h0000, EXPECT_REFUSED);
      list.push_back(access);
      access = new_access(1'b1, 0, address, 16'h0001, EXPECT_REFUSED);
      list.push_back(access);
    end
    for (int node = 1; node < NODES; node++) begin
      access = new_access(1'b1, node, mask_address(node - 1, MASK_WORDS), 16'hffff, EXPECT_REFUSED);
      list.push_back(access);
      access = new_access(1'b0, node, mask_address(node - 1, 15), 16'h0000, EXPECT_REFUSED);
      list.push_back(access);
      access = new_access(1'b0, node, threshold_address(RADII), 16'h0000, EXPECT_REFUSED);
      list.push_back(access);
      access = new_access(1'b0, node, 8'he1, 16'h0000, EXPECT_REFUSED);
      list.push_back(access);
      access = new_access(1'b0, node, 8'h02, 16'h0000, EXPECT_OK);
      list.push_back(access);
    end
    if (16 * RADII < 'he0) begin
      access = new_access(1'b0, 2, mask_address(RADII, 0), 16'h0000, EXPECT_REFUSED);
      list.push_back(access);
    end
    access = new_access(1'b1, 0, RESULT, 16'h0001, EXPECT_REFUSED);
    list.push_back(access);
    access = new_access(1'b1, 3, RESULT, 16'h0001, EXPECT_REFUSED);
    list.push_back(access);
    access = new_access(1'b1, 4, PARTITION_STATUS, 16'h0003, EXPECT_REFUSED);
    list.push_back(access);
    run_accesses(list);
    expect_register(0, CONTROL, 16'h0007, 16'h0001, "CONTROL after refused writes");

    // frames for no node pass unchanged
    list.delete();
    for (int node = 5; node < 8; node++) begin
      bit [7:0] address;
      bit [15:0] data;
      address = random_word();
      data = random_word();
      access = new_access(node[0], node, address, data, EXPECT_PASS);
      list.push_back(access);
    end
    run_accesses(list);

    // busy node: a second frame right behind a posted one is refused, and RESULT is not done yet
    // Two reads with different nonzero data follow each other, so stale data from the first shows in the second.
    for (int n = 0; n < 2; n++) begin
      ring_slot slots [$];
      ring_slot posted;
      ring_slot second;
      ring_slot early;
      ring_slot late;
      ring_slot spacer;
      bit [7:0] address;
      bit [15:0] value;
      address = n == 0 ? mask_address(RADII - 1, MASK_WORDS / 2) : threshold_address(RADII - 1);
      value = n == 0 ? masks[RADII - 1][16 * (MASK_WORDS / 2) +: 16] : {8'h00, thresholds[RADII - 1]};
      if (value == 16'h0000)
        fail($sformatf("bench: register %02h holds 0, which hides stale RESULT data", address));
      posted = new_slot(1'b1, ring_frame(1'b0, 3, address, 16'h0000));
      second = new_slot(1'b1, ring_frame(1'b0, 3, threshold_address(0), 16'h0000));
      early = new_slot(1'b1, ring_frame(1'b0, 3, RESULT, 16'h0000));
      late = new_slot(1'b1, ring_frame(1'b0, 3, RESULT, 16'h0000));
      slots.push_back(posted);
      slots.push_back(second);
      slots.push_back(early);
      for (int i = 0; i < 5; i++) begin
        spacer = new_slot(1'b0, 32'h0);
        slots.push_back(spacer);
      end
      slots.push_back(late);
      raw_frames(slots);
      check_header(posted, 1'b0);
      check_header(second, 1'b0);
      check_header(early, 1'b1);
      check_header(late, 1'b1);
      if (posted.response[1:0] != 2'b10)
        fail($sformatf("read of an idle node came back as %s", frame_text(posted.response)));
      if (second.response[1:0] != 2'b01)
        fail($sformatf("frame right behind a posted one came back as %s", frame_text(second.response)));
      if (early.response[1:0] != 2'b00 || early.response[19:4] != 16'h0000)
        fail($sformatf("RESULT one cycle after posting is %s, expected not done with data 0000", frame_text(early.response)));
      if (late.response[1:0] != 2'b10 || late.response[19:4] != value)
        fail($sformatf("RESULT seven cycles after posting is %s, expected done with data %04h", frame_text(late.response),
                       value));
    end

    // random masks, read back and scored
    begin
      mask_set_t other;
      threshold_set_t other_thresholds;
      other = random_masks();
      other_thresholds = mask_thresholds(other, 35, 2);
      for (int i = 0; i < 4; i++)
        send_event(ring_event_random(4, 30, 90));
      change_masks(other, other_thresholds);
      check_partitions(other, other_thresholds, "random masks");
      for (int i = 0; i < 8; i++)
        send_event(ring_event_random(4, 30, 90));
      finish_traffic(20000);
    end

    // every mask word and threshold on its own, in both write orders
    set_control(1'b1, 1'b1);
    wait_idle();
    sweep_partitions(1'b1, 1'b0);
    sweep_partitions(1'b0, 1'b1);

    // nearly full masks and dense events, so that every group of mask bits counts high
    begin
      mask_set_t dense;
      dense = sparse_gap_masks();
      load_partitions(dense, mask_thresholds(dense, 30, 2));
      set_control(1'b1, 1'b0);
      for (int i = 0; i < 8; i++) begin
        ring_event ev;
        ev = new_event();
        ev.add_density(random_range(40, 90));
        ev.spread(5, 4'b1111);
        send_event(ev);
      end
      finish_traffic(8 * 700 + 5000);
    end
  endtask

  // BIST
  int bist_cycles_seen = -1;

  task automatic start_bist(expectation_t expectation, output ring_access access);
    ring_access list [$];
    access = new_access(1'b1, 0, CONTROL, 16'h0005, expectation);
    list.push_back(access);
    run_accesses(list);
  endtask

  // Polls STATUS until BIST is done. The frame time of the last read that saw it busy bounds when it ran.
  task automatic wait_bist(bit [5:0] fail_mask, output longint last_busy_cycle);
    bit [15:0] status;
    bit [15:0] cycles;
    last_busy_cycle = -1;
    for (int tries = 0; tries < 200; tries++) begin
      ring_access list [$];
      ring_access access;
      access = new_access(1'b0, 0, STATUS, 16'h0000, EXPECT_OK);
      list.push_back(access);
      run_accesses(list);
      status = access.read_data();
      if (status[BIST_BUSY]) begin
        last_busy_cycle = access.request.sent_cycle;
        if (status[BIST_DONE])
          fail($sformatf("STATUS %04h shows BIST busy and done", status));
      end
      else if (status[BIST_DONE])
        break;
      else
        fail($sformatf("STATUS %04h shows BIST neither busy nor done after an accepted start", status));
      wait_ring_cycles(20);
    end
    if (!status[BIST_DONE]) begin
      fail("BIST never finished");
      return;
    end
    if (status[BIST_FAIL] != (fail_mask != 0) || status[FAIL_MASK +: MACROS] != fail_mask)
      fail($sformatf("BIST ended with STATUS %04h, expected fail %0d and mask %06b", status, fail_mask != 0, fail_mask));
    read_register(0, BIST_CYCLES, cycles);
    $display("BIST done in %0d cycles, fail mask %06b", cycles, status[FAIL_MASK +: MACROS]);
    $display("FIGURE bist_cycles %0d", cycles);
    if (cycles == 0 || cycles > 12000)
      fail($sformatf("BIST_CYCLES reads %0d", cycles));
    if (bist_cycles_seen >= 0 && cycles != bist_cycles_seen)
      fail($sformatf("BIST_CYCLES %0d differs from the earlier run's %0d", cycles, bist_cycles_seen));
    bist_cycles_seen = cycles;
    events_register_known = 1'b0;
  endtask

  task automatic check_hits_held(longint last_busy_cycle, string what);
    if (first_take_cycle >= 0 && first_take_cycle <= last_busy_cycle)
      fail($sformatf("%s: a hit was taken in cycle %0d while BIST ran (seen busy in cycle %0d)", what, first_take_cycle,
                     last_busy_cycle));
    take_watch = 1'b0;
  endtask

  task automatic test_bist();
    mask_set_t masks;
    threshold_set_t thresholds;
    ring_access access;
    longint last_busy_cycle;
    bit [15:0] status;
    int offsets [3] = '{0, 3, 12};
    masks = annulus_masks();
    thresholds = mask_thresholds(masks, 55, 3);
    bring_up(masks, thresholds);

    // refused while events are in flight
    for (int i = 0; i < 12; i++)
      send_event(ring_event_random(3, 10, 85));
    wait_ended(2, 20000);
    start_bist(EXPECT_REFUSED, access);
    expect_register(0, CONTROL, 16'h0007, 16'h0001, "CONTROL after a refused BIST start");
    expect_register(0, STATUS, 16'h000e, 16'h0000, "STATUS after a refused BIST start");
    wait_events_done(20000);
    wait_ring_quiet(32);
    wait_status(16'((1 << EMPTY) | (1 << IDLE)), 16'((1 << EMPTY) | (1 << IDLE)), 10, "empty and idle", status);

    // accepted when idle, with hits waiting behind it
    start_bist(EXPECT_OK, access);
    first_take_cycle = -1;
    take_watch = 1'b1;
    begin
      ring_access list [$];
      ring_access other;
      other = new_access(1'b1, 0, BIST_INJECT, 16'h0001, EXPECT_REFUSED);
      list.push_back(other);
      other = new_access(1'b1, 0, CONTROL, 16'h0001, EXPECT_REFUSED);
      list.push_back(other);
      other = new_access(1'b1, 0, CONTROL, 16'h0005, EXPECT_REFUSED);
      list.push_back(other);
      run_accesses(list);
    end
    send_event(ring_event_random(3, 10, 85));
    wait_bist(6'b000000, last_busy_cycle);
    check_hits_held(last_busy_cycle, "BIST after an idle start");
    expect_register(0, CONTROL, 16'h0007, 16'h0001, "CONTROL after BIST");
    expect_register(0, BIST_INJECT, 16'h003f, 16'h0000, "BIST_INJECT after refused writes");
    for (int i = 0; i < 6; i++)
      send_event(ring_event_random(3, 10, 85));
    wait_events_done(20000);
    wait_ring_quiet(32);

    // a start raced by hits: either BIST runs with the hits held, or the start is refused
    for (int attempt = 0; attempt < 3; attempt++) begin
      ring_access list [$];
      int ticket;
      wait_status(16'((1 << EMPTY) | (1 << IDLE)), 16'((1 << EMPTY) | (1 << IDLE)), 10, "empty and idle", status);
      access = new_access(1'b1, 0, CONTROL, 16'h0005, EXPECT_ANY);
      list.push_back(access);
      first_take_cycle = -1;
      ticket = post_accesses(list);
      do
        @(negedge clk);
      while (!access.sent());
      #(ring_period / 2.0);
      repeat (offsets[attempt])
        @(negedge clk);
      take_watch = 1'b1;
      send_event(ring_event_random(2, 6, 90));
      wait_job(ticket);
      if (access.accepted()) begin
        $display("BIST start raced by hits %0d cycles later: accepted", offsets[attempt]);
        wait_bist(6'b000000, last_busy_cycle);
        check_hits_held(last_busy_cycle, "BIST raced by hits");
      end
      else if (access.refused()) begin
        $display("BIST start raced by hits %0d cycles later: refused", offsets[attempt]);
        take_watch = 1'b0;
        expect_register(0, CONTROL, 16'h0007, 16'h0001, "CONTROL after a refused BIST start");
      end
      else
        fail($sformatf("BIST start raced by hits: %s", outcome_text(access)));
      wait_events_done(20000);
      wait_ring_quiet(32);
    end
    for (int i = 0; i < 6; i++)
      send_event(ring_event_random(3, 10, 85));
    finish_traffic(20000);
  endtask

  // TEST-MODE BYPASS
  // With test_mode set, the capture flops that a read's compare looks at hold the write data of the operation after
  // that read. In elements 1 to 4 this is the inverse background of the write that follows, so a whole run in test
  // mode fails on every macro. In the last element (up r0) a read follows a read of the same zero background, so
  // test_mode is also raised there alone, half its 512 cycles before the run ends. Every capture flop must then
  // load zero, and only an injected macro fails, from bit 0.
  // Test mode holds the chip selects off, so it covers either every write of a run or none. A write of element 4
  // skipped in test mode would leave ones in the bitmap.
  localparam int BYPASS_LEAD_CYCLES = 256;

  task automatic bypass_bist(bit [5:0] inject, bit whole_run);
    ring_access access;
    longint raise_cycle;
    longint last_busy_cycle;
    bit [15:0] status;
    if (bist_cycles_seen <= BYPASS_LEAD_CYCLES) begin
      fail("bench: no clean BIST run gave the run length before the test-mode run");
      return;
    end
    write_register(0, BIST_INJECT, {10'h000, inject});

    // Both resets were released long ago, so the synchronizer bypass that test_mode also selects changes nothing.
    test_mode = whole_run;
    start_bist(EXPECT_OK, access);
    if (!whole_run) begin
      raise_cycle = access.request.sent_cycle + bist_cycles_seen - BYPASS_LEAD_CYCLES;
      while (clk_cycle < raise_cycle)
        @(negedge clk);
      test_mode = 1'b1;
      read_register(0, STATUS, status);
      if (!status[BIST_BUSY])
        fail($sformatf("STATUS %04h: BIST had ended before test_mode rose", status));
    end
    wait_bist(whole_run ? 6'b111111 : inject, last_busy_cycle);
    test_mode = 1'b0;
  endtask

  task automatic test_bist_fault();
    mask_set_t masks;
    threshold_set_t thresholds;
    ring_access access;
    longint last_busy_cycle;
    bit [5:0] inject;
    masks = annulus_masks();
    thresholds = mask_thresholds(masks, 55, 3);
    bring_up(masks, thresholds);
    inject = 6'(1 << fault_macro);
    write_register(0, BIST_INJECT, {10'h000, inject});
    expect_register(0, BIST_INJECT, 16'h003f, {10'h000, inject}, "BIST_INJECT");
    start_bist(EXPECT_OK, access);
    wait_bist(inject, last_busy_cycle);
    expect_register(0, BIST_INJECT, 16'h003f, {10'h000, inject}, "BIST_INJECT after BIST");

    // then a macro of the other kind, a ring-buffer bank for a bitmap bank and the reverse
    inject = 6'(1 << (fault_macro < 4 ? 4 + fault_macro % 2 : fault_macro - 4));
    write_register(0, BIST_INJECT, {10'h000, inject});
    start_bist(EXPECT_OK, access);
    wait_bist(inject, last_busy_cycle);

    // capture flops in test mode, over a whole run and over the last element alone
    bypass_bist(6'b000000, 1'b1);
    bypass_bist(6'b101010, 1'b0);
    bypass_bist(6'b010101, 1'b0);

    // a failing run still leaves the bitmap zero for the traffic behind it
    for (int i = 0; i < 6; i++)
      send_event(ring_event_random(3, 10, 85));
    wait_events_done(20000);
    wait_ring_quiet(32);
    write_register(0, BIST_INJECT, 16'h0000);
    start_bist(EXPECT_OK, access);
    wait_bist(6'b000000, last_busy_cycle);
    for (int i = 0; i < 6; i++)
      send_event(ring_event_random(3, 10, 85));
    finish_traffic(20000);
  endtask

  // RINGS IN EVERY QUADRANT, ACROSS THE BOUNDARIES, AND TIES
  int quadrant_rings [4] = '{default: 0};
  int boundary_rings [2] = '{default: 0};

  function automatic void tally_rings(ring_event ev);
    prepare(ev);
    foreach (ev.expected[key]) begin
      int row;
      int column;
      row = key[9:5];
      column = key[4:0];
      quadrant_rings[2 * (row / QUAD) + column / QUAD]++;
      if (column == QUAD - 1 || column == QUAD)
        boundary_rings[0]++;
      if (row == QUAD - 1 || row == QUAD)
        boundary_rings[1]++;
    end
  endfunction

  function automatic void expect_tie(ring_event ev, int row, int column, int other_row, int other_column);
    int score [GRID * GRID];
    int radius [GRID * GRID];
    centre_scores(ev.bitmap, model_masks, model_thresholds, score, radius);
    if (score[GRID * row + column] == 0 || score[GRID * row + column] != score[GRID * other_row + other_column])
      fail($sformatf("bench: event %0d has no tie between (%0d, %0d) and (%0d, %0d)", ev.serial, row, column, other_row, other_column));
  endfunction

  function automatic int centre_score(ring_event ev, int row, int column);
    int best;
    best = 0;
    for (int k = 0; k < RADII; k++) begin
      int sum;
      sum = 0;
      for (int b = 0; b < MASK_BITS; b++)
        if (model_masks[k][b])
          sum += ev.pixel(row + b / WINDOW - WINDOW_OFFSET, column + b % WINDOW - WINDOW_OFFSET);
      if (sum != 0 && sum >= int'(model_thresholds[k]) && sum > best)
        best = sum;
    end
    return best;
  endfunction

  function automatic bit has_centre(word_queue_t rings, int row, int column);
    foreach (rings[i])
      if (rings[i][9:5] == row && rings[i][4:0] == column)
        return 1'b1;
    return 1'b0;
  endfunction

  // Pixels are dropped from a mirrored tie until the two centres differ by one, with the winner a ring. The lower
  // score is taken with bits 1 and 2 clear where possible, so that either bit stuck at 1 turns the veto around.
  function automatic ring_event near_tie_event(int k, int row, int column, int other_row, int other_column, bit first_wins);
    ring_event ev;
    ring_event fallback;
    int winner_row;
    int winner_column;
    int loser_row;
    int loser_column;
    winner_row = first_wins ? row : other_row;
    winner_column = first_wins ? column : other_column;
    loser_row = first_wins ? other_row : row;
    loser_column = first_wins ? other_column : column;
    fallback = null;
    for (int attempt = 0; attempt < 80; attempt++) begin
      int high;
      int low;
      word_queue_t rings;
      ev = new_event(next_tag);
      ev.add_ring(model_masks[k], row, column, 100);
      if (row == other_row)
        ev.mirror_columns(column);
      else
        ev.mirror_rows(row);
      repeat (1 + random_below(3)) begin
        int pixel_row;
        int pixel_column;
        pixel_row = random_range(row - WINDOW_OFFSET, other_row + WINDOW_OFFSET);
        pixel_column = random_range(column - WINDOW_OFFSET, other_column + WINDOW_OFFSET);
        if (ev.pixel(pixel_row, pixel_column))
          ev.bitmap[pixel_row][pixel_column] = 1'b0;
      end
      high = centre_score(ev, winner_row, winner_column);
      low = centre_score(ev, loser_row, loser_column);
      if (low == 0 || high != low + 1)
        continue;
      rings = event_rings(ev.bitmap, model_masks, model_thresholds, ev.tag);
      if (!has_centre(rings, winner_row, winner_column))
        continue;
      if ((low & 6) == 0) begin
        next_tag = (next_tag + 1) % TAGS;
        return ev;
      end
      if (fallback == null)
        fallback = ev;
    end
    next_tag = (next_tag + 1) % TAGS;
    if (fallback == null) begin
      $display("no near tie found at (%0d, %0d), the last draw is sent", row, column);
      return ev;
    end
    return fallback;
  endfunction

  task automatic test_rings();
    mask_set_t masks;
    int k;
    masks = annulus_masks();
    bring_up(masks, mask_thresholds(masks, 55, 3));
    for (int i = 0; i < 45; i++) begin
      ring_event ev;
      int row;
      int column;
      int tie [4];
      ev = new_event();
      k = random_range(1, RADII - 1);
      tie = '{-1, -1, -1, -1};
      case (i % 9)
        8: begin
          for (int q = 0; q < 4; q++)
            add_random_ring(ev, (GRID - 3) * (q / 2), (GRID - 3) * (q / 2) + 2, (GRID - 3) * (q % 2), (GRID - 3) * (q % 2) + 2, 90);
          add_random_ring(ev, GRID - 2, GRID - 1, QUAD - 1, QUAD, 90);
          column = random_range(2, QUAD - 3);
          ev.add_ring(masks[k], GRID - 1, column, 90);
          ev.add_ring(masks[k], GRID - 1, column + QUAD, 90);
        end
        0: for (int q = 0; q < 4; q++)
             add_random_ring(ev, QUAD * (q / 2) + 2, QUAD * (q / 2) + QUAD - 3, QUAD * (q % 2) + 2, QUAD * (q % 2) + QUAD - 3, 85);
        1: repeat (3)
             add_random_ring(ev, 2, GRID - 3, QUAD - 2, QUAD + 1, 85);
        2: repeat (3)
             add_random_ring(ev, QUAD - 2, QUAD + 1, 2, GRID - 3, 85);
        3: add_random_ring(ev, QUAD - 1, QUAD, QUAD - 1, QUAD, 90);
        // Tie rings are complete and clear of the edges, so the mirror image is exact and both centres qualify.
        4: begin
          row = random_range(4, 11);
          column = QUAD * random_below(2);
          column += random_range(5, 9);
          ev.add_ring(masks[k], row, column, 100);
          ev.mirror_columns(column);
          tie = '{row, column, row, column + 1};
        end
        5: begin
          row = random_range(4, GRID - 5);
          ev.add_ring(masks[k], row, QUAD - 1, 100);
          ev.mirror_columns(QUAD - 1);
          tie = '{row, QUAD - 1, row, QUAD};
        end
        6: begin
          column = random_range(4, GRID - 5);
          ev.add_ring(masks[k], QUAD - 1, column, 100);
          ev.mirror_rows(QUAD - 1);
          tie = '{QUAD - 1, column, QUAD, column};
        end
        default: begin
          ev.add_ring(masks[k], QUAD - 1, QUAD - 1, 100);
          ev.mirror_columns(QUAD - 1);
          ev.mirror_rows(QUAD - 1);
          tie = '{QUAD - 1, QUAD - 1, QUAD, QUAD};
        end
      endcase
      if (tie[0] >= 0)
        expect_tie(ev, tie[0], tie[1], tie[2], tie[3]);
      if (i % 9 < 4 || i % 9 == 8)
        ev.add_noise(8);
      ev.spread(10, 4'b1111);
      tally_rings(ev);
      send_event(ev);
    end
    $display("rings by quadrant %0d %0d %0d %0d, on the column boundary %0d, on the row boundary %0d", quadrant_rings[0],
             quadrant_rings[1], quadrant_rings[2], quadrant_rings[3], boundary_rings[0], boundary_rings[1]);
    foreach (quadrant_rings[q])
      if (quadrant_rings[q] == 0)
        fail($sformatf("bench: no ring in quadrant %0d", q));
    if (boundary_rings[0] == 0 || boundary_rings[1] == 0)
      fail("bench: no ring on one of the boundaries");
    wait_events_done(45 * 400 + 5000);

    // near ties across the row boundary in every column, and across the column boundary every other row
    // Row 16 loses in every column, and then wins in each column of the west half.
    for (int i = 0; i < 3 * QUAD; i++) begin
      ring_event ev;
      k = random_range(1, RADII - 1);
      ev = near_tie_event(k, QUAD - 1, i % GRID, QUAD, i % GRID, i < GRID);
      ev.spread(10, 4'b1111);
      send_event(ev);
    end
    for (int row = 1; row < GRID; row += 2) begin
      ring_event ev;
      k = random_range(1, RADII - 1);
      ev = near_tie_event(k, row, QUAD - 1, row, QUAD, row % 4 == 1);
      ev.spread(10, 4'b1111);
      send_event(ev);
    end
    finish_traffic(64 * 400 + 5000);
  endtask

  // LAST WORD RIGHT BEHIND A HIT, AND TAG REUSE
  task automatic test_last_word();
    mask_set_t masks;
    int k;
    int reach;
    masks = annulus_masks();
    bring_up(masks, mask_thresholds(masks, 55, 3));
    k = 0;
    for (int i = 1; i < RADII; i++)
      if ((ring_radius(i) - 4.0) * (ring_radius(i) - 4.0) < (ring_radius(k) - 4.0) * (ring_radius(k) - 4.0))
        k = i;
    reach = int'(ring_radius(k));

    // the completing last word follows a hit in an early row, on every stream and bank, with the scorer idle
    for (int base = 0; base <= 10; base += 10)
      for (int s = 0; s < STREAMS; s++)
        for (int b = 0; b < BANKS; b++) begin
          ring_event ev;
          int row;
          int column;
          int late;
          int waited;
          wait_events_done(5000);
          wait_ring_quiet(16);
          ev = new_event();
          row = base + b;
          column = random_range(6, GRID - 7);
          ev.add_ring(masks[k], row + reach, column, 100);
          if (!ev.pixel(row, column))
            fail($sformatf("bench: pixel (%0d, %0d) is not on the ring", row, column));
          ev.bitmap[row][column] = 1'b0;
          ev.spread(0, 4'b1111);
          ev.bitmap[row][column] = 1'b1;
          late = ev.words[s].size() - 1;
          ev.words[s].insert(late, hit_word(ev.tag, row, column));
          stream_paused[s] = 1'b1;
          send_event(ev);
          waited = 0;
          for (int other = 0; other < STREAMS; other++)
            while (other != s && stream_queue[other].size() != 0 && waited < 2000) begin
              @(negedge clk);
              waited++;
            end
          repeat (8)
            @(negedge clk);
          stream_paused[s] = 1'b0;
        end
    wait_events_done(5000);

    // a tag reused as soon as it is free
    for (int n = 0; n < 2; n++) begin
      int tag;
      ring_event first;
      ring_event between;
      ring_event second;
      tag = n == 0 ? 3 : 9;
      first = new_event(tag);
      repeat (4)
        add_random_ring(first, 0, GRID - 1, 0, GRID - 1, 85);
      first.add_noise(12);
      first.spread(10, 4'b1111);
      send_event(first);
      if (n == 1) begin
        between = new_event(tag + 1);
        add_random_ring(between, 0, GRID - 1, 0, GRID - 1, 85);
        between.spread(0, 4'b1111);
        send_event(between);
      end
      second = new_event(tag);
      add_random_ring(second, 4, GRID - 5, 4, GRID - 5, 90);
      second.spread(0, 4'b1111);
      send_event(second);
      second = new_event(tag);
      second.close_streams();
      send_event(second);
    end
    finish_traffic(20000);
  endtask

  // RING STREAM HELD OFF WITH DENSE EVENTS
  task automatic test_backpressure();
    mask_set_t masks;
    threshold_set_t thresholds;
    int rings;
    masks = annulus_masks();
    thresholds = mask_thresholds(masks, 45, 1);
    bring_up(masks, thresholds);
    ring_hold_off = 1'b1;
    rings = 0;
    for (int i = 0; i < 10; i++) begin
      ring_event ev;
      ev = new_event();
      ev.add_grid(i % 3 == 0 ? 100 : 92);
      ev.spread(5, 4'b1111);
      rings += expected_ring_count(ev);
      send_event(ev);
    end
    $display("dense events: %0d rings in 10 events", rings);
    repeat (10 * 256 + 2500)
      @(negedge clk);
    if (ended_events != 0 || words_taken != 0)
      fail("words taken while the ring stream was held off");
    if (!ring_valid_seen)
      fail("no ring word offered after the ring stream was held off");
    ring_hold_off = 1'b0;
    ring_ready_percent = 50;
    wait_events_done(40000);

    // short bursts of ready against long stalls
    for (int i = 0; i < 6; i++) begin
      ring_event ev;
      ev = new_event();
      ev.add_grid(90);
      ev.add_noise(20);
      ev.spread(5, 4'b1111);
      send_event(ev);
    end
    ring_ready_percent = 100;
    while (expected_events.size() != 0) begin
      ring_hold_off = 1'b1;
      repeat (300)
        @(negedge clk);
      ring_hold_off = 1'b0;
      repeat (60)
        @(negedge clk);
    end
    finish_traffic(5000);
  endtask

  // MASK CHANGE WHILE SCORING, AND ONE STREAM FAR AHEAD
  task automatic test_mask_change();
    mask_set_t masks;
    threshold_set_t thresholds;
    mask_set_t new_masks;
    threshold_set_t new_thresholds;
    ring_access list [$];
    ring_access access;
    longint taken_before;
    int ended_before;
    masks = annulus_masks();
    thresholds = mask_thresholds(masks, 55, 3);
    bring_up(masks, thresholds);

    // writes while scoring are refused, with and without hold
    for (int i = 0; i < 16; i++)
      send_event(ring_event_random(3, 10, 85));
    wait_ended(2, 20000);
    expect_register(0, STATUS, 16'h0401, 16'h0000, "STATUS while events are scored back to back");
    expect_register(2, PARTITION_STATUS, 16'h0003, 16'h0000, "partition STATUS while events are scored back to back");
    for (int node = 1; node < NODES; node++) begin
      access = new_access(1'b1, node, mask_address(0, 0), 16'hffff ^ masks[0][15:0], EXPECT_REFUSED);
      list.push_back(access);
    end
    run_accesses(list);
    list.delete();
    access = new_access(1'b1, 0, CONTROL, 16'h0003, EXPECT_OK);
    list.push_back(access);
    for (int node = 1; node < NODES; node++) begin
      access = new_access(1'b1, node, threshold_address(1), 16'h0001, EXPECT_REFUSED);
      list.push_back(access);
    end
    run_accesses(list);
    control_hold = 1'b1;
    wait_idle();
    check_partition_status(1'b1, 1'b1);
    wait_ring_quiet(64);
    check_partitions(masks, thresholds, "after writes refused while scoring");

    // load new masks, release, and score the waiting events with them
    new_masks = reversed_masks();
    new_thresholds = mask_thresholds(new_masks, 45, 2);
    load_partitions(new_masks, new_thresholds);
    set_control(1'b1, 1'b0);
    wait_events_done(30000);

    // stream 0 closes 32 events alone while the others wait
    stream_paused[3:1] = 3'b111;
    taken_before = stream_taken[0];
    ended_before = ended_events;
    for (int i = 0; i < 36; i++) begin
      ring_event ev;
      ev = new_event();
      repeat (2)
        add_random_ring(ev, 0, GRID - 1, 0, GRID - 1, 85);
      ev.spread(10, 4'b1110);
      send_event(ev);
    end
    repeat (1500)
      @(negedge clk);
    // The 33rd word may sit in the input register, so up to 33 words can be taken. A word applied to the
    // older event of its tag would leave its own event open, and the run would end in a time-out.
    if (stream_taken[0] - taken_before < 31 || stream_taken[0] - taken_before > 33)
      fail($sformatf("stream 0 alone took %0d words, expected 31 to 33 before its tag wraps", stream_taken[0] - taken_before));
    if (ended_events != ended_before)
      fail("events ended before the other streams sent them");
    stream_paused = '0;
    finish_traffic(36 * 400 + 5000);
  endtask

  // SHORT CORE RESETS AROUND A POSTED REQUEST
  // Each trial posts a request to every partition node at the same ring edge, reads of a loaded threshold at two
  // nodes and writes at the other two, and asserts a core reset for two clk cycles at one clk offset from that edge.
  localparam int SWEEP_FIRST = -8;            // clk cycles from the posting edge
  localparam int SWEEP_LAST = 16;
  localparam int SWEEP_RESET_CYCLES = 2;
  localparam int SWEEP_RESULT_SLOT = 14;      // ring cycles from posting to the RESULT reads
  localparam bit [7:0] SWEEP_REGISTER = 8'hf0 + 8'(RADII - 1);

  int sweep_done_cycles [2][NODES];           // by write flag and node: ring cycles from posting to RESULT done
  int sweep_window_resets = 0;

  // A request alone, then a RESULT read in each of the next ring cycles, to time its outcome without a reset.
  task automatic sweep_reference(bit write, int node, bit [15:0] value);
    ring_slot slots [$];
    ring_slot request;
    int first;
    request = new_slot(1'b1, ring_frame(write, node, SWEEP_REGISTER, value));
    slots.push_back(request);
    for (int i = 0; i < 8; i++) begin
      ring_slot result;
      result = new_slot(1'b1, ring_frame(1'b0, node, RESULT, 16'h0000));
      slots.push_back(result);
    end
    raw_frames(slots);
    check_header(request, 1'b0);
    if (request.response[1:0] != 2'b10)
      fail($sformatf("reference %s came back as %s", frame_text(request.frame), frame_text(request.response)));
    first = 0;
    for (int i = 1; i < slots.size(); i++) begin
      check_header(slots[i], 1'b1);
      if (first == 0 && slots[i].response[1])
        first = i;
    end
    if (first == 0) begin
      fail($sformatf("reference %s: RESULT not done within 8 ring cycles", frame_text(request.frame)));
      first = 8;
    end
    else if (slots[first].response[0] || slots[first].response[11:4] != (write ? 8'h00 : value[7:0]))
      fail($sformatf("reference %s: RESULT reads %s", frame_text(request.frame), frame_text(slots[first].response)));
    sweep_done_cycles[write][node] = first;
  endtask

  // The acknowledge passes two synchronizer flops and the RESULT register before a RESULT read can show it, so it
  // was raised at least three ring cycles before the first read that showed done. A reset that falls after that
  // must leave the request done, while an earlier one may leave it refused.
  task automatic sweep_trial(int offset);
    ring_access list [$];
    ring_access access;
    ring_slot slots [$];
    ring_slot request [NODES];
    ring_slot result [NODES];
    bit is_write [NODES];
    bit [15:0] value [NODES];
    realtime post_time;
    realtime reset_time;
    realtime release_time;
    string outcomes;

    // hold set and the read values loaded
    set_control(1'b0, 1'b1);
    for (int node = 1; node < NODES; node++) begin
      is_write[node] = ((node + offset) & 1) != 0;
      value[node] = {8'h00, 1'b1, 3'(node), 4'(offset)};
      if (!is_write[node]) begin
        access = new_access(1'b1, node, SWEEP_REGISTER, value[node], EXPECT_OK);
        list.push_back(access);
      end
    end
    run_accesses(list);

    // requests that reach nodes 4 to 1 at the same edge, and the RESULT reads long after
    @(posedge reg_ring_clk);
    post_time = $realtime + 5 * ring_period;
    for (int node = NODES - 1; node >= 1; node--) begin
      bit [15:0] data;
      data = is_write[node] ? value[node] : 16'h0000;
      request[node] = new_slot(1'b1, ring_frame(is_write[node], node, SWEEP_REGISTER, data));
      slots.push_back(request[node]);
    end
    while (slots.size() < SWEEP_RESULT_SLOT) begin
      ring_slot idle;
      idle = new_slot(1'b0, 32'h0);
      slots.push_back(idle);
    end
    for (int node = NODES - 1; node >= 1; node--) begin
      result[node] = new_slot(1'b1, ring_frame(1'b0, node, RESULT, 16'h0000));
      slots.push_back(result[node]);
    end
    foreach (slots[i])
      ring_tx_queue.push_back(slots[i]);

    // the core reset, 2 ns after a falling clk edge
    #(5 * ring_period + offset * clk_period);
    @(negedge clk);
    #2;
    reset_time = $realtime;
    assert_core_reset();
    repeat (SWEEP_RESET_CYCLES - 1)
      @(negedge clk);
    release_core_reset();
    release_time = $realtime;
    wait_slots(slots);

    // outcome of each request
    outcomes = "";
    for (int node = 1; node < NODES; node++) begin
      string what;
      bit before_post;
      bit in_reset;
      bit late;
      bit [15:0] data;
      what = $sformatf("%s node %0d with a core reset %0.1f ns after posting", is_write[node] ? "write" : "read", node,
                       reset_time - post_time);
      before_post = reset_time < post_time;
      in_reset = before_post && release_time > post_time;
      late = reset_time > post_time + (sweep_done_cycles[is_write[node]][node] - 3) * ring_period;
      if (late && reset_time < post_time + (sweep_done_cycles[is_write[node]][node] - 1) * ring_period)
        sweep_window_resets++;
      check_header(request[node], 1'b0);
      check_header(result[node], 1'b1);
      data = result[node].response[19:4];
      if (request[node].response[1:0] == 2'b01) begin
        outcomes = {outcomes, " busy"};
        if (!before_post)
          fail($sformatf("%s: refused at its node, which it reached before the reset", what));
      end
      else if (request[node].response[1:0] != 2'b10)
        fail($sformatf("%s: frame came back as %s", what, frame_text(request[node].response)));
      else if (!result[node].response[1])
        fail($sformatf("%s: RESULT not done %0d ring cycles after posting", what, SWEEP_RESULT_SLOT));
      else if (result[node].response[0]) begin
        outcomes = {outcomes, " refused"};
        if (data != 16'h0000)
          fail($sformatf("%s: refused with RESULT data %04h", what, data));
        if (late)
          fail($sformatf("%s: refused, although the acknowledge rose before the reset (done after %0d ring cycles unreset)",
                         what, sweep_done_cycles[is_write[node]][node]));
      end
      else begin
        outcomes = {outcomes, " done"};
        if (in_reset)
          fail($sformatf("%s: done, although it reached its node while the core was in reset", what));
        else if (is_write[node] && before_post)
          fail($sformatf("%s: accepted although the reset had cleared hold", what));
        else if (is_write[node] && data != 16'h0000)
          fail($sformatf("%s: RESULT data %04h after a write", what, data));
        else if (!is_write[node] && data[7:0] != (before_post ? 8'h00 : value[node][7:0]))
          fail($sformatf("%s: RESULT data %04h, expected %02h", what, data, before_post ? 8'h00 : value[node][7:0]));
      end
    end
    $display("core reset %6.1f ns after posting:%s", reset_time - post_time, outcomes);

    // the reset cleared whatever was written
    list.delete();
    for (int node = 1; node < NODES; node++) begin
      access = new_access(1'b0, node, SWEEP_REGISTER, 16'h0000, EXPECT_OK);
      list.push_back(access);
    end
    run_accesses(list);
    foreach (list[i])
      if (read_field(list[i]) != 16'h0000)
        fail($sformatf("%s reads %04h after a core reset %0.1f ns after posting", list[i].text(), read_field(list[i]),
                       reset_time - post_time));
  endtask

  task automatic test_core_reset_sweep();
    bit [15:0] status;
    power_on();
    wait_status(16'(1 << CLEARING), 16'h0000, 20, "the bitmap clear finished", status);

    // outcome times without a reset
    set_control(1'b0, 1'b1);
    for (int node = 1; node < NODES; node++) begin
      write_register(node, SWEEP_REGISTER, 16'h005a);
      sweep_reference(1'b0, node, 16'h005a);
      sweep_reference(1'b1, node, 16'h00a5);
      expect_register(node, SWEEP_REGISTER, 16'h00ff, 16'h00a5, "THRESHOLD after the reference write");
      $display("node %0d: RESULT done %0d ring cycles after posting a read, %0d after a write", node,
               sweep_done_cycles[0][node], sweep_done_cycles[1][node]);
    end

    for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++)
      sweep_trial(offset);
    if (sweep_window_resets == 0)
      fail("bench: no reset fell between a raised acknowledge and its RESULT");

    // traffic after the last reset, with the masks at their reset value of zero
    wait_status(16'(1 << CLEARING), 16'h0000, 20, "the bitmap clear finished", status);
    set_control(1'b1, 1'b0);
    for (int i = 0; i < 4; i++)
      send_event(ring_event_random(3, 10, 85));
    finish_traffic(20000);
  endtask

  // WATCHDOG
  initial begin : watchdog
    #1.5ms;
    fail("watchdog: the run did not finish in 1.5 ms");
    $display("BENCH FAIL");
    $finish;
  end

  // MAIN
  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("macro=%d", fault_macro))
      fault_macro = 2;
    random_seed(seed);
    driver_state ^= 32'(seed) * 32'h0101_0101;
    stimulus_masks = annulus_masks();
    foreach (model_masks[k]) begin
      model_masks[k] = '0;
      model_thresholds[k] = '0;
    end
    $display("test %s, seed %0d, clk %0.2f ns, ring clock %0.2f ns", test_name, seed, clk_period, ring_period);

    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "registers": test_registers();
      "bist": test_bist();
      "bist_fault": test_bist_fault();
      "rings": test_rings();
      "last_word": test_last_word();
      "backpressure": test_backpressure();
      "mask_change": test_mask_change();
      "core_reset_sweep": test_core_reset_sweep();
      default: fail($sformatf("no test named %s", test_name));
    endcase

    $display("%0d clk cycles, %0d ring words taken, %0d errors", clk_cycle, words_taken, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
