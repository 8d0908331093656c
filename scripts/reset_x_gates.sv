// Four-state check that every SRAM port clock gate's enable is known once both resets have been released.
`timescale 1ns / 1ps

module reset_x_gates (
  input logic clk,
  input logic rst_n,
  input logic reg_ring_rst_n
);

  // GATE ENABLES
  // The RTL gives the wrapper's enable, the netlist the GATE pin of the kit's gating cell.
  localparam int GATES = 12;
  localparam string GATE_NAMES [GATES] = '{
    "u_bank0.u_port0_gate", "u_bank0.u_port1_gate", "u_bank1.u_port0_gate", "u_bank1.u_port1_gate",
    "u_bank2.u_port0_gate", "u_bank2.u_port1_gate", "u_bank3.u_port0_gate", "u_bank3.u_port1_gate",
    "u_ring_bank0.u_port0_gate", "u_ring_bank0.u_port1_gate", "u_ring_bank1.u_port0_gate", "u_ring_bank1.u_port1_gate"
  };

  wire [GATES-1:0] enables;

`ifdef RESET_X_NETLIST
  assign enables[0] = reset_x_tb.dut.\u_bank0.u_port0_gate.u_cell .GATE;
  assign enables[1] = reset_x_tb.dut.\u_bank0.u_port1_gate.u_cell .GATE;
  assign enables[2] = reset_x_tb.dut.\u_bank1.u_port0_gate.u_cell .GATE;
  assign enables[3] = reset_x_tb.dut.\u_bank1.u_port1_gate.u_cell .GATE;
  assign enables[4] = reset_x_tb.dut.\u_bank2.u_port0_gate.u_cell .GATE;
  assign enables[5] = reset_x_tb.dut.\u_bank2.u_port1_gate.u_cell .GATE;
  assign enables[6] = reset_x_tb.dut.\u_bank3.u_port0_gate.u_cell .GATE;
  assign enables[7] = reset_x_tb.dut.\u_bank3.u_port1_gate.u_cell .GATE;
  assign enables[8] = reset_x_tb.dut.\u_ring_bank0.u_port0_gate.u_cell .GATE;
  assign enables[9] = reset_x_tb.dut.\u_ring_bank0.u_port1_gate.u_cell .GATE;
  assign enables[10] = reset_x_tb.dut.\u_ring_bank1.u_port0_gate.u_cell .GATE;
  assign enables[11] = reset_x_tb.dut.\u_ring_bank1.u_port1_gate.u_cell .GATE;
`else
  assign enables[0] = reset_x_tb.dut.u_bank0.u_port0_gate.enable;
  assign enables[1] = reset_x_tb.dut.u_bank0.u_port1_gate.enable;
  assign enables[2] = reset_x_tb.dut.u_bank1.u_port0_gate.enable;
  assign enables[3] = reset_x_tb.dut.u_bank1.u_port1_gate.enable;
  assign enables[4] = reset_x_tb.dut.u_bank2.u_port0_gate.enable;
  assign enables[5] = reset_x_tb.dut.u_bank2.u_port1_gate.enable;
  assign enables[6] = reset_x_tb.dut.u_bank3.u_port0_gate.enable;
  assign enables[7] = reset_x_tb.dut.u_bank3.u_port1_gate.enable;
  assign enables[8] = reset_x_tb.dut.u_ring_bank0.u_port0_gate.enable;
  assign enables[9] = reset_x_tb.dut.u_ring_bank0.u_port1_gate.enable;
  assign enables[10] = reset_x_tb.dut.u_ring_bank1.u_port0_gate.enable;
  assign enables[11] = reset_x_tb.dut.u_ring_bank1.u_port1_gate.enable;
`endif

  // SAMPLING
  // Sampled as the bench samples its control outputs, midway between rising edges of clk, and
  // reported one cycle before the bench ends the run.
  int unknown_samples = 0;
  bit [GATES-1:0] ever_unknown = '0;

  initial begin : sample_enables
    int cycles;
    string names;
    cycles = 400;
    void'($value$plusargs("cycles=%d", cycles));

    wait (rst_n === 1'b1 && reg_ring_rst_n === 1'b1);
    for (int cycle = 0; cycle < cycles - 1; cycle++) begin
      @(negedge clk);
      for (int i = 0; i < GATES; i++)
        if ($isunknown(enables[i])) begin
          if (!ever_unknown[i])
            $display("reset-x: %s enable is %b in clk cycle %0d after both resets", GATE_NAMES[i], enables[i], cycle);
          ever_unknown[i] = 1'b1;
          unknown_samples++;
        end
    end

    names = "";
    for (int i = 0; i < GATES; i++)
      if (ever_unknown[i])
        names = {names, names == "" ? "" : " ", GATE_NAMES[i]};
    if (unknown_samples != 0)
      $error("RESULT FAIL clock gate enables unknown after reset: %s (%0d samples)", names, unknown_samples);
    else
      $display("RESULT PASS %0d clock gate enables known for %0d clk cycles after both resets", GATES, cycles - 1);
  end

endmodule

bind reset_x_tb reset_x_gates u_gates (
  .clk            (clk),
  .rst_n          (rst_n),
  .reg_ring_rst_n (reg_ring_rst_n)
);
