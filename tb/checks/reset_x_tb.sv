// Four-state check that no control output of the top is unknown once both resets have been released.
`timescale 1ns / 1ps

module reset_x_tb;

  // SETTINGS
  int idle_cycles = 400;
  real clk_period = 12.5;
  real ring_period = 50.0;
  real ring_phase = 3.1;                // first ring edge, off the clk grid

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
  wire [3:0]  hit_ready;
  wire        ring_valid;
  wire [31:0] ring_data;
  wire        reg_ring_out_valid;
  wire [31:0] reg_ring_out_data;
  wire [15:0] scan_out;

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
    .ring_ready         (1'b0),
    .reg_ring_in_valid  (1'b0),
    .reg_ring_in_data   (32'h0000_0000),
    .reg_ring_out_valid (reg_ring_out_valid),
    .reg_ring_out_data  (reg_ring_out_data),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .scan_in            (16'h0000),
    .scan_out           (scan_out)
  );

  // CONTROL OUTPUTS
  localparam int CONTROLS = 6;
  localparam string CONTROL_NAMES [CONTROLS] = '{
    "hit0_ready", "hit1_ready", "hit2_ready", "hit3_ready", "ring_valid", "reg_ring_out_valid"
  };

  wire [CONTROLS-1:0] controls = {reg_ring_out_valid, ring_valid, hit_ready};

  int unknown_samples = 0;
  bit [CONTROLS-1:0] ever_unknown = '0;

  task automatic sample_controls(longint cycle);
    for (int i = 0; i < CONTROLS; i++)
      if ($isunknown(controls[i])) begin
        if (!ever_unknown[i])
          $display("reset-x: %s is %b in clk cycle %0d after both resets", CONTROL_NAMES[i], controls[i], cycle);
        ever_unknown[i] = 1'b1;
        unknown_samples++;
      end
  endtask

  // SEQUENCE
  // Both resets are applied from time zero and released at falling edges of their own clocks, the
  // core reset first. Outputs are sampled midway between rising edges of clk.
  initial begin : reset_and_idle
    string names;
    void'($value$plusargs("cycles=%d", idle_cycles));

    repeat (8)
      @(negedge clk);
    #2;
    rst_n = 1'b1;
    repeat (2)
      @(negedge reg_ring_clk);
    #1;
    reg_ring_rst_n = 1'b1;

    for (longint cycle = 0; cycle < idle_cycles; cycle++) begin
      @(negedge clk);
      sample_controls(cycle);
    end

    names = "";
    for (int i = 0; i < CONTROLS; i++)
      if (ever_unknown[i])
        names = {names, names == "" ? "" : " ", CONTROL_NAMES[i]};
    if (unknown_samples != 0)
      $error("RESULT FAIL unknown after reset: %s (%0d samples)", names, unknown_samples);
    else
      $display("RESULT PASS %0d control outputs known for %0d clk cycles after both resets", CONTROLS, idle_cycles);
    $finish;
  end

  initial begin : watchdog
    int cycles;
    cycles = idle_cycles;
    void'($value$plusargs("cycles=%d", cycles));
    #(clk_period * (cycles + 200));
    $error("RESULT FAIL watchdog: the sequence did not end");
    $finish;
  end

endmodule
