// Clock edges of one SRAM port against the core clock cycles in which its chip select is low.

`ifndef PORT_EDGES_CLOCK
`define PORT_EDGES_CLOCK ring_finder_tb.clk
`endif

module port_edges_monitor (
  input wire pin_clk,
  input wire csb
);

  wire core_clk = `PORT_EDGES_CLOCK;

  // COUNTERS
  // Counting starts at a falling edge of the core clock with the chip select known, after the
  // reset, so the first counted edges of the core clock and of the pin fall in the same instant.
  longint cycles = 0;
  longint selected = 0;
  longint runs = 0;
  longint edges = 0;
  longint unknown = 0;
  bit     counting = 0;
  bit     in_run = 0;

  always @(negedge core_clk)
    if (!counting && (csb === 1'b0 || csb === 1'b1))
      counting = 1;

  always @(posedge core_clk) begin
    if (counting) begin
      cycles++;
      if (csb === 1'b0) begin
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

  final
    $display("PORT_EDGES %m cycles %0d selected %0d runs %0d edges %0d open %0d unknown %0d",
      cycles, selected, runs, edges, in_run, unknown);

endmodule

// MACRO PORTS
bind sky130_sram_1kbyte_1rw1r_32x256_8 port_edges_monitor u_port0_edges (.pin_clk(clk0), .csb(csb0));
bind sky130_sram_1kbyte_1rw1r_32x256_8 port_edges_monitor u_port1_edges (.pin_clk(clk1), .csb(csb1));
bind sky130_sram_2kbyte_1rw1r_32x512_8 port_edges_monitor u_port0_edges (.pin_clk(clk0), .csb(csb0));
bind sky130_sram_2kbyte_1rw1r_32x512_8 port_edges_monitor u_port1_edges (.pin_clk(clk1), .csb(csb1));
