// Four-state check that every clock gate added in release 3.0 has a known enable after both resets.
`timescale 1ns / 1ps

module reset_x_gates (
  input logic clk,
  input logic rst_n,
  input logic reg_ring_rst_n
);

  // GATE ENABLES
  // The RTL gives the wrapper's enable, the netlist the GATE pin of the kit's gating cell.
  localparam int GATES = 46;
  localparam string GATE_NAMES [GATES] = '{
    "u_bank0.u_port0_gate", "u_bank0.u_port1_gate", "u_bank1.u_port0_gate", "u_bank1.u_port1_gate",
    "u_bank2.u_port0_gate", "u_bank2.u_port1_gate", "u_bank3.u_port0_gate", "u_bank3.u_port1_gate",
    "u_ring_bank0.u_port0_gate", "u_ring_bank0.u_port1_gate", "u_ring_bank1.u_port0_gate", "u_ring_bank1.u_port1_gate",
    "u_boundary_veto.g_store[0].u_gate", "u_boundary_veto.g_store[1].u_gate", "u_boundary_veto.g_store[2].u_gate", "u_boundary_veto.g_store[3].u_gate", "u_boundary_veto.g_store[4].u_gate", "u_boundary_veto.g_store[5].u_gate", "u_boundary_veto.g_store[6].u_gate", "u_boundary_veto.g_store[7].u_gate", "u_boundary_veto.g_store[8].u_gate", "u_boundary_veto.g_store[9].u_gate", "u_boundary_veto.g_store[10].u_gate", "u_boundary_veto.g_store[11].u_gate", "u_boundary_veto.g_store[12].u_gate", "u_boundary_veto.g_store[13].u_gate", "u_boundary_veto.g_store[14].u_gate", "u_boundary_veto.g_store[15].u_gate", "u_boundary_veto.g_held[0].u_gate", "u_boundary_veto.g_held[1].u_gate", "u_boundary_veto.g_held[2].u_gate", "u_boundary_veto.g_held[3].u_gate", "u_boundary_veto.g_late[0].u_gate", "u_boundary_veto.g_late[1].u_gate", "u_boundary_veto.g_late[2].u_gate", "u_boundary_veto.g_late[3].u_gate", "u_result_buffer.g_queue[0].u_gate", "u_result_buffer.g_queue[1].u_gate", "u_result_buffer.g_queue[2].u_gate", "u_result_buffer.g_queue[3].u_gate", "u_tracker.u_order_gate", "u_tracker.u_released_gate", "u_tracker.g_passed[0].u_gate", "u_tracker.g_passed[1].u_gate", "u_tracker.g_passed[2].u_gate", "u_tracker.g_passed[3].u_gate"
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
  assign enables[12] = reset_x_tb.dut.\u_boundary_veto.g_store[0].u_gate.u_cell .GATE;
  assign enables[13] = reset_x_tb.dut.\u_boundary_veto.g_store[1].u_gate.u_cell .GATE;
  assign enables[14] = reset_x_tb.dut.\u_boundary_veto.g_store[2].u_gate.u_cell .GATE;
  assign enables[15] = reset_x_tb.dut.\u_boundary_veto.g_store[3].u_gate.u_cell .GATE;
  assign enables[16] = reset_x_tb.dut.\u_boundary_veto.g_store[4].u_gate.u_cell .GATE;
  assign enables[17] = reset_x_tb.dut.\u_boundary_veto.g_store[5].u_gate.u_cell .GATE;
  assign enables[18] = reset_x_tb.dut.\u_boundary_veto.g_store[6].u_gate.u_cell .GATE;
  assign enables[19] = reset_x_tb.dut.\u_boundary_veto.g_store[7].u_gate.u_cell .GATE;
  assign enables[20] = reset_x_tb.dut.\u_boundary_veto.g_store[8].u_gate.u_cell .GATE;
  assign enables[21] = reset_x_tb.dut.\u_boundary_veto.g_store[9].u_gate.u_cell .GATE;
  assign enables[22] = reset_x_tb.dut.\u_boundary_veto.g_store[10].u_gate.u_cell .GATE;
  assign enables[23] = reset_x_tb.dut.\u_boundary_veto.g_store[11].u_gate.u_cell .GATE;
  assign enables[24] = reset_x_tb.dut.\u_boundary_veto.g_store[12].u_gate.u_cell .GATE;
  assign enables[25] = reset_x_tb.dut.\u_boundary_veto.g_store[13].u_gate.u_cell .GATE;
  assign enables[26] = reset_x_tb.dut.\u_boundary_veto.g_store[14].u_gate.u_cell .GATE;
  assign enables[27] = reset_x_tb.dut.\u_boundary_veto.g_store[15].u_gate.u_cell .GATE;
  assign enables[28] = reset_x_tb.dut.\u_boundary_veto.g_held[0].u_gate.u_cell .GATE;
  assign enables[29] = reset_x_tb.dut.\u_boundary_veto.g_held[1].u_gate.u_cell .GATE;
  assign enables[30] = reset_x_tb.dut.\u_boundary_veto.g_held[2].u_gate.u_cell .GATE;
  assign enables[31] = reset_x_tb.dut.\u_boundary_veto.g_held[3].u_gate.u_cell .GATE;
  assign enables[32] = reset_x_tb.dut.\u_boundary_veto.g_late[0].u_gate.u_cell .GATE;
  assign enables[33] = reset_x_tb.dut.\u_boundary_veto.g_late[1].u_gate.u_cell .GATE;
  assign enables[34] = reset_x_tb.dut.\u_boundary_veto.g_late[2].u_gate.u_cell .GATE;
  assign enables[35] = reset_x_tb.dut.\u_boundary_veto.g_late[3].u_gate.u_cell .GATE;
  assign enables[36] = reset_x_tb.dut.\u_result_buffer.g_queue[0].u_gate.u_cell .GATE;
  assign enables[37] = reset_x_tb.dut.\u_result_buffer.g_queue[1].u_gate.u_cell .GATE;
  assign enables[38] = reset_x_tb.dut.\u_result_buffer.g_queue[2].u_gate.u_cell .GATE;
  assign enables[39] = reset_x_tb.dut.\u_result_buffer.g_queue[3].u_gate.u_cell .GATE;
  assign enables[40] = reset_x_tb.dut.\u_tracker.u_order_gate.u_cell .GATE;
  assign enables[41] = reset_x_tb.dut.\u_tracker.u_released_gate.u_cell .GATE;
  assign enables[42] = reset_x_tb.dut.\u_tracker.g_passed[0].u_gate.u_cell .GATE;
  assign enables[43] = reset_x_tb.dut.\u_tracker.g_passed[1].u_gate.u_cell .GATE;
  assign enables[44] = reset_x_tb.dut.\u_tracker.g_passed[2].u_gate.u_cell .GATE;
  assign enables[45] = reset_x_tb.dut.\u_tracker.g_passed[3].u_gate.u_cell .GATE;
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
  assign enables[12] = reset_x_tb.dut.u_boundary_veto.g_store[0].u_gate.enable;
  assign enables[13] = reset_x_tb.dut.u_boundary_veto.g_store[1].u_gate.enable;
  assign enables[14] = reset_x_tb.dut.u_boundary_veto.g_store[2].u_gate.enable;
  assign enables[15] = reset_x_tb.dut.u_boundary_veto.g_store[3].u_gate.enable;
  assign enables[16] = reset_x_tb.dut.u_boundary_veto.g_store[4].u_gate.enable;
  assign enables[17] = reset_x_tb.dut.u_boundary_veto.g_store[5].u_gate.enable;
  assign enables[18] = reset_x_tb.dut.u_boundary_veto.g_store[6].u_gate.enable;
  assign enables[19] = reset_x_tb.dut.u_boundary_veto.g_store[7].u_gate.enable;
  assign enables[20] = reset_x_tb.dut.u_boundary_veto.g_store[8].u_gate.enable;
  assign enables[21] = reset_x_tb.dut.u_boundary_veto.g_store[9].u_gate.enable;
  assign enables[22] = reset_x_tb.dut.u_boundary_veto.g_store[10].u_gate.enable;
  assign enables[23] = reset_x_tb.dut.u_boundary_veto.g_store[11].u_gate.enable;
  assign enables[24] = reset_x_tb.dut.u_boundary_veto.g_store[12].u_gate.enable;
  assign enables[25] = reset_x_tb.dut.u_boundary_veto.g_store[13].u_gate.enable;
  assign enables[26] = reset_x_tb.dut.u_boundary_veto.g_store[14].u_gate.enable;
  assign enables[27] = reset_x_tb.dut.u_boundary_veto.g_store[15].u_gate.enable;
  assign enables[28] = reset_x_tb.dut.u_boundary_veto.g_held[0].u_gate.enable;
  assign enables[29] = reset_x_tb.dut.u_boundary_veto.g_held[1].u_gate.enable;
  assign enables[30] = reset_x_tb.dut.u_boundary_veto.g_held[2].u_gate.enable;
  assign enables[31] = reset_x_tb.dut.u_boundary_veto.g_held[3].u_gate.enable;
  assign enables[32] = reset_x_tb.dut.u_boundary_veto.g_late[0].u_gate.enable;
  assign enables[33] = reset_x_tb.dut.u_boundary_veto.g_late[1].u_gate.enable;
  assign enables[34] = reset_x_tb.dut.u_boundary_veto.g_late[2].u_gate.enable;
  assign enables[35] = reset_x_tb.dut.u_boundary_veto.g_late[3].u_gate.enable;
  assign enables[36] = reset_x_tb.dut.u_result_buffer.g_queue[0].u_gate.enable;
  assign enables[37] = reset_x_tb.dut.u_result_buffer.g_queue[1].u_gate.enable;
  assign enables[38] = reset_x_tb.dut.u_result_buffer.g_queue[2].u_gate.enable;
  assign enables[39] = reset_x_tb.dut.u_result_buffer.g_queue[3].u_gate.enable;
  assign enables[40] = reset_x_tb.dut.u_tracker.u_order_gate.enable;
  assign enables[41] = reset_x_tb.dut.u_tracker.u_released_gate.enable;
  assign enables[42] = reset_x_tb.dut.u_tracker.g_passed[0].u_gate.enable;
  assign enables[43] = reset_x_tb.dut.u_tracker.g_passed[1].u_gate.enable;
  assign enables[44] = reset_x_tb.dut.u_tracker.g_passed[2].u_gate.enable;
  assign enables[45] = reset_x_tb.dut.u_tracker.g_passed[3].u_gate.enable;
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
