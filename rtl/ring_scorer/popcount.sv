// Count of the set bits of a word.
module popcount #(
  parameter int WIDTH = 8,
  localparam int COUNT_BITS = $clog2(WIDTH + 1)
) (
  input  logic [WIDTH-1:0]      bits,
  output logic [COUNT_BITS-1:0] count
);

  always_comb begin
    count = '0;
    for (int i = 0; i < WIDTH; i++) begin
      count = count + COUNT_BITS'(bits[i]);
    end
  end

endmodule
