// Local maximum test of each centre against its neighbours inside the quadrant.
module peak_veto
  import ring_finder_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // BEST SCORES
  input  logic                     in_valid,
  input  logic                     in_first,
  input  logic [SCORE_BITS-1:0]    in_score,
  input  logic [$clog2(RADII)-1:0] in_radius,
  input  logic [TAG_BITS-1:0]      event_tag,

  // CENTRE RESULTS
  output logic                     center_valid,
  output logic [TAG_BITS-1:0]      center_event,
  output logic [7:0]               center_index,
  output logic [SCORE_BITS-1:0]    center_score,
  output logic [RADIUS_BITS-1:0]   center_radius,
  output logic                     center_peak
);

  // LINE BUFFERS
  // Scores shift one place a cycle whether valid or not, so the last centre row of an event
  // leaves without a following event. With centre i at tap 16, the input is centre i + 17.
  localparam int CENTRE_TAP = QUAD;
  localparam int LINE = 2*QUAD + 2;
  localparam int INDEX_BITS = $clog2(RADII);

  logic [LINE-1:0][SCORE_BITS-1:0]        score_line;
  logic [CENTRE_TAP:0][INDEX_BITS-1:0]    radius_line;
  logic [CENTRE_TAP:0]                    valid_line;
  logic [CENTRE_TAP:0]                    first_line;

  always_ff @(posedge clk) begin
    score_line <= {score_line[LINE-2:0], in_score};
    radius_line <= {radius_line[CENTRE_TAP-1:0], in_radius};
    first_line <= {first_line[CENTRE_TAP-1:0], in_first};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_line <= '0;
    end else begin
      valid_line <= {valid_line[CENTRE_TAP-1:0], in_valid};
    end
  end

  // CENTRE POSITION
  logic [7:0] tap_index;
  logic [3:0] tap_row;
  logic [3:0] tap_column;
  logic       has_north;
  logic       has_south;
  logic       has_west;
  logic       has_east;

  assign tap_index = first_line[CENTRE_TAP] ? 8'd0 : center_index + 8'd1;
  assign tap_row = tap_index[7:4];
  assign tap_column = tap_index[3:0];
  assign has_north = (tap_row != 4'd0);
  assign has_south = (tap_row != 4'(QUAD - 1));
  assign has_west = (tap_column != 4'd0);
  assign has_east = (tap_column != 4'(QUAD - 1));

  // VETO
  // Neighbours before the centre in raster order veto a greater score, those after it veto
  // an equal one, so only the first of two equal neighbours survives.
  logic [SCORE_BITS-1:0] centre;
  logic                  beats_earlier;
  logic                  beats_later;
  logic                  peak;

  assign centre = score_line[CENTRE_TAP];

  assign beats_earlier = (~(has_north & has_west) | (centre >= score_line[CENTRE_TAP + QUAD + 1]))
                       & (~has_north | (centre >= score_line[CENTRE_TAP + QUAD]))
                       & (~(has_north & has_east) | (centre >= score_line[CENTRE_TAP + QUAD - 1]))
                       & (~has_west | (centre >= score_line[CENTRE_TAP + 1]));

  assign beats_later = (~has_east | (centre > score_line[CENTRE_TAP - 1]))
                     & (~(has_south & has_west) | (centre > score_line[CENTRE_TAP - QUAD + 1]))
                     & (~has_south | (centre > score_line[CENTRE_TAP - QUAD]))
                     & (~(has_south & has_east) | (centre > in_score));

  assign peak = valid_line[CENTRE_TAP] & (centre != '0) & beats_earlier & beats_later;

  // OUTPUT REGISTERS
  logic [INDEX_BITS-1:0] radius_q;

  assign center_radius = RADIUS_BITS'(radius_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      center_valid <= 1'b0;
      center_peak <= 1'b0;
    end else begin
      center_valid <= valid_line[CENTRE_TAP];
      center_peak <= peak;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_line[CENTRE_TAP]) begin
      center_index <= tap_index;
      center_score <= centre;
      radius_q <= radius_line[CENTRE_TAP];
    end
    if (first_line[CENTRE_TAP]) begin
      center_event <= event_tag;
    end
  end

endmodule
