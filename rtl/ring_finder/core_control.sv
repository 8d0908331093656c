// Top registers of node 0, with the BIST start check and the controls they drive.
module core_control (
  input  logic        clk,
  input  logic        rst_n,

  // REGISTER REQUESTS
  input  logic        request_valid,
  input  logic        request_write,
  input  logic [7:0]  request_address,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] request_data,     // fields use bits 5:0
  // verilator lint_on UNUSEDSIGNAL
  output logic        response_valid,
  output logic        response_refused,
  output logic [15:0] response_data,

  // STATUS INPUTS
  input  logic        idle,
  input  logic        fill_empty,
  input  logic        buffer_empty,
  input  logic        clearing,
  input  logic        end_valid,

  // BIST
  output logic        bist_start,
  output logic [5:0]  bist_inject,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [5:0]  bist_fail_mask,
  input  logic [15:0] bist_cycles,

  // CONTROLS
  output logic        enable,
  output logic        hold,
  output logic        quiesce,
  output logic        soft_reset
);

  localparam logic [7:0] CONTROL_ADDRESS = 8'h00;
  localparam logic [7:0] STATUS_ADDRESS = 8'h01;
  localparam logic [7:0] INJECT_ADDRESS = 8'h02;
  localparam logic [7:0] CYCLES_ADDRESS = 8'h03;
  localparam logic [7:0] EVENTS_ADDRESS = 8'h04;

  // Hits taken just before quiesce rises must reach the fill side's empty
  // flag before the check, so the check waits this many cycles.
  localparam logic [2:0] SETTLE_CYCLES = 3'd4;

  typedef enum logic [1:0] {
    READY,
    SETTLE,
    RUNNING
  } bist_state_t;

  // STATUS
  logic [15:0] events;
  logic        empty;
  logic [15:0] status;

  assign empty = fill_empty && buffer_empty;
  assign status = {4'd0, clearing, empty, bist_fail_mask, bist_fail, bist_done, bist_busy, idle};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events <= '0;
    end
    else if (end_valid) begin
      events <= events + 16'd1;
    end
  end

  // REQUEST DECODE
  bist_state_t state;
  logic        bist_owned;        // started, running or being checked
  logic        control_write;
  logic        start_request;
  logic        inject_write;
  logic        read_known;
  logic [15:0] read_data;

  assign bist_owned = bist_busy || (state != READY);
  assign control_write = request_valid && request_write && (request_address == CONTROL_ADDRESS) && !bist_owned;
  assign start_request = control_write && request_data[2];
  assign inject_write = request_valid && request_write && (request_address == INJECT_ADDRESS) && !bist_owned;

  always_comb begin
    read_known = 1'b1;
    read_data = '0;
    case (request_address)
      CONTROL_ADDRESS: read_data = {14'd0, hold, enable};
      STATUS_ADDRESS: read_data = status;
      INJECT_ADDRESS: read_data = {10'd0, bist_inject};
      CYCLES_ADDRESS: read_data = bist_cycles;
      EVENTS_ADDRESS: read_data = events;
      default: read_known = 1'b0;
    endcase
  end

  // BIST START
  logic [2:0]  settle_count;
  logic [1:0]  start_control;     // enable and hold written with the start
  logic        start_ok;

  assign start_ok = empty && idle && !clearing && !bist_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= READY;
      settle_count <= '0;
      start_control <= '0;
      quiesce <= 1'b0;
      bist_start <= 1'b0;
      soft_reset <= 1'b0;
    end
    else begin
      bist_start <= 1'b0;
      soft_reset <= 1'b0;
      case (state)
        READY: begin
          if (start_request) begin
            state <= SETTLE;
            settle_count <= SETTLE_CYCLES;
            start_control <= request_data[1:0];
            quiesce <= 1'b1;
          end
        end
        SETTLE: begin
          settle_count <= settle_count - 3'd1;
          if (settle_count == 3'd0) begin
            if (start_ok) begin
              state <= RUNNING;
              bist_start <= 1'b1;
            end
            else begin
              state <= READY;
              quiesce <= 1'b0;
            end
          end
        end
        default: begin
          // busy rises in the cycle after the start pulse and falls with done
          if (!bist_start && !bist_busy) begin
            state <= READY;
            quiesce <= 1'b0;
            soft_reset <= 1'b1;
          end
        end
      endcase
    end
  end

  // CONTROL AND BIST_INJECT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      hold <= 1'b0;
      bist_inject <= '0;
    end
    else begin
      if (control_write && !start_request) begin
        enable <= request_data[0];
        hold <= request_data[1];
      end
      if ((state == SETTLE) && (settle_count == 3'd0) && start_ok) begin
        enable <= start_control[0];
        hold <= start_control[1];
      end
      if (inject_write) begin
        bist_inject <= request_data[5:0];
      end
    end
  end

  // RESPONSE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      response_refused <= 1'b0;
      response_data <= '0;
    end
    else begin
      response_valid <= 1'b0;
      if ((state == SETTLE) && (settle_count == 3'd0)) begin
        response_valid <= 1'b1;
        response_refused <= !start_ok;
        response_data <= '0;
      end
      else if (request_valid && !start_request) begin
        response_valid <= 1'b1;
        response_data <= read_data;
        if (request_write) begin
          response_refused <= !(control_write || inject_write);
        end
        else begin
          response_refused <= !read_known;
        end
      end
    end
  end

endmodule
