// March C- controller that tests all six memory macros in parallel.
module mbist_controller (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [5:0]  inject,
  output logic        busy,
  output logic        done,
  output logic        fail,
  output logic [5:0]  fail_mask,
  output logic [15:0] cycles,

  // WRAPPER BUNDLE
  output logic        bist_active,
  output logic        bist_write,
  output logic        bist_read,
  output logic [8:0]  bist_address,
  output logic        bist_pattern,
  output logic [5:0]  bist_inject,
  output logic        bist_clear,
  input  logic [5:0]  bist_fail
);

  // Elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0.
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [8:0] TOP_ADDRESS = 9'd511;

  // A wrapper's fail flop shows the result of a read four cycles after the request leaves here.
  localparam logic [2:0] DRAIN_CYCLES = 3'd4;

  // SEQUENCE STATE
  logic       running;
  logic       draining;
  logic [2:0] element;
  logic       second_op;
  logic [8:0] address;
  logic [2:0] drain_count;

  // OPERATION DECODE
  logic op_read;
  logic op_write;
  logic op_pattern;
  logic element_down;
  logic next_element_down;
  logic address_done;
  logic element_done;

  assign op_read = running & (element != 3'd0) & ~second_op;
  assign op_write = running & ((element == 3'd0) | second_op);
  assign element_down = (element == 3'd3) | (element == 3'd4);
  assign next_element_down = (element == 3'd2) | (element == 3'd3);
  assign address_done = (element == 3'd0) | (element == LAST_ELEMENT) | second_op;
  assign element_done = element_down ? (address == 9'd0) : (address == TOP_ADDRESS);

  always_comb begin
    if (op_write) begin
      op_pattern = (element == 3'd1) | (element == 3'd3);
    end else begin
      op_pattern = (element == 3'd2) | (element == 3'd4);
    end
  end

  // SEQUENCER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      draining <= 1'b0;
      element <= 3'd0;
      second_op <= 1'b0;
      address <= 9'd0;
      drain_count <= 3'd0;
    end else if (start && !busy) begin
      running <= 1'b1;
      element <= 3'd0;
      second_op <= 1'b0;
      address <= 9'd0;
    end else if (running) begin
      if (!address_done) begin
        second_op <= 1'b1;
      end else begin
        second_op <= 1'b0;
        if (!element_done) begin
          address <= element_down ? address - 9'd1 : address + 9'd1;
        end else if (element == LAST_ELEMENT) begin
          running <= 1'b0;
          draining <= 1'b1;
          drain_count <= 3'd0;
        end else begin
          element <= element + 3'd1;
          address <= next_element_down ? TOP_ADDRESS : 9'd0;
        end
      end
    end else if (draining) begin
      drain_count <= drain_count + 3'd1;
      if (drain_count == DRAIN_CYCLES) begin
        draining <= 1'b0;
      end
    end
  end

  // WRAPPER BUNDLE REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_read <= 1'b0;
      bist_write <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_read <= op_read;
      bist_write <= op_write;
      bist_clear <= start & ~busy;
    end
  end

  // The last write element is never inverted, so the bitmap is left clean after an injected run too.
  always_ff @(posedge clk) begin
    bist_address <= address;
    bist_pattern <= op_pattern;
    bist_inject <= (element == 3'd4) ? 6'b000000 : inject;
  end

  // RESULTS
  logic finish;

  assign finish = draining & (drain_count == DRAIN_CYCLES);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      bist_active <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
      fail_mask <= 6'b000000;
      cycles <= 16'd0;
    end else if (start && !busy) begin
      busy <= 1'b1;
      bist_active <= 1'b1;
      done <= 1'b0;
      fail <= 1'b0;
      fail_mask <= 6'b000000;
      cycles <= 16'd0;
    end else if (busy) begin
      cycles <= cycles + 16'd1;
      if (finish) begin
        busy <= 1'b0;
        bist_active <= 1'b0;
        done <= 1'b1;
        fail <= |bist_fail;
        fail_mask <= bist_fail;
      end
    end
  end

endmodule
