// Applies the ring veto across the internal quadrant boundaries and forms ring and end words.
module boundary_veto
  import ring_finder_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                soft_reset,

  // CENTRE STREAMS
  input  logic                                center_valid,      // partition 0, all four in lockstep
  input  logic [TAG_BITS-1:0]                 center_event,
  input  logic [7:0]                          center_index,
  input  logic [3:0][SCORE_BITS-1:0]          center_score,
  input  logic [3:0][RADIUS_BITS-1:0]         center_radius,
  input  logic [3:0]                          center_peak,

  // RING AND END WORDS
  output logic [1:0]                          write_valid,       // bit 1 only with bit 0
  output logic [1:0][31:0]                    write_data,
  output logic                                end_valid,
  output logic [TAG_BITS-1:0]                 end_tag
);

  localparam int NW = 0;
  localparam int NE = 1;
  localparam int SW = 2;
  localparam int SE = 3;
  localparam int PAYLOAD_BITS = 22;
  localparam int ENTRY_BITS = 1 + TAG_BITS + PAYLOAD_BITS;
  localparam int LATE_DEPTH = 4;

  // INPUT REGISTER
  logic                               stage_valid;
  logic [TAG_BITS-1:0]                stage_event;
  logic [3:0]                         stage_row;
  logic [3:0]                         stage_column;
  logic [3:0][SCORE_BITS-1:0]         stage_score;
  logic [3:0][RADIUS_BITS-1:0]        stage_radius;
  logic [3:0]                         stage_peak;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end
    else begin
      stage_valid <= center_valid && !soft_reset;
    end
  end

  always_ff @(posedge clk) begin
    stage_event <= center_event;
    stage_row <= center_index[7:4];
    stage_column <= center_index[3:0];
    stage_score <= center_score;
    stage_radius <= center_radius;
    stage_peak <= center_peak;
  end

  logic        first_column;
  logic        last_column;
  logic        first_row;
  logic        last_row;
  logic [15:0] column_select;

  assign first_column = stage_valid && (stage_column == 4'd0);
  assign last_column = stage_valid && (stage_column == 4'd15);
  assign first_row = stage_valid && (stage_row == 4'd0);
  assign last_row = stage_valid && (stage_row == 4'd15);

  always_comb begin
    column_select = '0;
    column_select[stage_column] = stage_valid;
  end

  // SOUTH ROW STORE
  // Global row 16 arrives first in an event and is decided last, once the
  // north quadrants' row 15 has passed, so it is kept here for the whole event.
  logic [GRID-1:0][SCORE_BITS-1:0]    store_score;
  logic [GRID-1:0][RADIUS_BITS-1:0]   store_radius;
  logic [GRID-1:0]                    store_peak;
  logic [GRID-1:0]                    store_veto;

  // NORTH ROW 15 AGAINST THE STORE
  logic [2:0][SCORE_BITS-1:0]         west_neighbour;
  logic [2:0][SCORE_BITS-1:0]         east_neighbour;
  logic [2:0]                         west_greater;
  logic [2:0]                         east_greater;
  logic [2:0]                         west_present;
  logic [2:0]                         east_present;
  logic                               west_row_veto;      // NW centre in row 15
  logic                               east_row_veto;      // NE centre in row 15
  logic [GRID-1:0]                    store_hit;          // row 16 centre beaten by a row 15 neighbour

  always_comb begin
    for (int offset = 0; offset < 3; offset++) begin
      west_neighbour[offset] = store_score[5'({1'b0, stage_column} + 5'(offset) - 5'd1)];
      east_neighbour[offset] = store_score[5'({1'b0, stage_column} + 5'(offset) + 5'd15)];
      west_greater[offset] = stage_score[NW] > west_neighbour[offset];
      east_greater[offset] = stage_score[NE] > east_neighbour[offset];
    end
    west_present = {1'b1, 1'b1, stage_column != 4'd0};
    east_present = {stage_column != 4'd15, 1'b1, 1'b1};
    west_row_veto = |(west_present & ~west_greater);
    east_row_veto = |(east_present & ~east_greater);
  end

  always_comb begin
    for (int entry = 0; entry < GRID; entry++) begin
      store_hit[entry] = 1'b0;
      for (int offset = 0; offset < 3; offset++) begin
        if ((entry + 1 - offset >= 0) && (entry + 1 - offset < QUAD)) begin
          store_hit[entry] |= last_row && column_select[entry+1-offset] && west_greater[offset];
        end
        if ((entry - 15 - offset >= 0) && (entry - 15 - offset < QUAD)) begin
          store_hit[entry] |= last_row && column_select[entry-15-offset] && east_greater[offset];
        end
      end
    end
  end

  // VERTICAL BOUNDARY
  // Per half (0 north, 1 south) column 15 comes last in a row and column 16
  // first, so column 16 of a row waits for column 15 of the row below.
  logic [1:0][SCORE_BITS-1:0]         west_last_score;
  logic [1:0][SCORE_BITS-1:0]         east_previous_score;
  logic [1:0][RADIUS_BITS-1:0]        east_previous_radius;
  logic [1:0]                         east_previous_peak;
  logic [1:0]                         east_previous_veto;
  logic [1:0][SCORE_BITS-1:0]         east_current_score;
  logic [1:0][RADIUS_BITS-1:0]        east_current_radius;
  logic [1:0]                         east_current_peak;
  logic [1:0]                         east_current_veto;

  logic [1:0]                         west_above;         // column 16 meets column 15 of the row above
  logic [1:0]                         above_greater;
  logic [1:0]                         above_west_veto;
  logic [1:0]                         east_new_veto;
  logic [1:0]                         east_above;         // column 15 meets column 16 of the row above
  logic [1:0]                         previous_greater;
  logic [1:0]                         current_greater;
  logic [1:0]                         west_veto;
  logic [1:0]                         east_previous_ring;
  logic [1:0]                         east_current_ring;
  logic [1:0]                         east_push;
  logic [1:0][PAYLOAD_BITS-1:0]       east_payload;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      west_above[half] = first_column && (stage_row != 4'd0);
      above_greater[half] = west_last_score[half] > stage_score[2*half+1];
      above_west_veto[half] = west_above[half] && !above_greater[half];
      east_new_veto[half] = west_above[half] && above_greater[half];

      east_above[half] = last_column && (stage_row != 4'd0);
      previous_greater[half] = east_previous_score[half] > stage_score[2*half];
      current_greater[half] = stage_score[2*half] > east_current_score[half];
      west_veto[half] = (east_above[half] && previous_greater[half]) || !current_greater[half];

      east_previous_ring[half] = east_above[half] && east_previous_peak[half] && !east_previous_veto[half] && previous_greater[half];
      east_current_ring[half] = last_column && (stage_row == 4'd15) && east_current_peak[half] && !east_current_veto[half] && !current_greater[half];
    end

    east_new_veto[0] = east_new_veto[0] || (last_row && east_row_veto);

    // column 16 of row 16 is decided with the store, not here
    east_previous_ring[1] = east_previous_ring[1] && (stage_row != 4'd1);

    for (int half = 0; half < 2; half++) begin
      east_push[half] = east_previous_ring[half] || east_current_ring[half];
      if (east_previous_ring[half]) begin
        east_payload[half] = {east_previous_score[half], east_previous_radius[half], 1'(half), stage_row - 4'd1, 5'd16};
      end
      else begin
        east_payload[half] = {east_current_score[half], east_current_radius[half], 1'(half), stage_row, 5'd16};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      if (first_column) begin
        east_previous_score[half] <= east_current_score[half];
        east_previous_radius[half] <= east_current_radius[half];
        east_previous_peak[half] <= east_current_peak[half];
        east_previous_veto[half] <= east_current_veto[half];
        east_current_score[half] <= stage_score[2*half+1];
        east_current_radius[half] <= stage_radius[2*half+1];
        east_current_peak[half] <= stage_peak[2*half+1];
        east_current_veto[half] <= east_new_veto[half];
      end
      if (last_column) begin
        west_last_score[half] <= stage_score[2*half];
        east_current_veto[half] <= east_current_veto[half] || current_greater[half];
      end
    end
  end

  // STORE UPDATE
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < GRID; entry++) begin
      if (first_row && column_select[entry%QUAD]) begin
        store_score[entry] <= (entry < QUAD) ? stage_score[SW] : stage_score[SE];
        store_radius[entry] <= (entry < QUAD) ? stage_radius[SW] : stage_radius[SE];
        store_peak[entry] <= (entry < QUAD) ? stage_peak[SW] : stage_peak[SE];
        store_veto[entry] <= (entry == QUAD - 1) && west_veto[1];
      end
      else begin
        store_veto[entry] <= store_veto[entry] || store_hit[entry];
      end
    end

    // column 15 of row 16 against column 16 of row 17
    if (west_above[1] && (stage_row == 4'd1)) begin
      store_veto[QUAD-1] <= store_veto[QUAD-1] || above_west_veto[1];
    end

    // column 16 of row 16 against column 15 of rows 16 and 17
    if (last_column && (stage_row == 4'd0)) begin
      store_veto[QUAD] <= store_veto[QUAD] || current_greater[1];
    end
    if (last_column && (stage_row == 4'd1)) begin
      store_veto[QUAD] <= store_veto[QUAD] || !previous_greater[1];
    end
  end

  // PAIR ACCUMULATORS
  // Two neighbours in a row are never both rings, so each partition yields at
  // most one ring per column pair, and row 15 shares its pair with row 16.
  logic [3:0]                         eligible;
  logic [3:0]                         load_veto;
  logic [3:0]                         candidate;
  logic [3:0]                         held_valid;
  logic [3:0][3:0]                    held_column;
  logic [3:0][SCORE_BITS-1:0]         held_score;
  logic [3:0][RADIUS_BITS-1:0]        held_radius;
  logic                               pair_done;
  logic [3:0]                         pair_row;
  logic [2:0]                         pair_index;
  logic [TAG_BITS-1:0]                pair_event;

  always_comb begin
    eligible[NW] = 1'b1;
    eligible[NE] = stage_column != 4'd0;
    eligible[SW] = stage_row != 4'd0;
    eligible[SE] = (stage_row != 4'd0) && (stage_column != 4'd0);
    load_veto[NW] = ((stage_column == 4'd15) && west_veto[0]) || ((stage_row == 4'd15) && west_row_veto);
    load_veto[NE] = (stage_row == 4'd15) && east_row_veto;
    load_veto[SW] = (stage_column == 4'd15) && west_veto[1];
    load_veto[SE] = 1'b0;
    candidate = {4{stage_valid}} & eligible & stage_peak & ~load_veto;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= '0;
      pair_done <= 1'b0;
    end
    else begin
      pair_done <= stage_valid && stage_column[0];
      for (int quadrant = 0; quadrant < 4; quadrant++) begin
        if (stage_valid && (!stage_column[0] || candidate[quadrant])) begin
          held_valid[quadrant] <= candidate[quadrant];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      if (candidate[quadrant]) begin
        held_column[quadrant] <= stage_column;
        held_score[quadrant] <= stage_score[quadrant];
        held_radius[quadrant] <= stage_radius[quadrant];
      end
    end
    if (stage_valid && stage_column[0]) begin
      pair_row <= stage_row;
      pair_index <= stage_column[3:1];
      pair_event <= stage_event;
    end
  end

  // PAIR DECISION
  logic [GRID-1:0]                    store_ring;
  logic [3:0]                         final_valid;
  logic [3:0][PAYLOAD_BITS-1:0]       final_payload;
  logic                               block_row;
  logic [1:0]                         west_block;
  logic [1:0]                         east_block;
  logic [1:0][4:0]                    west_block_column;
  logic [1:0][4:0]                    east_block_column;

  assign store_ring = store_peak & ~(store_veto | store_hit);
  assign block_row = pair_row == 4'd15;

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      west_block_column[side] = {1'b0, pair_index, 1'(side)};
      east_block_column[side] = {1'b1, pair_index, 1'(side)};
      west_block[side] = block_row && store_ring[west_block_column[side]];
      east_block[side] = block_row && store_ring[east_block_column[side]];
    end

    // column 16 of row 16 waits for row 15 column 15
    east_block[0] = east_block[0] && (pair_index != 3'd0);

    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      final_payload[quadrant] = {held_score[quadrant], held_radius[quadrant], 1'(quadrant / 2), pair_row, 1'(quadrant % 2), held_column[quadrant]};
    end

    final_valid[NW] = pair_done && held_valid[NW] && !((held_column[NW] == 4'd15) && above_west_veto[0]);
    final_valid[NE] = pair_done && held_valid[NE];
    final_valid[SW] = pair_done && held_valid[SW] && !((held_column[SW] == 4'd15) && above_west_veto[1]);
    final_valid[SE] = pair_done && held_valid[SE];

    for (int side = 0; side < 2; side++) begin
      if (pair_done && west_block[side]) begin
        final_valid[NW] = 1'b1;
        final_payload[NW] = {store_score[west_block_column[side]], store_radius[west_block_column[side]], 5'd16, west_block_column[side]};
      end
      if (pair_done && east_block[side]) begin
        final_valid[NE] = 1'b1;
        final_payload[NE] = {store_score[east_block_column[side]], store_radius[east_block_column[side]], 5'd16, east_block_column[side]};
      end
    end
  end

  // DECIDED PAIRS
  // The north pair goes out in the cycle after the decision and the south pair
  // one cycle later, so at most two decided rings reach the writes per cycle.
  logic [3:0]                         decided_valid;
  logic [3:0][PAYLOAD_BITS-1:0]       decided_payload;
  logic [TAG_BITS-1:0]                decided_event;
  logic                               north_turn;
  logic                               south_turn;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decided_valid <= '0;
      north_turn <= 1'b0;
      south_turn <= 1'b0;
    end
    else if (soft_reset) begin
      decided_valid <= '0;
      north_turn <= 1'b0;
      south_turn <= 1'b0;
    end
    else begin
      if (pair_done) begin
        decided_valid <= final_valid;
      end
      north_turn <= pair_done;
      south_turn <= north_turn;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_done) begin
      decided_payload <= final_payload;
      decided_event <= pair_event;
    end
  end

  // EVENT END
  logic [2:0]                         end_step;
  logic [TAG_BITS-1:0]                end_event;
  logic [8:0]                         ring_count;
  logic                               junction_push;
  logic                               end_push;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_step <= '0;
    end
    else if (soft_reset) begin
      end_step <= '0;
    end
    else begin
      end_step <= {end_step[1:0], last_row && last_column};
    end
  end

  always_ff @(posedge clk) begin
    if (last_row && last_column) begin
      end_event <= stage_event;
    end
  end

  // The end word is queued after the event's last pair has gone to the
  // writes, so it always follows every ring of its event.
  assign junction_push = end_step[0] && store_ring[QUAD];
  assign end_push = end_step[2];

  // LATE WORDS
  // Rings in column 16, the ring at row 16 column 16 and the end word are
  // decided outside the pair slots and wait here for a free write.
  logic [1:0]                         push_valid;
  logic [1:0][ENTRY_BITS-1:0]         push_entry;
  logic [LATE_DEPTH-1:0][ENTRY_BITS-1:0] late_entry;
  logic [$clog2(LATE_DEPTH)-1:0]      late_head;
  logic [$clog2(LATE_DEPTH)-1:0]      late_tail;
  logic [$clog2(LATE_DEPTH):0]        late_count;
  logic [1:0]                         late_pops;

  always_comb begin
    push_valid[0] = east_push[0] || junction_push;
    push_valid[1] = east_push[1] || end_push;
    push_entry[0] = {1'b0, stage_event, east_payload[0]};
    if (junction_push) begin
      push_entry[0] = {1'b0, end_event, store_score[QUAD], store_radius[QUAD], 5'd16, 5'd16};
    end
    push_entry[1] = {1'b0, stage_event, east_payload[1]};
    if (end_push) begin
      push_entry[1] = {1'b1, end_event, 13'd0, ring_count};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_head <= '0;
      late_tail <= '0;
      late_count <= '0;
    end
    else if (soft_reset) begin
      late_head <= '0;
      late_tail <= '0;
      late_count <= '0;
    end
    else begin
      late_head <= late_head + $bits(late_head)'(late_pops);
      late_tail <= late_tail + $bits(late_tail)'(push_valid[0]) + $bits(late_tail)'(push_valid[1]);
      late_count <= late_count + $bits(late_count)'(push_valid[0]) + $bits(late_count)'(push_valid[1]) - $bits(late_count)'(late_pops);
    end
  end

  always_ff @(posedge clk) begin
    if (push_valid[0]) begin
      late_entry[late_tail] <= push_entry[0];
    end
    if (push_valid[1]) begin
      late_entry[late_tail + $bits(late_tail)'(push_valid[0])] <= push_entry[1];
    end
  end

  // RING COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_count <= '0;
    end
    else if (soft_reset) begin
      ring_count <= '0;
    end
    else begin
      ring_count <= (end_push ? 9'd0 : ring_count)
                  + 9'(final_valid[0]) + 9'(final_valid[1]) + 9'(final_valid[2]) + 9'(final_valid[3])
                  + 9'(east_push[0] || junction_push) + 9'(east_push[1]);
    end
  end

  // WRITE SELECT
  logic [1:0]                         slot_valid;
  logic [1:0][ENTRY_BITS-1:0]         slot_entry;
  logic [1:0]                         late_valid;
  logic [1:0][ENTRY_BITS-1:0]         late_word;
  logic [1:0]                         next_valid;
  logic [1:0][ENTRY_BITS-1:0]         next_entry;

  always_comb begin
    slot_valid = '0;
    slot_entry[0] = {1'b0, decided_event, decided_payload[NW]};
    slot_entry[1] = {1'b0, decided_event, decided_payload[NE]};
    if (north_turn) begin
      slot_valid = decided_valid[NE:NW];
    end
    if (south_turn) begin
      slot_valid = decided_valid[SE:SW];
      slot_entry[0] = {1'b0, decided_event, decided_payload[SW]};
      slot_entry[1] = {1'b0, decided_event, decided_payload[SE]};
    end

    late_valid[0] = late_count != '0;
    late_valid[1] = late_count > $bits(late_count)'(1);
    late_word[0] = late_entry[late_head];
    late_word[1] = late_entry[late_head + $bits(late_head)'(1)];

    next_valid = '0;
    next_entry = slot_entry;
    late_pops = 2'd0;
    case (slot_valid)
      2'b11: begin
        next_valid = 2'b11;
      end
      2'b01: begin
        next_valid = {late_valid[0], 1'b1};
        next_entry[1] = late_word[0];
        late_pops = 2'(late_valid[0]);
      end
      2'b10: begin
        next_valid = {late_valid[0], 1'b1};
        next_entry[0] = slot_entry[1];
        next_entry[1] = late_word[0];
        late_pops = 2'(late_valid[0]);
      end
      default: begin
        next_valid = late_valid;
        next_entry = late_word;
        late_pops = 2'(late_valid[0]) + 2'(late_valid[1]);
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= '0;
      end_valid <= 1'b0;
    end
    else if (soft_reset) begin
      write_valid <= '0;
      end_valid <= 1'b0;
    end
    else begin
      write_valid <= next_valid;
      end_valid <= (next_valid[0] && next_entry[0][ENTRY_BITS-1]) || (next_valid[1] && next_entry[1][ENTRY_BITS-1]);
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      write_data[lane] <= {next_entry[lane][ENTRY_BITS-1], 4'd0, next_entry[lane][ENTRY_BITS-2:0]};
    end
    end_tag <= (next_valid[1] && next_entry[1][ENTRY_BITS-1]) ? next_entry[1][ENTRY_BITS-2 -: TAG_BITS] : next_entry[0][ENTRY_BITS-2 -: TAG_BITS];
  end

`ifndef SYNTHESIS
  // verilator lint_off SYNCASYNCNET
  late_room: assert property (@(posedge clk) disable iff (!rst_n)
    32'(late_count) + 32'(push_valid[0]) + 32'(push_valid[1]) - 32'(late_pops) <= LATE_DEPTH)
    else $error("late word queue overflow");
  // verilator lint_on SYNCASYNCNET
`endif

endmodule
