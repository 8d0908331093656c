// Admits complete events and broadcasts their bitmap rows to the four partitions.
module row_scheduler
  import ring_finder_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                soft_reset,

  // COMPLETION QUEUE
  input  logic                                complete_valid,
  input  logic [TAG_BITS-1:0]                 complete_tag,
  output logic                                complete_pop,

  // ADMISSION
  input  logic                                admit_block,       // hold, quiesce or BIST
  input  logic                                admit_room,        // ring buffer can take a whole event
  output logic                                admit,
  input  logic                                event_done,        // end word written
  output logic                                idle,

  // BITMAP PORT 1
  output logic [BANKS-1:0]                    bank_p1_enable,
  output logic [BANK_ADDR_BITS-1:0]           bank_p1_address,
  input  logic [BANKS-1:0][GRID-1:0]          bank_p1_rdata,

  // ROW BROADCAST
  output logic                                row_valid,
  output logic                                row_preload,
  output logic [TAG_BITS-1:0]                 row_event,
  output logic [4:0]                          row_index,
  output logic [GRID-1:0]                     row_data,
  output logic                                row_start
);

  localparam int PRELOAD_ROWS = 18;
  localparam int READ_LATENCY = 3;       // wrapper request to read data

  // STATE
  logic                  next_valid;     // admitted, waiting for its row_start
  logic [TAG_BITS-1:0]   next_tag;
  logic [4:0]            preload_count;
  logic                  scoring;
  logic [7:0]            phase;          // slot within the scoring event, 0 is its row_start
  logic [TAG_BITS-1:0]   current_tag;
  logic [2:0]            in_flight;      // admitted events whose end word is not yet written

  // SLOT DECISION
  logic                  preload_pending;
  logic                  start_slot;
  logic                  north_slot;
  logic                  south_slot;
  logic                  preload_slot;
  logic [4:0]            preload_row;
  logic [4:0]            slot_row;
  logic [TAG_BITS-1:0]   slot_tag;

  assign preload_pending = next_valid && (preload_count != 5'(PRELOAD_ROWS));
  assign start_slot = !scoring && next_valid && !preload_pending;
  assign north_slot = scoring && (phase[3:0] == 4'd1) && (phase[7:4] <= 4'd14);
  assign south_slot = scoring && (phase[3:0] == 4'd2) && (phase[7:4] <= 4'd9);
  assign preload_slot = preload_pending && !north_slot && !south_slot;
  assign preload_row = (preload_count < 5'd6) ? preload_count : preload_count + 5'd4;

  always_comb begin
    slot_row = preload_row;
    slot_tag = next_tag;
    if (north_slot) begin
      slot_row = {1'b0, phase[7:4]} + 5'd6;
      slot_tag = current_tag;
    end
    else if (south_slot) begin
      slot_row = {1'b0, phase[7:4]} + 5'd22;
      slot_tag = current_tag;
    end
  end

  // ADMISSION
  assign admit = !next_valid && complete_valid && !admit_block && admit_room;
  assign complete_pop = admit;
  assign idle = (in_flight == 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      preload_count <= 5'd0;
      in_flight <= 3'd0;
    end
    else if (soft_reset) begin
      next_valid <= 1'b0;
      preload_count <= 5'd0;
      in_flight <= 3'd0;
    end
    else begin
      if (admit) begin
        next_valid <= 1'b1;
        preload_count <= 5'd0;
      end
      else if (start_slot) begin
        next_valid <= 1'b0;
      end
      else if (preload_slot) begin
        preload_count <= preload_count + 5'd1;
      end
      if (admit && !event_done) begin
        in_flight <= in_flight + 3'd1;
      end
      else if (!admit && event_done) begin
        in_flight <= in_flight - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (admit) begin
      next_tag <= complete_tag;
    end
  end

  // SCORING COUNTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scoring <= 1'b0;
      phase <= 8'd0;
    end
    else if (soft_reset) begin
      scoring <= 1'b0;
      phase <= 8'd0;
    end
    else if (start_slot) begin
      scoring <= 1'b1;
      phase <= 8'd1;
    end
    else if (scoring) begin
      phase <= phase + 8'd1;
      if (phase == 8'd255) begin
        scoring <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_slot) begin
      current_tag <= next_tag;
    end
  end

  // READ REQUEST
  logic                  issue_read;
  logic                  issue_start;
  logic                  issue_preload;
  logic [4:0]            issue_row;
  logic [TAG_BITS-1:0]   issue_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_read <= 1'b0;
      issue_start <= 1'b0;
      bank_p1_enable <= '0;
    end
    else begin
      issue_read <= !soft_reset && (north_slot || south_slot || preload_slot);
      issue_start <= !soft_reset && start_slot;
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_p1_enable[bank] <= !soft_reset && (north_slot || south_slot || preload_slot) && (slot_row[1:0] == 2'(bank));
      end
    end
  end

  always_ff @(posedge clk) begin
    issue_preload <= preload_slot;
    issue_row <= slot_row;
    issue_tag <= slot_tag;
  end

  assign bank_p1_address = {issue_tag, issue_row[4:2]};

  // SIDEBAND DELAY
  // The row's tag, index and flags ride beside the read so that they meet the
  // read data in the cycle it leaves the wrapper.
  logic [READ_LATENCY-1:0]                 delay_read;
  logic [READ_LATENCY-1:0]                 delay_start;
  logic [READ_LATENCY-1:0]                 delay_preload;
  logic [READ_LATENCY-1:0][4:0]            delay_row;
  logic [READ_LATENCY-1:0][TAG_BITS-1:0]   delay_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_read <= '0;
      delay_start <= '0;
    end
    else if (soft_reset) begin
      delay_read <= '0;
      delay_start <= '0;
    end
    else begin
      delay_read <= {delay_read[READ_LATENCY-2:0], issue_read};
      delay_start <= {delay_start[READ_LATENCY-2:0], issue_start};
    end
  end

  always_ff @(posedge clk) begin
    delay_preload <= {delay_preload[READ_LATENCY-2:0], issue_preload};
    delay_row <= {delay_row[READ_LATENCY-2:0], issue_row};
    delay_tag <= {delay_tag[READ_LATENCY-2:0], issue_tag};
  end

  // BROADCAST REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      row_start <= 1'b0;
      row_preload <= 1'b0;
    end
    else begin
      row_valid <= delay_read[READ_LATENCY-1];
      row_start <= delay_start[READ_LATENCY-1];
      row_preload <= delay_preload[READ_LATENCY-1] && delay_read[READ_LATENCY-1];
    end
  end

  // Read data is undefined outside a read, so the row data only loads with one.
  always_ff @(posedge clk) begin
    row_event <= delay_tag[READ_LATENCY-1];
    row_index <= delay_row[READ_LATENCY-1];
    if (delay_read[READ_LATENCY-1]) begin
      row_data <= bank_p1_rdata[delay_row[READ_LATENCY-1][1:0]];
    end
  end

endmodule
