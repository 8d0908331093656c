// Annulus masks and thresholds of the partition and its register decode.
module mask_bank
  import ring_finder_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                hold,
  input  logic                                idle,

  // RING REQUESTS
  input  logic                                request_valid,
  input  logic                                request_write,
  input  logic [7:0]                          request_address,
  input  logic [15:0]                         request_data,
  output logic                                response_valid,
  output logic                                response_refused,
  output logic [15:0]                         response_data,

  // SCORING
  output logic [RADII-1:0][MASK_BITS-1:0]     mask,
  output logic [RADII-1:0][SCORE_BITS-1:0]    threshold
);

  localparam int WORD_BITS = 16;
  localparam int MASK_WORDS = MASK_BITS / WORD_BITS;
  localparam logic [7:0] STATUS_ADDRESS = 8'hE0;
  localparam logic [3:0] THRESHOLD_PAGE = 4'hF;

  // ADDRESS DECODE
  logic [3:0] page;
  logic [3:0] offset;
  logic       mask_hit;
  logic       threshold_hit;
  logic       status_hit;
  logic       write_accept;
  logic       read_accept;

  assign page = request_address[7:4];
  assign offset = request_address[3:0];
  assign mask_hit = (page < 4'(RADII)) & (offset < 4'(MASK_WORDS));
  assign threshold_hit = (page == THRESHOLD_PAGE) & (offset < 4'(RADII));
  assign status_hit = (request_address == STATUS_ADDRESS);
  assign write_accept = request_write & hold & idle & (mask_hit | threshold_hit);
  assign read_accept = ~request_write & (mask_hit | threshold_hit | status_hit);

  // REGISTER WRITES
  // Every word sits behind its own clock gate and loads the shared write word. The gates
  // open during reset, when the write word is 0, to clear the masks and thresholds.
  logic                 write_strobe;
  logic [WORD_BITS-1:0] write_word;

  assign write_strobe = request_valid & write_accept;
  assign write_word = request_data & {WORD_BITS{rst_n}};

  for (genvar k = 0; k < RADII; k++) begin : g_radius
    for (genvar w = 0; w < MASK_WORDS; w++) begin : g_word
      logic                 word_enable;
      logic                 word_clk;
      logic [WORD_BITS-1:0] word;

      assign word_enable = ~rst_n | (write_strobe & mask_hit & (page == 4'(k)) & (offset == 4'(w)));

      clock_gate u_gate (
        .clk       (clk),
        .enable    (word_enable),
        .scan_en   (scan_en),
        .gated_clk (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word <= write_word;
      end

      assign mask[k][w*WORD_BITS +: WORD_BITS] = word;
    end

    logic                  threshold_enable;
    logic                  threshold_clk;
    logic [SCORE_BITS-1:0] threshold_word;

    assign threshold_enable = ~rst_n | (write_strobe & threshold_hit & (offset == 4'(k)));

    clock_gate u_threshold_gate (
      .clk       (clk),
      .enable    (threshold_enable),
      .scan_en   (scan_en),
      .gated_clk (threshold_clk)
    );

    always_ff @(posedge threshold_clk) begin
      threshold_word <= write_word[SCORE_BITS-1:0];
    end

    assign threshold[k] = threshold_word;
  end

  // REGISTER READS
  logic [WORD_BITS-1:0] read_data;

  always_comb begin
    read_data = '0;
    for (int k = 0; k < RADII; k++) begin
      for (int w = 0; w < MASK_WORDS; w++) begin
        if (mask_hit && page == 4'(k) && offset == 4'(w)) begin
          read_data = read_data | mask[k][w*WORD_BITS +: WORD_BITS];
        end
      end
      if (threshold_hit && offset == 4'(k)) begin
        read_data = read_data | WORD_BITS'(threshold[k]);
      end
    end
    if (status_hit) begin
      read_data = read_data | {14'h0000, hold, idle};
    end
  end

  // RESPONSE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      response_refused <= ~(write_accept | read_accept);
      response_data <= read_data;
    end
  end

endmodule
