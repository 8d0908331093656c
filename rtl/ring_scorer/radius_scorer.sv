// Score of one radius: the window ANDed with its mask and counted over three register stages.
module radius_scorer
  import ring_finder_pkg::*;
(
  input  logic                  clk,
  input  logic [MASK_BITS-1:0]  window,
  input  logic [MASK_BITS-1:0]  mask,
  output logic [SCORE_BITS-1:0] score
);

  localparam int GROUP = 8;
  localparam int GROUPS = MASK_BITS / GROUP;
  localparam int GROUP_BITS = $clog2(GROUP + 1);
  localparam int GROUPS_PER_SUM = 6;
  localparam int SUMS = GROUPS / GROUPS_PER_SUM;
  localparam int SUM_BITS = $clog2(GROUP * GROUPS_PER_SUM + 1);

  // STAGE 1, GROUP COUNTS
  logic [MASK_BITS-1:0]                 member;
  logic [GROUPS-1:0][GROUP_BITS-1:0]    group_count;
  logic [GROUPS-1:0][GROUP_BITS-1:0]    group_count_q;

  assign member = window & mask;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    popcount #(
      .WIDTH (GROUP)
    ) u_count (
      .bits  (member[g*GROUP +: GROUP]),
      .count (group_count[g])
    );
  end

  always_ff @(posedge clk) begin
    group_count_q <= group_count;
  end

  // STAGE 2, PARTIAL SUMS
  logic [SUMS-1:0][SUM_BITS-1:0] partial_sum;
  logic [SUMS-1:0][SUM_BITS-1:0] partial_sum_q;

  always_comb begin
    for (int p = 0; p < SUMS; p++) begin
      partial_sum[p] = '0;
      for (int g = 0; g < GROUPS_PER_SUM; g++) begin
        partial_sum[p] = partial_sum[p] + SUM_BITS'(group_count_q[p*GROUPS_PER_SUM + g]);
      end
    end
  end

  always_ff @(posedge clk) begin
    partial_sum_q <= partial_sum;
  end

  // STAGE 3, SCORE
  logic [SCORE_BITS-1:0] total;

  always_comb begin
    total = '0;
    for (int p = 0; p < SUMS; p++) begin
      total = total + SCORE_BITS'(partial_sum_q[p]);
    end
  end

  always_ff @(posedge clk) begin
    score <= total;
  end

endmodule
