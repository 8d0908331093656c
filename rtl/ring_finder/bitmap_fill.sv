// Hit fill and slot clear of one bitmap bank through its read-write port.
module bitmap_fill
  import ring_finder_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // CROSSBAR
  input  logic                      in_valid,
  input  logic [15:0]               in_word,
  output logic                      in_ready,

  // TRACKER
  input  logic                      clear_start,
  input  logic [TAG_BITS-1:0]       clear_tag,
  output logic                      marker_valid,
  output logic [3:0]                marker_stream,   // one-hot
  output logic                      clear_done,
  output logic                      idle,
  output logic                      reset_clear,     // post-reset clear running

  // BANK PORT 0
  output logic                      p0_enable,
  output logic                      p0_write,
  output logic [BANK_ADDR_BITS-1:0] p0_address,
  output logic [GRID-1:0]           p0_wdata,
  input  logic [GRID-1:0]           p0_rdata
);

  localparam int LINE_BITS = BANK_ADDR_BITS - TAG_BITS;

  // INPUT REGISTER
  logic                      in_full;
  logic                      in_last;
  logic [BANK_ADDR_BITS-1:0] in_address;  // {tag, row / 4}
  logic [4:0]                in_column;
  logic [GRID-1:0]           in_bit;

  assign in_bit = GRID'(1) << in_column;

  // READ STAGES
  // A hit sits in stage 1 to 3 while its row is read, and is written from stage 3 when the
  // read data arrives. A marker takes the same stages without using the port.
  logic                      stage1_valid;
  logic                      stage1_marker;
  logic [BANK_ADDR_BITS-1:0] stage1_address;
  logic [4:0]                stage1_column;
  logic                      stage2_valid;
  logic                      stage2_marker;
  logic [BANK_ADDR_BITS-1:0] stage2_address;
  logic [GRID-1:0]           stage2_mask;
  logic                      stage3_valid;
  logic                      stage3_marker;
  logic [BANK_ADDR_BITS-1:0] stage3_address;
  logic [GRID-1:0]           stage3_mask;

  logic stage3_write;

  assign stage3_write = stage3_valid & ~stage3_marker;

  // CLEAR ENGINE
  logic                      slot_clear;
  logic [TAG_BITS-1:0]       slot_tag;
  logic [BANK_ADDR_BITS-1:0] clear_count;
  logic                      clear_active;
  logic                      clear_write;
  logic [BANK_ADDR_BITS-1:0] clear_address;

  assign clear_active = reset_clear | slot_clear;
  assign clear_write = clear_active & ~stage3_write;
  assign clear_address = reset_clear ? clear_count : {slot_tag, clear_count[LINE_BITS-1:0]};

  // FORWARDING
  // A hit to a row already in flight is merged into that row's pending write instead of
  // reading it again, since the read in flight returns the row without the new bit.
  logic in_hit;
  logic merge1;
  logic merge2;
  logic merge3;
  logic merge;

  assign in_hit = in_full & ~in_last;
  assign merge1 = in_hit & stage1_valid & ~stage1_marker & (stage1_address == in_address);
  assign merge2 = in_hit & stage2_valid & ~stage2_marker & (stage2_address == in_address);
  assign merge3 = in_hit & stage3_write & (stage3_address == in_address);
  assign merge = merge1 | merge2 | merge3;

  // PORT SCHEDULE
  // The write of stage 3 goes first, then clear writes, then new reads.
  logic port_free;
  logic read;
  logic advance;

  assign port_free = ~stage3_write & ~clear_active;
  assign read = in_hit & ~merge & port_free;
  assign advance = in_full & (in_last | merge | port_free);
  assign in_ready = ~in_full | advance;

  always_comb begin
    p0_enable = stage3_write | clear_write | read;
    p0_write = stage3_write | clear_write;
    p0_wdata = '0;
    if (stage3_write) begin
      p0_address = stage3_address;
      p0_wdata = p0_rdata | stage3_mask | (merge3 ? in_bit : '0);
    end else if (clear_active) begin
      p0_address = clear_address;
    end else begin
      p0_address = in_address;
    end
  end

  // CONTROL REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_full <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      if (in_valid && in_ready) begin
        in_full <= 1'b1;
      end else if (advance) begin
        in_full <= 1'b0;
      end
      stage1_valid <= advance & ~merge;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  // DATA REGISTERS
  always_ff @(posedge clk) begin
    if (in_valid && in_ready) begin
      in_last <= in_word[15];
      in_address <= {in_word[14:10], in_word[9:7]};
      in_column <= in_word[4:0];
    end

    stage1_marker <= in_last;
    stage1_address <= in_address;
    stage1_column <= in_column;

    stage2_marker <= stage1_marker;
    stage2_address <= stage1_address;
    stage2_mask <= (GRID'(1) << stage1_column) | (merge1 ? in_bit : '0);

    stage3_marker <= stage2_marker;
    stage3_address <= stage2_address;
    stage3_mask <= stage2_mask | (merge2 ? in_bit : '0);
  end

  // MARKER PASSAGE
  // Stage 3 is the write stage, so every hit ahead of a marker has been presented to the port.
  // A marker comes with its stream number in the column field, which the mask turns one-hot.
  assign marker_valid = stage3_valid & stage3_marker;
  assign marker_stream = stage3_mask[3:0];

  // CLEARS
  // Out of reset every word is written with zero once. A slot clear then writes the slot's
  // eight rows when the tracker starts it.
  logic last_line;

  assign last_line = &clear_count[LINE_BITS-1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_clear <= 1'b1;
      slot_clear <= 1'b0;
      clear_count <= '0;
      clear_done <= 1'b0;
    end else begin
      if (clear_write) begin
        clear_count <= clear_count + 1'b1;
      end

      if (reset_clear && clear_write && (&clear_count)) begin
        reset_clear <= 1'b0;
      end

      if (clear_start) begin
        slot_clear <= 1'b1;
      end else if (slot_clear && !reset_clear && clear_write && last_line) begin
        slot_clear <= 1'b0;
      end

      clear_done <= slot_clear & ~reset_clear & clear_write & last_line;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_start) begin
      slot_tag <= clear_tag;
    end
  end

  assign idle = ~in_full & ~stage1_valid & ~stage2_valid & ~stage3_valid & ~clear_active;

  // CHECKS
`ifndef SYNTHESIS
  always @(posedge clk or negedge rst_n) begin
    if (rst_n) begin
      if (in_valid && in_ready && !in_word[15]) begin
        assert (in_word[6:5] == 2'(BANK))
          else $error("bitmap_fill %0d: hit for row %0d", BANK, in_word[9:5]);
      end
      if (clear_start) begin
        assert (!slot_clear && !reset_clear)
          else $error("bitmap_fill %0d: clear started while a clear runs", BANK);
      end
    end
  end
`endif

endmodule
