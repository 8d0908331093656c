// Best qualifying radius of a centre, over two register stages.
module best_radius
  import ring_finder_pkg::*;
(
  input  logic                             clk,
  input  logic [RADII-1:0][SCORE_BITS-1:0] score,
  input  logic [RADII-1:0][SCORE_BITS-1:0] threshold,
  output logic [SCORE_BITS-1:0]            best_score,
  output logic [$clog2(RADII)-1:0]         best_index
);

  localparam int PAIRS = (RADII + 1) / 2;
  localparam int LEAVES = 1 << $clog2(PAIRS);
  localparam int INDEX_BITS = $clog2(RADII);

  // STAGE 1, THRESHOLD AND FIRST PAIRS
  // A radius whose score is below its threshold, or zero, drops to score 0. Ties go to the
  // lower radius throughout, so a centre without a candidate ends with radius 0.
  logic [PAIRS*2-1:0][SCORE_BITS-1:0] qualified;
  logic [PAIRS-1:0][SCORE_BITS-1:0]   pair_score;
  logic [PAIRS-1:0]                   pair_odd;         // the higher radius of the pair won

  always_comb begin
    qualified = '0;
    for (int k = 0; k < RADII; k++) begin
      if (score[k] >= threshold[k]) begin
        qualified[k] = score[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PAIRS; p++) begin
      if (qualified[2*p + 1] > qualified[2*p]) begin
        pair_score[p] <= qualified[2*p + 1];
        pair_odd[p] <= 1'b1;
      end else begin
        pair_score[p] <= qualified[2*p];
        pair_odd[p] <= 1'b0;
      end
    end
  end

  // STAGE 2, MAXIMUM TREE
  // Node n of the tree takes nodes 2n and 2n + 1, and the pairs sit at LEAVES to 2 LEAVES - 1.
  logic [2*LEAVES-1:0][SCORE_BITS-1:0] node_score;
  logic [2*LEAVES-1:0][INDEX_BITS-1:0] node_radius;

  always_comb begin
    node_score = '0;
    node_radius = '0;
    for (int p = 0; p < PAIRS; p++) begin
      node_score[LEAVES + p] = pair_score[p];
      node_radius[LEAVES + p] = INDEX_BITS'(2*p) | INDEX_BITS'(pair_odd[p]);
    end
    for (int n = LEAVES - 1; n >= 1; n--) begin
      if (node_score[2*n + 1] > node_score[2*n]) begin
        node_score[n] = node_score[2*n + 1];
        node_radius[n] = node_radius[2*n + 1];
      end else begin
        node_score[n] = node_score[2*n];
        node_radius[n] = node_radius[2*n];
      end
    end
  end

  always_ff @(posedge clk) begin
    best_score <= node_score[1];
    best_index <= node_radius[1];
  end

endmodule
