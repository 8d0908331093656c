// Ring-buffer FIFO over two interleaved macros, with admission reservations and the ring stream drain.
module result_buffer
  import ring_finder_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 soft_reset,

  // ADMISSION
  input  logic                                 admit,
  output logic                                 admit_room,
  output logic                                 empty,

  // RING AND END WORDS
  input  logic [1:0]                           write_valid,     // bit 1 only with bit 0
  input  logic [1:0][31:0]                     write_data,

  // RING-BUFFER BANKS
  output logic [1:0]                           bank_p0_enable,
  output logic [1:0][RING_BANK_ADDR_BITS-1:0]  bank_p0_address,
  output logic [1:0][31:0]                     bank_p0_wdata,
  output logic [1:0]                           bank_p1_enable,     // to the wrappers' input registers
  output logic [RING_BANK_ADDR_BITS-1:0]       bank_p1_address,
  input  logic [1:0][31:0]                     bank_p1_rdata,

  // RING STREAM
  output logic                                 ring_valid,
  output logic [31:0]                          ring_data,
  input  logic                                 ring_ready
);

  localparam int READ_LATENCY = 3;
  localparam int QUEUE_DEPTH = 4;
  localparam int COUNT_BITS = RING_ADDR_BITS + 1;
  localparam int ADMIT_LIMIT = RING_ENTRIES - EVENT_RESERVE;

  // WRITE PORT
  // Word 0 goes to the bank that address bit 0 of the write pointer selects,
  // word 1 to the other bank at the next address.
  logic [RING_ADDR_BITS-1:0]   write_pointer;
  logic [RING_BANK_ADDR_BITS-1:0] second_address;
  logic [1:0]                  write_count;
  logic                        swap;

  assign swap = write_pointer[0];
  assign second_address = write_pointer[RING_ADDR_BITS-1:1] + RING_BANK_ADDR_BITS'(1);
  assign write_count = 2'(write_valid[0]) + 2'(write_valid[1]);

  always_comb begin
    bank_p0_enable[0] = swap ? write_valid[1] : write_valid[0];
    bank_p0_enable[1] = swap ? write_valid[0] : write_valid[1];
    bank_p0_address[0] = swap ? second_address : write_pointer[RING_ADDR_BITS-1:1];
    bank_p0_address[1] = write_pointer[RING_ADDR_BITS-1:1];
    bank_p0_wdata[0] = swap ? write_data[1] : write_data[0];
    bank_p0_wdata[1] = swap ? write_data[0] : write_data[1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end
    else if (soft_reset) begin
      write_pointer <= '0;
    end
    else begin
      write_pointer <= write_pointer + RING_ADDR_BITS'(write_count);
    end
  end

  // RESERVATIONS
  // Committed entries are the words not yet taken on the ring stream plus the
  // unwritten part of every admitted event's reservation. A written word moves
  // from one to the other, and an end word returns what its event left unused.
  logic [COUNT_BITS-1:0]       committed;
  logic [COUNT_BITS-1:0]       committed_next;
  logic [COUNT_BITS-1:0]       committed_return;
  logic [1:0]                  end_written;
  logic                        ring_taken;

  assign ring_taken = ring_valid && ring_ready;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      end_written[lane] = write_valid[lane] && write_data[lane][31];
    end
    committed_return = '0;
    if (end_written[0]) begin
      committed_return = COUNT_BITS'(CENTRES) - COUNT_BITS'(write_data[0][8:0]);
    end
    if (end_written[1]) begin
      committed_return = COUNT_BITS'(CENTRES) - COUNT_BITS'(write_data[1][8:0]);
    end
    committed_next = committed + (admit ? COUNT_BITS'(EVENT_RESERVE) : '0) - committed_return - COUNT_BITS'(ring_taken);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      committed <= '0;
      admit_room <= 1'b0;
    end
    else if (soft_reset) begin
      committed <= '0;
      admit_room <= 1'b0;
    end
    else begin
      committed <= committed_next;
      admit_room <= committed_next <= COUNT_BITS'(ADMIT_LIMIT);
    end
  end

  // READ PORT
  logic [RING_ADDR_BITS-1:0]           read_pointer;
  logic [COUNT_BITS-1:0]               stored;           // written, not yet read
  logic [READ_LATENCY-1:0]             read_pending;
  logic [READ_LATENCY-1:0]             read_bank;
  logic [$clog2(QUEUE_DEPTH):0]        queue_count;
  logic                                queue_pop;
  logic [2:0]                          outstanding;
  logic                                read_issue;

  // Every read in flight has a queue entry waiting for it. The request goes
  // straight to the wrappers' input registers, and a returning word passes the
  // queue when the output register is free, so four entries sustain one word a
  // cycle without a path from ring_ready to the read request.
  assign outstanding = 3'(read_pending[0]) + 3'(read_pending[1]) + 3'(read_pending[2]) + 3'(queue_count);
  assign read_issue = (stored != '0) && (outstanding < 3'(QUEUE_DEPTH));
  assign bank_p1_enable[0] = read_issue && !read_pointer[0];
  assign bank_p1_enable[1] = read_issue && read_pointer[0];
  assign bank_p1_address = read_pointer[RING_ADDR_BITS-1:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      stored <= '0;
      read_pending <= '0;
    end
    else if (soft_reset) begin
      read_pointer <= '0;
      stored <= '0;
      read_pending <= '0;
    end
    else begin
      read_pointer <= read_pointer + RING_ADDR_BITS'(read_issue);
      stored <= stored + COUNT_BITS'(write_count) - COUNT_BITS'(read_issue);
      read_pending <= {read_pending[READ_LATENCY-2:0], read_issue};
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= {read_bank[READ_LATENCY-2:0], read_pointer[0]};
  end

  // OUTPUT QUEUE
  logic [QUEUE_DEPTH-1:0][31:0]        queue_data;
  logic [$clog2(QUEUE_DEPTH)-1:0]      queue_head;
  logic [$clog2(QUEUE_DEPTH)-1:0]      queue_tail;
  logic [31:0]                         read_word;
  logic                                read_return;
  logic                                output_free;
  logic                                queue_push;
  logic                                bypass;

  assign read_return = read_pending[READ_LATENCY-1];
  assign read_word = bank_p1_rdata[read_bank[READ_LATENCY-1]];
  assign output_free = !ring_valid || ring_ready;
  assign queue_pop = (queue_count != '0) && output_free;
  assign bypass = read_return && (queue_count == '0) && output_free;
  assign queue_push = read_return && !bypass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      ring_valid <= 1'b0;
      ring_data <= '0;
    end
    else if (soft_reset) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      ring_valid <= 1'b0;
      ring_data <= '0;
    end
    else begin
      queue_head <= queue_head + $bits(queue_head)'(queue_pop);
      queue_tail <= queue_tail + $bits(queue_tail)'(queue_push);
      queue_count <= queue_count + $bits(queue_count)'(queue_push) - $bits(queue_count)'(queue_pop);
      if (queue_pop) begin
        ring_valid <= 1'b1;
        ring_data <= queue_data[queue_head];
      end
      else if (bypass) begin
        ring_valid <= 1'b1;
        ring_data <= read_word;
      end
      else if (ring_ready) begin
        ring_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_data[queue_tail] <= read_word;
    end
  end

  // STATUS
  logic [COUNT_BITS-1:0]       unread;           // written, not yet taken

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unread <= '0;
    end
    else if (soft_reset) begin
      unread <= '0;
    end
    else begin
      unread <= unread + COUNT_BITS'(write_count) - COUNT_BITS'(ring_taken);
    end
  end

  assign empty = (unread == '0);

endmodule
