// Core reset against the SRAM port clock gates of one bitmap bank and one ring bank.
`timescale 1ns / 1ps

module wrapper_reset_tb;

  localparam real HALF_PERIOD = 6.25;
  localparam int PORTS = 4;
  localparam string PORT_NAMES [PORTS] = '{"u_bank0 port 0", "u_bank0 port 1", "u_ring_bank0 port 0", "u_ring_bank0 port 1"};

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic clock_running = 1'b1;
  logic reset_pin = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic rst_n;

  // The clock stays on its 12.5 ns grid while it is stopped.
  always begin
    #(HALF_PERIOD);
    if (clock_running)
      clk = ~clk;
  end

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (reset_pin),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  // WRAPPERS
  // Index 0 drives the bitmap bank, index 1 the ring bank.
  logic        p0_enable [2] = '{2{1'b0}};
  logic        p0_write [2] = '{2{1'b0}};
  logic [8:0]  p0_address [2] = '{2{9'd0}};
  logic [31:0] p0_wdata [2] = '{2{32'd0}};
  logic        p1_enable [2] = '{2{1'b0}};
  logic [8:0]  p1_address [2] = '{2{9'd0}};
  wire  [31:0] p0_rdata [2];
  wire  [31:0] p1_rdata [2];
  wire         bist_fail [2];

  bitmap_bank u_bank0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .p0_enable    (p0_enable[0]),
    .p0_write     (p0_write[0]),
    .p0_address   (p0_address[0][7:0]),
    .p0_wdata     (p0_wdata[0]),
    .p0_rdata     (p0_rdata[0]),
    .p1_enable    (p1_enable[0]),
    .p1_address   (p1_address[0][7:0]),
    .p1_rdata     (p1_rdata[0]),
    .bist_active  (1'b0),
    .bist_write   (1'b0),
    .bist_read    (1'b0),
    .bist_address (9'd0),
    .bist_pattern (1'b0),
    .bist_inject  (1'b0),
    .bist_clear   (1'b0),
    .bist_fail    (bist_fail[0])
  );

  ring_bank u_ring_bank0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .p0_enable    (p0_enable[1]),
    .p0_write     (p0_write[1]),
    .p0_address   (p0_address[1]),
    .p0_wdata     (p0_wdata[1]),
    .p0_rdata     (p0_rdata[1]),
    .p1_enable    (p1_enable[1]),
    .p1_address   (p1_address[1]),
    .p1_rdata     (p1_rdata[1]),
    .bist_active  (1'b0),
    .bist_write   (1'b0),
    .bist_read    (1'b0),
    .bist_address (9'd0),
    .bist_pattern (1'b0),
    .bist_inject  (1'b0),
    .bist_clear   (1'b0),
    .bist_fail    (bist_fail[1])
  );

  // MACRO PORTS
  wire [PORTS-1:0] macro_clock = {u_ring_bank0.u_macro.clk1, u_ring_bank0.u_macro.clk0, u_bank0.u_macro.clk1,
    u_bank0.u_macro.clk0};
  wire [PORTS-1:0] select_pin = {u_ring_bank0.u_macro.csb1, u_ring_bank0.u_macro.csb0, u_bank0.u_macro.csb1,
    u_bank0.u_macro.csb0};
  wire [PORTS-1:0] select_q = {u_ring_bank0.u_macro.csb1_q, u_ring_bank0.u_macro.csb0_q, u_bank0.u_macro.csb1_q,
    u_bank0.u_macro.csb0_q};
  wire [PORTS-1:0] write_n_q = {1'b1, u_ring_bank0.u_macro.web0_q, 1'b1, u_bank0.u_macro.web0_q};

  // EDGE COUNTERS
  // An edge counts as a reset edge when the wrapper's reset is low at it, and as selected when the
  // macro registers a chip select.
  int edges [PORTS] = '{PORTS{0}};
  int reset_edges [PORTS] = '{PORTS{0}};
  int selected_edges [PORTS] = '{PORTS{0}};

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    always @(posedge macro_clock[p]) begin
      edges[p]++;
      if (rst_n !== 1'b1)
        reset_edges[p]++;
      if (select_pin[p] !== 1'b1)
        selected_edges[p]++;
    end
  end

  // CASE RESULTS
  string case_name;
  string case_failures [$];
  int    cases = 0;
  int    failed_cases = 0;
  string first_failure = "";

  task automatic begin_case(string name);
    case_name = name;
    case_failures.delete();
  endtask

  function automatic void expect_true(bit condition, string failure);
    if (!condition) begin
      $error("%s: %s", case_name, failure);
      case_failures.push_back(failure);
    end
  endfunction

  function automatic void end_case(string outcome);
    cases++;
    if (case_failures.size() == 0) begin
      $display("CASE %s: PASS %s", case_name, outcome);
    end else begin
      failed_cases++;
      $display("CASE %s: FAIL %s%s", case_name, case_failures[0],
        case_failures.size() > 1 ? $sformatf(" and %0d more", case_failures.size() - 1) : "");
      if (first_failure == "")
        first_failure = {case_name, ": ", case_failures[0]};
    end
  endfunction

  function automatic string select_text(int port);
    if (select_q[port] === 1'b1)
      return "1";
    if (select_q[port] !== 1'b0)
      return $sformatf("%b", select_q[port]);
    if (write_n_q[port] === 1'b1)
      return "0 with a read held";
    if (write_n_q[port] === 1'b0)
      return "0 with a write held";
    return "0 with an unknown write enable held";
  endfunction

  // Each port's registered select must be off, as after its trailing edge.
  function automatic void expect_selects_off(string when);
    for (int p = 0; p < PORTS; p++)
      expect_true(select_q[p] === 1'b1, $sformatf("%s: registered select csb%0d_q is %s %s", PORT_NAMES[p], p % 2,
        select_text(p), when));
  endfunction

  // PORT ACCESS
  // Port 0 takes the data with the port number added, so the two wrappers hold different words.
  task automatic drive_port(int port, bit enable, bit write, logic [8:0] address, logic [31:0] data);
    int bank;
    bank = port / 2;
    if (port % 2 == 0) begin
      p0_enable[bank] = enable;
      p0_write[bank] = write;
      p0_address[bank] = address;
      p0_wdata[bank] = data + port;
    end else begin
      p1_enable[bank] = enable;
      p1_address[bank] = address;
    end
  endtask

  // One cycle of access on each port in the mask, driven 1 ns after a falling edge. The wrapper
  // registers it at the next rising edge and the macro one edge later.
  task automatic access(bit [PORTS-1:0] ports, bit write, logic [8:0] address, logic [31:0] data);
    @(negedge clk);
    #1;
    for (int p = 0; p < PORTS; p++)
      if (ports[p])
        drive_port(p, 1'b1, write, address, data);
    @(negedge clk);
    #1;
    for (int p = 0; p < PORTS; p++)
      drive_port(p, 1'b0, 1'b0, address, data);
  endtask

  // A read on every port, so that each case starts with every select off.
  task automatic settle();
    access('1, 1'b0, 9'h010, 32'h0);
    repeat (3)
      @(negedge clk);
  endtask

  // CASES
  // A one-cycle read on every port gets its selected edge and one trailing edge in either release.
  task automatic trailing_edge_case();
    int start_edges [PORTS];
    int start_selected [PORTS];
    begin_case("trailing edge, one read on every port");
    start_edges = edges;
    start_selected = selected_edges;
    access('1, 1'b0, 9'h021, 32'h0);
    repeat (3)
      @(negedge clk);
    #1;
    for (int p = 0; p < PORTS; p++) begin
      expect_true(edges[p] - start_edges[p] == 2, $sformatf("%s: %0d clock edges for one read, 2 expected", PORT_NAMES[p],
        edges[p] - start_edges[p]));
      expect_true(selected_edges[p] - start_selected[p] == 1, $sformatf("%s: %0d edges with the chip select on, 1 expected",
        PORT_NAMES[p], selected_edges[p] - start_selected[p]));
    end
    expect_selects_off("after the trailing edge");
    end_case("2 edges on each port, every select off after them");
  endtask

  // The core reset is asserted after the macro has registered a one-cycle access, in the given phase
  // of the clock, and the pin is held over two rising edges. Every port's registered select is
  // sampled at each falling edge from the second reset edge to cycle 3 after the release.
  task automatic cut_case(int port, real offset, string phase);
    string first_on [PORTS];
    string last_on [PORTS];
    string last_text [PORTS];
    int    last_cycle [PORTS];
    int    on_samples [PORTS];
    int    samples;
    int    reset_edge;
    int    cycle;
    string label;
    begin_case($sformatf("%s %s, reset in the %s phase", PORT_NAMES[port], port % 2 == 0 ? "write" : "read", phase));
    settle();
    for (int p = 0; p < PORTS; p++) begin
      first_on[p] = "";
      last_on[p] = "";
      on_samples[p] = 0;
    end
    samples = 0;
    reset_edge = 0;
    cycle = -1;

    access(1 << port, port % 2 == 0, 9'h0c3, 32'h5a5a_0c30);
    @(posedge clk);
    #(offset);
    expect_true(select_q[port] === 1'b0, $sformatf("the core reset is not inside the access, csb%0d_q is %s", port % 2,
      select_text(port)));
    reset_pin = 1'b0;

    while (cycle < 3) begin
      @(posedge clk);
      if (rst_n !== 1'b1)
        reset_edge++;
      @(negedge clk);
      #1;
      if (rst_n === 1'b1)
        cycle++;
      if (reset_edge >= 2) begin
        samples++;
        label = rst_n === 1'b1 ? $sformatf("cycle %0d after the core reset", cycle) : $sformatf("edge %0d of the core reset",
          reset_edge);
        for (int p = 0; p < PORTS; p++)
          if (select_q[p] !== 1'b1) begin
            if (first_on[p] == "")
              first_on[p] = label;
            last_on[p] = label;
            last_text[p] = select_text(p);
            last_cycle[p] = rst_n === 1'b1 ? cycle : -1;
            on_samples[p]++;
          end
      end
      if (reset_edge == 2 && reset_pin === 1'b0) begin
        #1;
        reset_pin = 1'b1;
      end
    end

    for (int p = 0; p < PORTS; p++) begin
      string failure;
      if (last_on[p] == "")
        continue;
      if (last_cycle[p] >= 0)
        failure = $sformatf("%s: registered select csb%0d_q is %s in cycle %0d after the core reset, before the port's next access",
          PORT_NAMES[p], p % 2, last_text[p], last_cycle[p]);
      else
        failure = $sformatf("%s: registered select csb%0d_q is %s at %s", PORT_NAMES[p], p % 2, last_text[p], last_on[p]);
      expect_true(1'b0, $sformatf("%s (on at %0d of %0d falling edges from %s)", failure, on_samples[p], samples, first_on[p]));
    end
    end_case($sformatf("every select off at %0d falling edges from edge 2 of the core reset to cycle 3 after it", samples));
  endtask

  // With the clock stopped the pin is pulsed, and the clock restarts after the pin's release. The
  // synchronizer then holds the reset for exactly two edges, and each port must get both.
  task automatic stopped_clock_case(bit stop_high);
    int start_edges [PORTS];
    int start_reset [PORTS];
    begin_case($sformatf("clock stopped %s, reset pin pulsed, clock restarted after the release", stop_high ? "high" : "low"));
    settle();
    if (stop_high)
      @(posedge clk);
    else
      @(negedge clk);
    #1;
    clock_running = 1'b0;
    start_edges = edges;
    start_reset = reset_edges;
    #3;
    reset_pin = 1'b0;
    #20;
    reset_pin = 1'b1;
    expect_true(rst_n === 1'b0, $sformatf("wrapper reset is %b after the pin's release with the clock stopped", rst_n));
    #20;
    clock_running = 1'b1;
    wait (rst_n === 1'b1);
    repeat (3)
      @(negedge clk);
    #1;
    for (int p = 0; p < PORTS; p++)
      expect_true(edges[p] - start_edges[p] == 2 && reset_edges[p] - start_reset[p] == 2,
        $sformatf("%s: %0d clock edges from the stop to cycle 3 after the release, %0d with the reset low, 2 expected with the reset low",
          PORT_NAMES[p], edges[p] - start_edges[p], reset_edges[p] - start_reset[p]));
    expect_selects_off("after the core reset");
    end_case("2 edges on each port, both with the reset low");
  endtask

  // The wrappers register an access in the first edge after the release, and the word is read back.
  task automatic first_access_case();
    begin_case("write and read back in the first cycles after the core reset");
    settle();
    @(negedge clk);
    #1;
    reset_pin = 1'b0;
    repeat (2)
      @(posedge clk);
    @(negedge clk);
    #2;
    reset_pin = 1'b1;
    @(posedge rst_n);
    access(4'b0101, 1'b1, 9'h0a5, 32'h3c3c_0a50);
    access(4'b1010, 1'b0, 9'h0a5, 32'h0);
    repeat (2)
      @(posedge clk);
    #1;
    for (int bank = 0; bank < 2; bank++)
      expect_true(p1_rdata[bank] === 32'h3c3c_0a50 + 2 * bank, $sformatf("%s read %h, %h expected", PORT_NAMES[2 * bank + 1],
        p1_rdata[bank], 32'h3c3c_0a50 + 2 * bank));
    @(negedge clk);
    #1;
    expect_selects_off("after the read");
    end_case("both words read back, every select off after them");
  endtask

  // In test mode the synchronizer is bypassed. With scan_en low and the clock stopped the pin is held
  // low over one capture pulse, which each port must get with its chip select off.
  task automatic capture_case();
    int start_edges [PORTS];
    int start_selected [PORTS];
    begin_case("test mode, scan_en low, one capture pulse with the reset held");
    settle();
    @(negedge clk);
    #1;
    clock_running = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b0;
    start_edges = edges;
    start_selected = selected_edges;
    #5;
    reset_pin = 1'b0;
    #20;
    clock_running = 1'b1;
    @(negedge clk);
    #1;
    clock_running = 1'b0;
    #5;
    for (int p = 0; p < PORTS; p++) begin
      expect_true(edges[p] - start_edges[p] == 1, $sformatf("%s: %0d clock edges from one capture pulse, 1 expected",
        PORT_NAMES[p], edges[p] - start_edges[p]));
      expect_true(selected_edges[p] == start_selected[p], $sformatf("%s: chip select on at the capture edge", PORT_NAMES[p]));
    end
    expect_selects_off("after the capture pulse");
    end_case("1 edge on each port with its chip select off");
  endtask

  // SEQUENCE
  initial begin
    #1;
    reset_pin = 1'b0;
    repeat (3)
      @(posedge clk);
    @(negedge clk);
    #2;
    reset_pin = 1'b1;
    wait (rst_n === 1'b1);
    repeat (3)
      @(negedge clk);

    trailing_edge_case();
    for (int port = 0; port < PORTS; port++) begin
      cut_case(port, 2.0, "high");
      cut_case(port, 8.0, "low");
    end
    stopped_clock_case(1'b0);
    stopped_clock_case(1'b1);
    first_access_case();
    capture_case();

    if (failed_cases == 0)
      $display("RESULT PASS %0d cases", cases);
    else
      $display("RESULT FAIL %0d of %0d cases, first %s", failed_cases, cases, first_failure);
    $finish;
  end

  // A case that waits for an edge that never comes ends the run.
  initial begin
    #100us;
    $error("RESULT FAIL stopped after 100 us in case %s", case_name);
    $finish;
  end

endmodule
