// Scoring partition for one quadrant of ring centres.
module ring_scorer
  import ring_finder_pkg::*;
(
  input  logic                   clk,
  input  logic                   reg_ring_clk,
  input  logic                   rst_n,
  input  logic                   reg_ring_rst_n,
  input  logic [1:0]             quadrant,
  input  logic                   hold,

  // ROW BROADCAST
  input  logic                   row_valid,
  input  logic                   row_preload,
  input  logic [TAG_BITS-1:0]    row_event,
  input  logic [4:0]             row_index,
  input  logic [GRID-1:0]        row_data,
  input  logic                   row_start,

  // CENTRE RESULTS
  output logic                   center_valid,
  output logic [TAG_BITS-1:0]    center_event,
  output logic [7:0]             center_index,
  output logic [SCORE_BITS-1:0]  center_score,
  output logic [RADIUS_BITS-1:0] center_radius,
  output logic                   center_peak,

  // REGISTER RING
  input  logic                   reg_ring_in_valid,
  input  logic [31:0]            reg_ring_in_data,
  output logic                   reg_ring_out_valid,
  output logic [31:0]            reg_ring_out_data,

  // TEST
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   test_mode,          // unused until the chains are stitched
  input  logic [2:0]             scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [2:0]             scan_out
);

  // With row_start at the port in cycle P, the word of centre i leaves in cycle P + 25 + i
  // (latency L = 25). The start is registered in P + 1, the window holds centre i in
  // P + 2 + i, the score is ready in P + 5 + i and the best radius in P + 7 + i. The veto
  // then waits 17 cycles for the centre row below, and the output is registered.

  assign scan_out = '0;

  // INPUT REGISTERS
  logic                  row_valid_q;
  logic                  row_preload_q;
  logic                  row_start_q;
  logic [TAG_BITS-1:0]   row_event_q;
  logic [4:0]            row_index_q;
  logic [GRID-1:0]       row_data_q;
  logic                  hold_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid_q <= 1'b0;
      row_start_q <= 1'b0;
      hold_q <= 1'b0;
    end else begin
      row_valid_q <= row_valid;
      row_start_q <= row_start;
      hold_q <= hold;
    end
  end

  always_ff @(posedge clk) begin
    row_preload_q <= row_preload;
    row_event_q <= row_event;
    row_index_q <= row_index;
    row_data_q <= row_data;
  end

  // CENTRE SEQUENCE
  logic                window_valid;
  logic                window_first;
  logic [7:0]          window_index;
  logic [TAG_BITS-1:0] event_tag;
  logic                advance;
  logic                window_load;

  assign advance = window_valid & (window_index[3:0] == 4'hF) & (window_index[7:4] != 4'hF) & ~row_start_q;
  assign window_load = row_start_q | advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      window_first <= 1'b0;
      window_index <= '0;
    end else begin
      window_first <= row_start_q;
      if (row_start_q) begin
        window_valid <= 1'b1;
        window_index <= '0;
      end else if (window_valid) begin
        window_valid <= (window_index != 8'hFF);
        window_index <= window_index + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_start_q) begin
      event_tag <= row_event_q;
    end
  end

  // ROW STORE AND WINDOW
  logic                                 preload_held;
  logic [WINDOW-1:0][STORE_COLUMNS-1:0] store_next;
  logic [MASK_BITS-1:0]                 window;

  row_store u_row_store (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .quadrant     (quadrant),
    .row_valid    (row_valid_q),
    .row_preload  (row_preload_q),
    .row_index    (row_index_q),
    .row_data     (row_data_q),
    .start        (row_start_q),
    .advance      (advance),
    .centre_row   (window_index[7:4]),
    .preload_held (preload_held),
    .store_next   (store_next)
  );

  window_shifter u_window_shifter (
    .clk       (clk),
    .load      (window_load),
    .load_rows (store_next),
    .window    (window)
  );

  // SCORES
  logic [RADII-1:0][MASK_BITS-1:0]  mask;
  logic [RADII-1:0][SCORE_BITS-1:0] threshold;
  logic [RADII-1:0][SCORE_BITS-1:0] score;

  for (genvar k = 0; k < RADII; k++) begin : g_radius
    radius_scorer u_radius_scorer (
      .clk    (clk),
      .window (window),
      .mask   (mask[k]),
      .score  (score[k])
    );
  end

  logic [SCORE_BITS-1:0]    best_score;
  logic [$clog2(RADII)-1:0] best_index;

  best_radius u_best_radius (
    .clk        (clk),
    .score      (score),
    .threshold  (threshold),
    .best_score (best_score),
    .best_index (best_index)
  );

  // Valid and first bits beside the three popcount and two best-radius stages.
  localparam int SCORE_STAGES = 5;

  logic [SCORE_STAGES-1:0] stage_valid;
  logic [SCORE_STAGES-1:0] stage_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_first <= '0;
    end else begin
      stage_valid <= {stage_valid[SCORE_STAGES-2:0], window_valid};
      stage_first <= {stage_first[SCORE_STAGES-2:0], window_first};
    end
  end

  // PEAK VETO
  peak_veto u_peak_veto (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (stage_valid[SCORE_STAGES-1]),
    .in_first      (stage_first[SCORE_STAGES-1]),
    .in_score      (best_score),
    .in_radius     (best_index),
    .event_tag     (event_tag),
    .center_valid  (center_valid),
    .center_event  (center_event),
    .center_index  (center_index),
    .center_score  (center_score),
    .center_radius (center_radius),
    .center_peak   (center_peak)
  );

  // IDLE
  // At most two events are in flight, the tail of one and the head of the next.
  logic [1:0] events_in_flight;
  logic       event_done;
  logic       idle;

  assign event_done = center_valid & (center_index == 8'hFF);
  assign idle = (events_in_flight == 2'd0) & ~preload_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events_in_flight <= '0;
    end else if (row_start_q & ~event_done) begin
      events_in_flight <= events_in_flight + 2'd1;
    end else if (event_done & ~row_start_q) begin
      events_in_flight <= events_in_flight - 2'd1;
    end
  end

  // REGISTER RING
  logic        request_valid;
  logic        request_write;
  logic [7:0]  request_address;
  logic [15:0] request_data;
  logic        response_valid;
  logic        response_refused;
  logic [15:0] response_data;

  reg_ring_node u_reg_ring_node (
    .reg_ring_clk     (reg_ring_clk),
    .reg_ring_rst_n   (reg_ring_rst_n),
    .clk              (clk),
    .rst_n            (rst_n),
    .node             (3'(quadrant) + 3'd1),
    .in_valid         (reg_ring_in_valid),
    .in_data          (reg_ring_in_data),
    .out_valid        (reg_ring_out_valid),
    .out_data         (reg_ring_out_data),
    .request_valid    (request_valid),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .response_valid   (response_valid),
    .response_refused (response_refused),
    .response_data    (response_data)
  );

  mask_bank u_mask_bank (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .hold             (hold_q),
    .idle             (idle),
    .request_valid    (request_valid),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .response_valid   (response_valid),
    .response_refused (response_refused),
    .response_data    (response_data),
    .mask             (mask),
    .threshold        (threshold)
  );

endmodule
