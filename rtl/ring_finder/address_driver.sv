// One macro address pin, driven by its own inverter from a register that holds the complement.
module address_driver (
  input  logic clk,
  input  logic address,  // pin value for the next cycle
  output logic pin
);

  logic complement_q;

  always_ff @(posedge clk) begin
    complement_q <= ~address;
  end

  // The pin's slew limit of 0.04 ns is met only by a large inverter placed beside the pin.
  sky130_fd_sc_hd__inv_12 u_inverter (
    .A(complement_q),
    .Y(pin)
  );

endmodule
