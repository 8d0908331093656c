package ring_stimulus;

  import ring_finder_pkg::*;
  import ring_model::*;

  localparam int STREAMS = 4;

  // RANDOM SOURCE
  // A private generator keeps the stimulus identical in every simulator for one seed.
  bit [31:0] random_state = 32'h2545_f491;

  function automatic void random_seed(int seed);
    random_state = 32'h2545_f491 ^ (seed * 32'h9e37_79b9);
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic bit [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return limit <= 1 ? 0 : int'(random_word() % limit);
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit random_chance(int percent);
    return random_below(100) < percent;
  endfunction

  // ANNULUS MASKS
  function automatic real ring_radius(int k);
    return RADII > 1 ? 1.5 + 3.5 * k / (RADII - 1) : 3.0;
  endfunction

  // Window bit 12 i + j is the pixel at offset (i - 6, j - 6), set when its distance lies within half a pixel of the radius.
  function automatic bit [MASK_BITS-1:0] annulus_mask(real radius);
    bit [MASK_BITS-1:0] mask;
    real inner;
    real outer;
    inner = (radius - 0.5) * (radius - 0.5);
    outer = (radius + 0.5) * (radius + 0.5);
    mask = '0;
    for (int b = 0; b < MASK_BITS; b++) begin
      int dy;
      int dx;
      real squared;
      dy = b / WINDOW - WINDOW_OFFSET;
      dx = b % WINDOW - WINDOW_OFFSET;
      squared = dy * dy + dx * dx;
      mask[b] = squared >= inner && squared < outer;
    end
    return mask;
  endfunction

  function automatic mask_set_t annulus_masks();
    mask_set_t masks;
    for (int k = 0; k < RADII; k++)
      masks[k] = annulus_mask(ring_radius(k));
    return masks;
  endfunction

  // Radius k uses the annulus of radius index RADII - 1 - k, so every result changes with the swap.
  function automatic mask_set_t reversed_masks();
    mask_set_t masks;
    for (int k = 0; k < RADII; k++)
      masks[k] = annulus_mask(ring_radius(RADII - 1 - k));
    return masks;
  endfunction

  function automatic threshold_set_t mask_thresholds(mask_set_t masks, int percent, int floor);
    threshold_set_t thresholds;
    for (int k = 0; k < RADII; k++) begin
      int members;
      int level;
      members = $countones(masks[k]);
      level = (members * percent + 99) / 100;
      thresholds[k] = level < floor ? floor : level;
    end
    return thresholds;
  endfunction

  // HIT WORDS
  function automatic bit [15:0] hit_word(int tag, int row, int column);
    return {1'b0, tag[4:0], row[4:0], column[4:0]};
  endfunction

  // A last word carries a random pixel address, which must set nothing.
  function automatic bit [15:0] last_word(int tag);
    bit [9:0] address;
    address = random_word();
    return {1'b1, tag[4:0], address};
  endfunction

  // EVENT
  class ring_event;
    int serial;
    int tag;
    bitmap_t bitmap;
    bit [15:0] words [STREAMS][$];

    // scoreboard state
    bit expected_known;
    bit expected [bit [31:0]];
    bit received [bit [31:0]];
    int expected_count;

    function new(int serial_number, int tag_value);
      serial = serial_number;
      tag = tag_value;
      foreach (bitmap[r])
        bitmap[r] = '0;
      expected_known = 0;
      expected_count = 0;
    endfunction

    function void set_pixel(int row, int column);
      if (row >= 0 && row < GRID && column >= 0 && column < GRID)
        bitmap[row][column] = 1'b1;
    endfunction

    function bit pixel(int row, int column);
      if (row < 0 || row >= GRID || column < 0 || column >= GRID)
        return 1'b0;
      return bitmap[row][column];
    endfunction

    // annulus hits
    function void add_ring(bit [MASK_BITS-1:0] mask, int row, int column, int percent);
      for (int b = 0; b < MASK_BITS; b++)
        if (mask[b] && random_chance(percent))
          set_pixel(row + b / WINDOW - WINDOW_OFFSET, column + b % WINDOW - WINDOW_OFFSET);
    endfunction

    function void add_noise(int count);
      repeat (count) begin
        int row;
        row = random_below(GRID);
        set_pixel(row, random_below(GRID));
      end
    endfunction

    function void add_density(int percent);
      for (int p = 0; p < GRID * GRID; p++)
        if (random_chance(percent))
          set_pixel(p / GRID, p % GRID);
    endfunction

    // Every pixel with an even row and column, each taken with the given chance, gives one candidate in every 2 x 2.
    function void add_grid(int percent);
      for (int p = 0; p < GRID * GRID; p++)
        if ((p / GRID) % 2 == 0 && (p % GRID) % 2 == 0 && random_chance(percent))
          set_pixel(p / GRID, p % GRID);
    endfunction

    // Mirror images about column axis_column + 0.5, or about row axis_row + 0.5.
    function void mirror_columns(int axis_column);
      for (int p = 0; p < GRID * GRID; p++)
        if (bitmap[p / GRID][p % GRID])
          set_pixel(p / GRID, 2 * axis_column + 1 - p % GRID);
    endfunction

    function void mirror_rows(int axis_row);
      for (int p = 0; p < GRID * GRID; p++)
        if (bitmap[p / GRID][p % GRID])
          set_pixel(2 * axis_row + 1 - p / GRID, p % GRID);
    endfunction

    // hit words in random order, some repeated on a second stream
    function void spread(int repeat_percent, bit [STREAMS-1:0] streams);
      int pixels [$];
      int chosen [$];
      for (int s = 0; s < STREAMS; s++)
        if (streams[s])
          chosen.push_back(s);
      for (int p = 0; p < GRID * GRID; p++)
        if (bitmap[p / GRID][p % GRID])
          pixels.push_back(p);
      for (int n = pixels.size() - 1; n > 0; n--) begin
        int other;
        int swap;
        other = random_below(n + 1);
        swap = pixels[n];
        pixels[n] = pixels[other];
        pixels[other] = swap;
      end
      foreach (pixels[n]) begin
        int first;
        first = random_below(chosen.size());
        words[chosen[first]].push_back(hit_word(tag, pixels[n] / GRID, pixels[n] % GRID));
        if (chosen.size() > 1 && random_chance(repeat_percent))
          words[chosen[(first + 1 + random_below(chosen.size() - 1)) % chosen.size()]].push_back(
              hit_word(tag, pixels[n] / GRID, pixels[n] % GRID));
      end
      close_streams();
    endfunction

    function void close_streams();
      for (int s = 0; s < STREAMS; s++)
        words[s].push_back(last_word(tag));
    endfunction

    function int pixel_count();
      int count;
      count = 0;
      foreach (bitmap[r])
        count += $countones(bitmap[r]);
      return count;
    endfunction
  endclass

endpackage
