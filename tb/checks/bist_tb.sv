// Memory BIST over the register ring, once clean and once with a fault injected into one macro.
`timescale 1ns / 1ps

module bist_tb;

  // SETTINGS
  localparam int CYCLE_LIMIT = 12000;
  localparam int MACROS = 6;
  int inject_macro = 2;
  real clk_period = 12.5;
  real ring_period = 50.0;
  real ring_phase = 3.1;

  // REGISTERS OF NODE 0
  localparam bit [7:0] CONTROL = 8'h00;
  localparam bit [7:0] STATUS = 8'h01;
  localparam bit [7:0] BIST_INJECT = 8'h02;
  localparam bit [7:0] BIST_CYCLES = 8'h03;
  localparam bit [7:0] RESULT = 8'hff;

  localparam int BIST_BUSY = 1;         // STATUS bits
  localparam int BIST_DONE = 2;
  localparam int BIST_FAIL = 3;
  localparam int FAIL_MASK = 4;
  localparam int CLEARING = 11;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic reg_ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_ring_rst_n = 1'b0;

  initial begin : core_clock
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin : ring_clock
    #(ring_phase);
    forever begin
      reg_ring_clk = ~reg_ring_clk;
      #(ring_period / 2.0);
    end
  end

  // DESIGN
  logic        reg_ring_in_valid = 1'b0;
  logic [31:0] reg_ring_in_data = '0;
  wire         reg_ring_out_valid;
  wire  [31:0] reg_ring_out_data;
  wire  [3:0]  hit_ready;
  wire         ring_valid;
  wire  [31:0] ring_data;
  wire  [15:0] scan_out;

  ring_finder dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .reg_ring_clk       (reg_ring_clk),
    .reg_ring_rst_n     (reg_ring_rst_n),
    .hit0_valid         (1'b0),
    .hit0_data          (16'h0000),
    .hit0_ready         (hit_ready[0]),
    .hit1_valid         (1'b0),
    .hit1_data          (16'h0000),
    .hit1_ready         (hit_ready[1]),
    .hit2_valid         (1'b0),
    .hit2_data          (16'h0000),
    .hit2_ready         (hit_ready[2]),
    .hit3_valid         (1'b0),
    .hit3_data          (16'h0000),
    .hit3_ready         (hit_ready[3]),
    .ring_valid         (ring_valid),
    .ring_data          (ring_data),
    .ring_ready         (1'b1),
    .reg_ring_in_valid  (reg_ring_in_valid),
    .reg_ring_in_data   (reg_ring_in_data),
    .reg_ring_out_valid (reg_ring_out_valid),
    .reg_ring_out_data  (reg_ring_out_data),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .scan_in            (16'h0000),
    .scan_out           (scan_out)
  );

  // ERRORS
  int errors = 0;
  string first_error = "";

  function automatic void fail(string message);
    if (errors == 0)
      first_error = message;
    errors++;
    $display("bist-netlist: %s", message);
  endfunction

  // REGISTER RING
  // A frame is driven at a falling edge of reg_ring_clk and is looked for at the output on the
  // following falling edges, where it arrives six cycles later.
  task automatic ring_frame(bit [31:0] request, output bit [31:0] response);
    @(negedge reg_ring_clk);
    reg_ring_in_valid = 1'b1;
    reg_ring_in_data = request;
    @(negedge reg_ring_clk);
    reg_ring_in_valid = 1'b0;
    reg_ring_in_data = '0;
    for (int wait_cycles = 1; wait_cycles < 12; wait_cycles++) begin
      if (reg_ring_out_valid === 1'b1) begin
        response = reg_ring_out_data;
        return;
      end
      @(negedge reg_ring_clk);
    end
    fail($sformatf("frame %08h never left the ring", request));
    response = '0;
  endtask

  function automatic bit [31:0] frame(bit write, bit [7:0] address, bit [15:0] data);
    return {write, 3'd0, address, data, 4'b0000};
  endfunction

  // A request is posted to the top node, and RESULT is read until the core has answered.
  task automatic access(bit write, bit [7:0] address, bit [15:0] data, output bit [15:0] read_data, output bit refused);
    bit [31:0] response;
    read_data = '0;
    refused = 1'b1;
    ring_frame(frame(write, address, data), response);
    if ($isunknown(response) || response[1:0] != 2'b10) begin
      fail($sformatf("request %08h not posted (frame back %08h)", frame(write, address, data), response));
      return;
    end
    for (int tries = 0; tries < 10; tries++) begin
      ring_frame(frame(1'b0, RESULT, 16'h0000), response);
      if ($isunknown(response)) begin
        fail($sformatf("RESULT read back as %h", response));
        return;
      end
      if (response[1]) begin
        read_data = response[19:4];
        refused = response[0];
        return;
      end
    end
    fail($sformatf("request %08h never finished", frame(write, address, data)));
  endtask

  task automatic write_register(bit [7:0] address, bit [15:0] data);
    bit [15:0] unused;
    bit refused;
    access(1'b1, address, data, unused, refused);
    if (refused)
      fail($sformatf("write of %04h to register %02h refused", data, address));
  endtask

  task automatic read_register(bit [7:0] address, output bit [15:0] data);
    bit refused;
    access(1'b0, address, 16'h0000, data, refused);
    if (refused)
      fail($sformatf("read of register %02h refused", address));
  endtask

  // BIST RUN
  // Polls STATUS until BIST is done and reads its cycle count. Returns the failing-macro mask.
  task automatic run_bist(bit [5:0] inject, output bit [5:0] fail_mask, output int cycles);
    bit [15:0] status;
    bit [15:0] count;
    write_register(BIST_INJECT, 16'(inject));
    write_register(CONTROL, 16'h0004);
    status = '0;
    for (int polls = 0; polls < 200 && !status[BIST_DONE]; polls++) begin
      repeat (20)
        @(negedge reg_ring_clk);
      read_register(STATUS, status);
    end
    if (!status[BIST_DONE] || status[BIST_BUSY])
      fail($sformatf("BIST not done after 200 polls (STATUS %04h)", status));
    if (status[BIST_FAIL] != (status[FAIL_MASK +: MACROS] != 0))
      fail($sformatf("STATUS %04h: fail bit and failing-macro mask disagree", status));
    fail_mask = status[FAIL_MASK +: MACROS];
    read_register(BIST_CYCLES, count);
    cycles = count;
  endtask

  // SEQUENCE
  initial begin : bist_runs
    bit [15:0] status;
    bit [5:0] clean_mask;
    bit [5:0] fault_mask;
    int clean_cycles;
    int fault_cycles;
    void'($value$plusargs("inject_macro=%d", inject_macro));

    repeat (8)
      @(negedge clk);
    #2;
    rst_n = 1'b1;
    repeat (2)
      @(negedge reg_ring_clk);
    #1;
    reg_ring_rst_n = 1'b1;
    repeat (4)
      @(negedge reg_ring_clk);

    status = 16'(1 << CLEARING);
    for (int polls = 0; polls < 40 && status[CLEARING]; polls++)
      read_register(STATUS, status);
    if (status[CLEARING])
      fail("the bitmap clear after reset never ended");

    run_bist(6'b000000, clean_mask, clean_cycles);
    $display("bist-netlist: clean run, %0d cycles, failing macros %06b", clean_cycles, clean_mask);
    if (clean_mask != 0)
      fail($sformatf("clean run reports failing macros %06b", clean_mask));
    if (clean_cycles == 0 || clean_cycles > CYCLE_LIMIT)
      fail($sformatf("BIST_CYCLES reads %0d, limit %0d", clean_cycles, CYCLE_LIMIT));

    run_bist(6'(1 << inject_macro), fault_mask, fault_cycles);
    $display("bist-netlist: fault injected into macro %0d, %0d cycles, failing macros %06b", inject_macro,
             fault_cycles, fault_mask);
    if (fault_mask != 6'(1 << inject_macro))
      fail($sformatf("fault in macro %0d reported as failing macros %06b", inject_macro, fault_mask));

    if (errors != 0)
      $error("RESULT FAIL %s (%0d faults)", first_error, errors);
    else
      $display("RESULT PASS BIST_CYCLES %0d (limit %0d), injected macro %0d reported as %06b", clean_cycles,
               CYCLE_LIMIT, inject_macro, fault_mask);
    $display("FIGURE bist_cycles %0d", clean_cycles);
    $finish;
  end

  initial begin : watchdog
    #(clk_period * 4 * CYCLE_LIMIT);
    $error("RESULT FAIL watchdog: BIST did not finish twice within %0d clk cycles", 4 * CYCLE_LIMIT);
    $finish;
  end

endmodule
