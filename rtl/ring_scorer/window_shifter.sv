// Scoring window, loaded at the start of each centre row and shifted one column a cycle.
module window_shifter
  import ring_finder_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 load,
  input  logic [WINDOW-1:0][STORE_COLUMNS-1:0] load_rows,
  output logic [MASK_BITS-1:0]                 window
);

  logic [WINDOW-1:0][STORE_COLUMNS-1:0] columns;

  always_ff @(posedge clk) begin
    for (int r = 0; r < WINDOW; r++) begin
      if (load) begin
        columns[r] <= load_rows[r];
      end else begin
        columns[r] <= {1'b0, columns[r][STORE_COLUMNS-1:1]};
      end
    end
  end

  // Window bit 12 r + c is row offset r - 6 and column offset c - 6.
  always_comb begin
    for (int r = 0; r < WINDOW; r++) begin
      for (int c = 0; c < WINDOW; c++) begin
        window[r*WINDOW + c] = columns[r][c];
      end
    end
  end

endmodule
