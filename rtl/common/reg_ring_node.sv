// One register-ring hop with its request and acknowledge handshake into the core clock.
module reg_ring_node (
  input  logic        reg_ring_clk,
  input  logic        reg_ring_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  node,

  // RING HOP
  input  logic        in_valid,
  input  logic [31:0] in_data,
  output logic        out_valid,
  output logic [31:0] out_data,

  // CORE REQUESTS
  output logic        request_valid,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [15:0] request_data,
  input  logic        response_valid,
  input  logic        response_refused,
  input  logic [15:0] response_data
);

  localparam logic [7:0] RESULT_ADDRESS = 8'hFF;

  // FRAME DECODE
  logic       frame_write;
  logic [7:0] frame_address;
  logic       addressed;
  logic       result_read;
  logic       request_frame;

  assign frame_write = in_data[31];
  assign frame_address = in_data[27:20];
  assign addressed = in_valid & (in_data[30:28] == node);
  assign result_read = addressed & ~frame_write & (frame_address == RESULT_ADDRESS);
  assign request_frame = addressed & ~result_read;

  // HANDSHAKE LEVELS
  logic        request_level;
  logic        acknowledge;

  // RING SIDE OF THE HANDSHAKE
  // The synchronizers have no reset, so they follow their source through either reset.
  // After a ring reset the node refuses frames for two cycles, the time the core needs to
  // raise the acknowledge of a request that the reset withdrew.
  logic [24:0] request_payload;       // write, address, data; held while request_level is high
  logic        acknowledge_seen;
  logic        core_running;
  logic [1:0]  ring_settle_count;
  logic        ring_busy;
  logic        accept;
  logic        refuse;
  logic [16:0] response_payload;      // refused, read data; held while acknowledge is high

  sync_2ff u_acknowledge_sync (
    .clk   (reg_ring_clk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  sync_2ff u_core_reset_sync (
    .clk   (reg_ring_clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (core_running)
  );

  always_ff @(posedge reg_ring_clk) begin
    if (!reg_ring_rst_n) begin
      ring_settle_count <= '0;
    end else if (ring_settle_count != 2'd2) begin
      ring_settle_count <= ring_settle_count + 2'd1;
    end
  end

  assign ring_busy = request_level | acknowledge_seen | (ring_settle_count != 2'd2);
  assign accept = request_frame & ~ring_busy & core_running;
  assign refuse = request_frame & ~accept;

  always_ff @(posedge reg_ring_clk) begin
    if (!reg_ring_rst_n) begin
      request_level <= 1'b0;
    end else if (accept) begin
      request_level <= 1'b1;
    end else if (acknowledge_seen) begin
      request_level <= 1'b0;
    end
  end

  always_ff @(posedge reg_ring_clk) begin
    if (accept) begin
      request_payload <= {frame_write, frame_address, in_data[19:4]};
    end
  end

  // RESULT REGISTER
  logic        result_done;
  logic        result_error;
  logic [15:0] result_data;

  always_ff @(posedge reg_ring_clk) begin
    if (!reg_ring_rst_n) begin
      result_done <= 1'b0;
      result_error <= 1'b0;
      result_data <= '0;
    end else if (accept) begin
      result_done <= 1'b0;
      result_error <= 1'b0;
      result_data <= '0;
    end else if (request_level & acknowledge_seen) begin
      result_done <= 1'b1;
      result_error <= response_payload[16];
      result_data <= response_payload[15:0];
    end
  end

  // RING OUTPUT
  always_ff @(posedge reg_ring_clk) begin
    if (!reg_ring_rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
    end else begin
      out_valid <= in_valid;
      out_data <= in_data;
      if (result_read) begin
        out_data[19:4] <= result_data;
        out_data[1:0] <= {result_done, result_error};
      end
      if (accept) begin
        out_data[1:0] <= 2'b10;
      end
      if (refuse) begin
        out_data[1:0] <= 2'b01;
      end
    end
  end

  // CORE SIDE OF THE HANDSHAKE
  // A core reset keeps a raised acknowledge until the request drops, because a low pulse on
  // it could end the ring side's wait early. A request seen high without an acknowledge in
  // the first cycle after a core reset was posted before it, so it is acknowledged as
  // refused and never shown to the core.
  logic request_seen;
  logic settled;
  logic stale_request;
  logic pending;

  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request_level),
    .q     (request_seen)
  );

  assign stale_request = ~settled & request_seen & ~acknowledge;
  assign request_valid = request_seen & settled & ~pending & ~acknowledge;
  assign request_write = request_payload[24];
  assign request_address = request_payload[23:16];
  assign request_data = request_payload[15:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settled <= 1'b0;
    end else begin
      settled <= 1'b1;
    end
  end

  // A request withdrawn by a ring reset while the core still works on it raises the
  // acknowledge until the response, so that the ring side stays busy meanwhile.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      acknowledge <= acknowledge & request_seen;
    end else if (stale_request) begin
      acknowledge <= 1'b1;
    end else if (response_valid & (request_valid | pending)) begin
      pending <= 1'b0;
      acknowledge <= request_seen;
    end else if (request_valid) begin
      pending <= 1'b1;
    end else if (pending) begin
      acknowledge <= ~request_seen;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (stale_request) begin
      response_payload <= {1'b1, 16'h0000};
    end else if (response_valid & (request_valid | pending)) begin
      response_payload[16] <= response_refused;
      response_payload[15:0] <= (response_refused | request_write) ? 16'h0000 : response_data;
    end
  end

endmodule
