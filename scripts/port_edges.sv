// Clock edges of one SRAM port against the core clock cycles in which its chip select is low.

`ifndef PORT_EDGES_CLOCK
`define PORT_EDGES_CLOCK ring_finder_tb.clk
`endif

module port_edges_monitor (
  input wire pin_clk,
  input wire csb
);

  wire core_clk = `PORT_EDGES_CLOCK;

  // The wrapper's reset, the core's synchronized reset, is given only where the gates also run
  // during the reset. Without it no edge is a reset edge.
`ifdef PORT_EDGES_RESET
  wire core_rst_n = `PORT_EDGES_RESET;
`else
  wire core_rst_n = 1'b1;
`endif

  // COUNTERS
  // Counting starts at a falling edge of the core clock with the chip select and the reset known,
  // after the reset, so the first counted edges of the core clock and of the pin fall in the same
  // instant.
  longint cycles = 0;
  longint selected = 0;
  longint runs = 0;
  longint resets = 0;
  longint cut = 0;
  longint edges = 0;
  longint unknown = 0;
  bit     counting = 0;
  bit     in_run = 0;

  always @(negedge core_clk)
    if (!counting && (csb === 1'b0 || csb === 1'b1) && (core_rst_n === 1'b0 || core_rst_n === 1'b1))
      counting = 1;

  // Each edge is counted once. An edge with the reset low is a reset edge, whatever the chip
  // select. The reset clears both select registers, so a run that the reset cuts has no trailing
  // edge of its own. Its next edge is a reset edge, and the run is counted as cut.
  always @(posedge core_clk) begin
    if (counting) begin
      cycles++;
      if (core_rst_n === 1'b0) begin
        resets++;
        if (in_run)
          cut++;
        in_run = 0;
      end else if (core_rst_n !== 1'b1) begin
        unknown++;
        in_run = 0;
      end else if (csb === 1'b0) begin
        selected++;
        if (!in_run)
          runs++;
        in_run = 1;
      end else begin
        if (csb !== 1'b1)
          unknown++;
        in_run = 0;
      end
    end
  end

  always @(posedge pin_clk) begin
    if (counting) begin
      if (pin_clk === 1'b1)
        edges++;
      else
        unknown++;
    end
  end

`ifdef PORT_EDGES_RESET
  final
    $display("PORT_EDGES %m cycles %0d selected %0d runs %0d edges %0d open %0d unknown %0d resets %0d cut %0d",
      cycles, selected, runs, edges, in_run, unknown, resets, cut);
`else
  final
    $display("PORT_EDGES %m cycles %0d selected %0d runs %0d edges %0d open %0d unknown %0d",
      cycles, selected, runs, edges, in_run, unknown);
`endif

endmodule

// MACRO PORTS
bind sky130_sram_1kbyte_1rw1r_32x256_8 port_edges_monitor u_port0_edges (.pin_clk(clk0), .csb(csb0));
bind sky130_sram_1kbyte_1rw1r_32x256_8 port_edges_monitor u_port1_edges (.pin_clk(clk1), .csb(csb1));
bind sky130_sram_2kbyte_1rw1r_32x512_8 port_edges_monitor u_port0_edges (.pin_clk(clk0), .csb(csb0));
bind sky130_sram_2kbyte_1rw1r_32x512_8 port_edges_monitor u_port1_edges (.pin_clk(clk1), .csb(csb1));
