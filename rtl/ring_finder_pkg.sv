// Shared sizes of the ring finder and its scoring partition.
package ring_finder_pkg;

  // SIZING
  localparam int RADII = 10;             // radii scored in each partition, 6 to 10
  localparam int RADIUS_BITS = 4;

  // BITMAP AND EVENTS
  localparam int GRID = 32;              // bitmap rows and columns
  localparam int QUAD = 16;              // quadrant side in centres
  localparam int TAGS = 32;              // event slots
  localparam int TAG_BITS = 5;
  localparam int BANKS = 4;              // bitmap banks, row % 4
  localparam int BANK_ADDR_BITS = 8;     // {tag, row / 4}

  // SCORING WINDOW
  localparam int WINDOW = 12;            // window rows and columns, offsets -6 to +5
  localparam int WINDOW_OFFSET = 6;
  localparam int STORE_COLUMNS = 27;     // quadrant columns plus the window's reach
  localparam int MASK_BITS = WINDOW * WINDOW;
  localparam int SCORE_BITS = 8;
  localparam int CENTRES = QUAD * QUAD;  // centres per quadrant and event

  // RING BUFFER
  localparam int RING_ENTRIES = 1024;
  localparam int RING_ADDR_BITS = 10;
  localparam int RING_BANK_ADDR_BITS = 9;
  localparam int EVENT_RESERVE = CENTRES + 1;  // rings of one event and its end word

endpackage
