// Sliding row store of the event being scored and preload store of the next event.
module row_store
  import ring_finder_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic [1:0]                           quadrant,

  // ROW INPUT
  input  logic                                 row_valid,
  input  logic                                 row_preload,
  input  logic [4:0]                           row_index,
  input  logic [GRID-1:0]                      row_data,

  // SCORING CONTROL
  input  logic                                 start,
  input  logic                                 advance,          // next centre row
  input  logic [3:0]                           centre_row,
  output logic                                 preload_held,
  output logic [WINDOW-1:0][STORE_COLUMNS-1:0] store_next
);

  logic south;

  assign south = quadrant[1];

  // COLUMN SELECT
  // Store column j is bitmap column 16 quadrant[0] - 6 + j, and columns off the bitmap read 0.
  localparam int PADDED_BITS = QUAD + STORE_COLUMNS;

  logic [PADDED_BITS-1:0]   padded_row;
  logic [STORE_COLUMNS-1:0] row_columns;

  assign padded_row = {(PADDED_BITS - GRID - WINDOW_OFFSET)'(0), row_data, WINDOW_OFFSET'(0)};
  assign row_columns = quadrant[0] ? padded_row[QUAD +: STORE_COLUMNS] : padded_row[0 +: STORE_COLUMNS];

  // PRELOAD STORE
  // Slot s holds window row s of centre row 0 of the quadrant. The north quadrants never
  // write slots 0 to 5, which lie above the bitmap and are read as 0.
  logic [5:0]                                 preload_slot;
  logic [WINDOW-1:0]                          preload_write;
  logic [WINDOW-1:0][STORE_COLUMNS-1:0]       preload_rows;
  logic [WINDOW-1:0][STORE_COLUMNS-1:0]       preload_masked;

  assign preload_slot = 6'(row_index) + 6'(WINDOW_OFFSET) - (south ? 6'(QUAD) : 6'd0);

  for (genvar s = 0; s < WINDOW; s++) begin : g_preload
    logic gated_clk;

    assign preload_write[s] = row_valid & row_preload & (preload_slot == 6'(s));

    clock_gate u_gate (
      .clk       (clk),
      .enable    (preload_write[s]),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      preload_rows[s] <= row_columns;
    end

    if (s < WINDOW_OFFSET) begin : g_above
      assign preload_masked[s] = south ? preload_rows[s] : '0;
    end else begin : g_inside
      assign preload_masked[s] = preload_rows[s];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      preload_held <= 1'b0;
    end else if (|preload_write) begin
      preload_held <= 1'b1;
    end else if (start) begin
      preload_held <= 1'b0;
    end
  end

  // NEXT ROW
  // The row for the next centre row waits here and is cleared at each change, so a south
  // quadrant shifts in zeros below the bitmap.
  logic [5:0]               expected_index;
  logic                     take;
  logic                     next_clear;
  logic                     next_enable;
  logic                     next_clk;
  logic [STORE_COLUMNS-1:0] next_row;

  assign expected_index = 6'(centre_row) + 6'(WINDOW_OFFSET) + (south ? 6'(QUAD) : 6'd0);
  assign take = row_valid & ~row_preload & (6'(row_index) == expected_index);
  assign next_clear = start | advance;
  assign next_enable = take | next_clear;

  clock_gate u_next_gate (
    .clk       (clk),
    .enable    (next_enable),
    .scan_en   (scan_en),
    .gated_clk (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_row <= next_clear ? '0 : row_columns;
  end

  // SLIDING STORE
  // Window row 0 leaves at the next change, so only rows 1 to 11 are kept.
  logic                                 sliding_clk;
  logic [WINDOW-1:1][STORE_COLUMNS-1:0] sliding_rows;

  always_comb begin
    if (start) begin
      store_next = preload_masked;
    end else begin
      store_next = {next_row, sliding_rows[WINDOW-1:1]};
    end
  end

  clock_gate u_sliding_gate (
    .clk       (clk),
    .enable    (next_clear),
    .scan_en   (scan_en),
    .gated_clk (sliding_clk)
  );

  always_ff @(posedge sliding_clk) begin
    sliding_rows <= store_next[WINDOW-1:1];
  end

endmodule
