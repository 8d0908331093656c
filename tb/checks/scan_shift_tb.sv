// Scan shift through all sixteen chains of the netlist, with each chain's length measured.
`timescale 1ns / 1ps

module scan_shift_tb;

  // SETTINGS
  localparam int CHAINS = 16;
  localparam int LIMIT = 1500;          // flops a chain may hold
  localparam int PATTERN = 256;         // bits shifted through each chain
  localparam int CYCLES = LIMIT + PATTERN + 8;
  real shift_period = 40.0;
  int seed = 1;

  // CLOCKS
  // The tester shifts with both clocks on the same edges, so one clock drives both ports.
  logic shift_clk = 1'b0;

  initial begin : clock
    forever begin
      #(shift_period / 2.0);
      shift_clk = ~shift_clk;
    end
  end

  // DESIGN
  logic [15:0] scan_in = 'x;
  wire  [15:0] scan_out;
  wire  [3:0]  hit_ready;
  wire         ring_valid;
  wire  [31:0] ring_data;
  wire         reg_ring_out_valid;
  wire  [31:0] reg_ring_out_data;

  ring_finder dut (
    .clk                (shift_clk),
    .rst_n              (1'b1),
    .reg_ring_clk       (shift_clk),
    .reg_ring_rst_n     (1'b1),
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
    .test_mode          (1'b1),
    .scan_en            (1'b1),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // PATTERN
  // Every chain is first filled with unknowns, so the first known bit at its output marks its
  // length. The pattern follows, then unknowns again.
  bit   [PATTERN-1:0] pattern [CHAINS];
  logic [CYCLES-1:0]  seen [CHAINS];

  initial begin : shift
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int c = 0; c < CHAINS; c++)
      for (int i = 0; i < PATTERN; i++)
        pattern[c][i] = 1'($urandom);

    repeat (LIMIT + 8) begin
      @(negedge shift_clk);
      scan_in = 'x;
    end

    for (int t = 0; t < CYCLES; t++) begin
      @(negedge shift_clk);
      for (int c = 0; c < CHAINS; c++)
        seen[c][t] = scan_out[c];
      for (int c = 0; c < CHAINS; c++)
        scan_in[c] = t < PATTERN ? pattern[c][t] : 1'bx;
    end

    judge();
    $finish;
  end

  // JUDGEMENT
  string first_fault = "";
  int failures = 0;

  function automatic void fault(string message);
    if (failures == 0)
      first_fault = message;
    failures++;
    $display("scan-shift: %s", message);
  endfunction

  task automatic judge();
    int longest;
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int length;
      int expected_length;
      int inverted;
      int wrong;
      int first_wrong;
      length = -1;
      for (int t = CYCLES - 1; t >= 0; t--)
        if (!$isunknown(seen[c][t]))
          length = t;
      if (length < 0) begin
        fault($sformatf("chain %0d: no known bit came out in %0d cycles", c, CYCLES));
        continue;
      end

      inverted = 0;
      void'($value$plusargs($sformatf("chain_inverted_%0d=%%d", c), inverted));
      wrong = 0;
      first_wrong = -1;
      for (int t = 0; t < CYCLES; t++) begin
        logic expected;
        expected = (t >= length && t < length + PATTERN) ? pattern[c][t - length] ^ 1'(inverted) : 1'bx;
        if (seen[c][t] !== expected) begin
          wrong++;
          if (first_wrong < 0)
            first_wrong = t;
        end
      end
      if (wrong != 0)
        fault($sformatf("chain %0d: %0d cycles differ from the pattern, first in cycle %0d", c, wrong, first_wrong));

      expected_length = length;
      void'($value$plusargs($sformatf("chain_length_%0d=%%d", c), expected_length));
      if (length != expected_length)
        fault($sformatf("chain %0d: %0d flops by shifting, %0d by its connections", c, length, expected_length));
      if (length > LIMIT)
        fault($sformatf("chain %0d: %0d flops, over %0d", c, length, LIMIT));
      if (length > longest)
        longest = length;
      $display("scan-shift: chain %0d: %0d flops, pattern intact: %s", c, length, wrong == 0 ? "yes" : "no");
    end

    if (failures != 0)
      $error("RESULT FAIL %s (%0d faults over %0d chains)", first_fault, failures, CHAINS);
    else
      $display("RESULT PASS %0d chains shifted %0d bits intact, longest %0d flops", CHAINS, PATTERN, longest);
  endtask

  initial begin : watchdog
    #(shift_period * (LIMIT + CYCLES + 64));
    $error("RESULT FAIL watchdog: the shift did not end");
    $finish;
  end

endmodule
