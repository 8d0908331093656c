// One macro address pin, driven through three inverters from a register that holds the complement.
module address_driver (
  input  logic clk,
  input  logic address,  // pin value for the next cycle
  output logic pin
);

  logic complement_q;
  logic first_y;
  logic second_y;

  always_ff @(posedge clk) begin
    complement_q <= ~address;
  end

  // The pin allows 0.04 ns of slew (10 to 90%). At the slow corner only a clkinv_16 beside the pin
  // meets it, and only from an input near 0.05 ns, so a second clkinv_16 behind a clkinv_8 drives it.
  sky130_fd_sc_hd__clkinv_8 u_first (
    .A(complement_q),
    .Y(first_y)
  );

  sky130_fd_sc_hd__clkinv_16 u_second (
    .A(first_y),
    .Y(second_y)
  );

  sky130_fd_sc_hd__clkinv_16 u_final (
    .A(second_y),
    .Y(pin)
  );

endmodule
