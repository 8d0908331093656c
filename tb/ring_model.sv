package ring_model;

  import ring_finder_pkg::*;

  typedef bit [GRID-1:0] bitmap_t [GRID];             // bit c of row r is pixel (r, c)
  typedef bit [MASK_BITS-1:0] mask_set_t [RADII];
  typedef bit [SCORE_BITS-1:0] threshold_set_t [RADII];
  typedef bit [31:0] word_queue_t [$];

  localparam int PADDED = GRID + WINDOW;

  // WORD FORMATS
  function automatic bit [31:0] ring_word(int tag, int row, int column, int radius, int score);
    bit [31:0] word;
    word = '0;
    word[4:0] = column[4:0];
    word[9:5] = row[4:0];
    word[13:10] = radius[3:0];
    word[21:14] = score[7:0];
    word[26:22] = tag[4:0];
    return word;
  endfunction

  function automatic bit [31:0] end_word(int tag, int count);
    bit [31:0] word;
    word = '0;
    word[8:0] = count[8:0];
    word[26:22] = tag[4:0];
    word[31] = 1'b1;
    return word;
  endfunction

  // CENTRE SCORES
  // Loops run over whole centres and mask bits, which keeps the simulators from unrolling them.
  function automatic void centre_scores(input bitmap_t bitmap, input mask_set_t masks, input threshold_set_t thresholds,
                                        output int score [GRID * GRID], output int radius [GRID * GRID]);
    bit [WINDOW-1:0] mask_rows [RADII][WINDOW];
    bit [PADDED-1:0] padded [GRID];

    for (int bit_index = 0; bit_index < RADII * MASK_BITS; bit_index++) begin
      int k;
      int i;
      int j;
      k = bit_index / MASK_BITS;
      i = (bit_index % MASK_BITS) / WINDOW;
      j = bit_index % WINDOW;
      mask_rows[k][i][j] = masks[k][bit_index % MASK_BITS];
    end

    // Bit c + j of a padded row is window column j of centre column c.
    foreach (padded[r])
      padded[r] = {{(WINDOW - WINDOW_OFFSET){1'b0}}, bitmap[r], {WINDOW_OFFSET{1'b0}}};

    for (int centre = 0; centre < GRID * GRID; centre++) begin
      int r;
      int c;
      int best_score;
      int best_radius;
      r = centre / GRID;
      c = centre % GRID;
      best_score = 0;
      best_radius = 0;
      for (int k = 0; k < RADII; k++) begin
        int sum;
        sum = 0;
        for (int i = 0; i < WINDOW; i++) begin
          int pixel_row;
          pixel_row = r - WINDOW_OFFSET + i;
          if (pixel_row >= 0 && pixel_row < GRID)
            sum += $countones(padded[pixel_row][c +: WINDOW] & mask_rows[k][i]);
        end
        if (sum != 0 && sum >= int'(thresholds[k]) && sum > best_score) begin
          best_score = sum;
          best_radius = k;
        end
      end
      score[centre] = best_score;
      radius[centre] = best_radius;
    end
  endfunction

  // RINGS OF ONE EVENT
  function automatic word_queue_t event_rings(input bitmap_t bitmap, input mask_set_t masks,
                                              input threshold_set_t thresholds, input int tag);
    int score [GRID * GRID];
    int radius [GRID * GRID];
    word_queue_t rings;

    centre_scores(bitmap, masks, thresholds, score, radius);

    // A candidate must reach every earlier neighbour and beat every later one, in raster order.
    for (int centre = 0; centre < GRID * GRID; centre++) begin
      int r;
      int c;
      int own;
      bit survives;
      r = centre / GRID;
      c = centre % GRID;
      own = score[centre];
      survives = own != 0;
      for (int neighbour = 0; neighbour < 9; neighbour++) begin
        int nr;
        int nc;
        int other;
        nr = r + neighbour / 3 - 1;
        nc = c + neighbour % 3 - 1;
        if (neighbour != 4 && nr >= 0 && nr < GRID && nc >= 0 && nc < GRID) begin
          other = score[GRID * nr + nc];
          if (neighbour < 4)
            survives &= other <= own;
          else
            survives &= other < own;
        end
      end
      if (survives)
        rings.push_back(ring_word(tag, r, c, radius[centre], own));
    end
    return rings;
  endfunction

endpackage
