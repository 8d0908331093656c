// Ring-finding core of one detector sector.
module ring_finder
  import ring_finder_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_ring_clk,
  input  logic        reg_ring_rst_n,

  // HIT STREAMS
  input  logic        hit0_valid,
  input  logic [15:0] hit0_data,
  output logic        hit0_ready,
  input  logic        hit1_valid,
  input  logic [15:0] hit1_data,
  output logic        hit1_ready,
  input  logic        hit2_valid,
  input  logic [15:0] hit2_data,
  output logic        hit2_ready,
  input  logic        hit3_valid,
  input  logic [15:0] hit3_data,
  output logic        hit3_ready,

  // RING STREAM
  output logic        ring_valid,
  output logic [31:0] ring_data,
  input  logic        ring_ready,

  // REGISTER RING
  input  logic        reg_ring_in_valid,
  input  logic [31:0] reg_ring_in_data,
  output logic        reg_ring_out_valid,
  output logic [31:0] reg_ring_out_data,

  // TEST
  input  logic        scan_en,
  input  logic        test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] scan_in,          // top chains 3, 7, 11 and 15 are not stitched yet
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0] scan_out
);

  // RESETS
  // The released resets clear the top's flops asynchronously and reach the
  // partitions and ring nodes as synchronous inputs.
  // verilator lint_off SYNCASYNCNET
  logic core_rst_n;
  logic ring_rst_n;
  // verilator lint_on SYNCASYNCNET

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_ring_reset (
    .clk       (reg_ring_clk),
    .rst_n_in  (reg_ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_n)
  );

  // CONTROLS
  logic enable;
  logic hold;
  logic quiesce;
  logic soft_reset;

  // FILL SIDE
  logic                          bank_p0_enable  [BANKS];
  logic                          bank_p0_write   [BANKS];
  logic [BANK_ADDR_BITS-1:0]     bank_p0_address [BANKS];
  logic [GRID-1:0]               bank_p0_wdata   [BANKS];
  logic [GRID-1:0]               bank_p0_rdata   [BANKS];
  logic [BANKS-1:0]              fill_valid;
  logic [BANKS-1:0][15:0]        fill_word;
  logic [BANKS-1:0]              fill_ready;
  logic [BANKS-1:0]              fill_idle;
  logic [BANKS-1:0]              fill_reset_clear;
  logic [BANKS-1:0]              marker_valid;
  logic [BANKS-1:0][3:0]         marker_stream;
  logic [BANKS-1:0]              clear_done;
  logic                          clear_start;
  logic [TAG_BITS-1:0]           clear_tag;
  logic [3:0]                    close_valid;
  logic [3:0][TAG_BITS-1:0]      close_tag;
  logic [3:0][TAGS-1:0]          tag_blocked;
  logic                          ingest_idle;
  logic                          complete_valid;
  logic [TAG_BITS-1:0]           complete_tag;
  logic                          complete_pop;
  logic                          fill_empty;
  logic                          clearing;
  logic                          end_valid;
  logic [TAG_BITS-1:0]           end_tag;

  hit_ingest u_ingest (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .enable      (enable),
    .quiesce     (quiesce),
    .clearing    (clearing),
    .hit_valid   ({hit3_valid, hit2_valid, hit1_valid, hit0_valid}),
    .hit_data    ({hit3_data, hit2_data, hit1_data, hit0_data}),
    .hit_ready   ({hit3_ready, hit2_ready, hit1_ready, hit0_ready}),
    .tag_blocked (tag_blocked),
    .close_valid (close_valid),
    .close_tag   (close_tag),
    .idle        (ingest_idle),
    .fill_valid  (fill_valid),
    .fill_word   (fill_word),
    .fill_ready  (fill_ready)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_fill
    bitmap_fill #(
      .BANK(b)
    ) u_fill (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .in_valid      (fill_valid[b]),
      .in_word       (fill_word[b]),
      .in_ready      (fill_ready[b]),
      .clear_start   (clear_start),
      .clear_tag     (clear_tag),
      .marker_valid  (marker_valid[b]),
      .marker_stream (marker_stream[b]),
      .clear_done    (clear_done[b]),
      .idle          (fill_idle[b]),
      .reset_clear   (fill_reset_clear[b]),
      .p0_enable     (bank_p0_enable[b]),
      .p0_write      (bank_p0_write[b]),
      .p0_address    (bank_p0_address[b]),
      .p0_wdata      (bank_p0_wdata[b]),
      .p0_rdata      (bank_p0_rdata[b])
    );
  end

  // The slot is released when its end word is written, so a tag never
  // reappears on the ring stream ahead of its previous event's end word.
  event_tracker u_tracker (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .soft_reset       (soft_reset),
    .close_valid      (close_valid),
    .close_tag        (close_tag),
    .ingest_idle      (ingest_idle),
    .tag_blocked      (tag_blocked),
    .marker_valid     (marker_valid),
    .marker_stream    (marker_stream),
    .clear_done       (clear_done),
    .fill_idle        (fill_idle),
    .fill_reset_clear (fill_reset_clear),
    .clear_start      (clear_start),
    .clear_tag        (clear_tag),
    .complete_pop     (complete_pop),
    .release_valid    (end_valid),
    .release_tag      (end_tag),
    .complete_valid   (complete_valid),
    .complete_tag     (complete_tag),
    .empty            (fill_empty),
    .clearing         (clearing)
  );

  // MEMORY BIST
  logic        bist_start;
  logic [5:0]  bist_inject;
  logic        bist_busy;
  logic        bist_done;
  logic        bist_fail;
  logic [5:0]  bist_fail_mask;
  logic [15:0] bist_cycles;
  logic        bist_active;
  logic        bist_write;
  logic        bist_read;
  logic [8:0]  bist_address;
  logic        bist_pattern;
  logic [5:0]  bist_macro_inject;
  logic        bist_clear;
  logic [5:0]  bist_macro_fail;

  mbist_controller u_mbist (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .start        (bist_start),
    .inject       (bist_inject),
    .busy         (bist_busy),
    .done         (bist_done),
    .fail         (bist_fail),
    .fail_mask    (bist_fail_mask),
    .cycles       (bist_cycles),
    .bist_active  (bist_active),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_address (bist_address),
    .bist_pattern (bist_pattern),
    .bist_inject  (bist_macro_inject),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_macro_fail)
  );

  // BITMAP BANKS
  logic [BANKS-1:0]              bank_p1_enable;
  logic [BANK_ADDR_BITS-1:0]     bank_p1_address;
  logic [BANKS-1:0][GRID-1:0]    bank_p1_rdata;

  bitmap_bank u_bank0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .p0_enable    (bank_p0_enable[0]),
    .p0_write     (bank_p0_write[0]),
    .p0_address   (bank_p0_address[0]),
    .p0_wdata     (bank_p0_wdata[0]),
    .p0_rdata     (bank_p0_rdata[0]),
    .p1_enable    (bank_p1_enable[0]),
    .p1_address   (bank_p1_address),
    .p1_rdata     (bank_p1_rdata[0]),
    .bist_active  (bist_active),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_address (bist_address),
    .bist_pattern (bist_pattern),
    .bist_inject  (bist_macro_inject[0]),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_macro_fail[0])
  );

  bitmap_bank u_bank1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .p0_enable    (bank_p0_enable[1]),
    .p0_write     (bank_p0_write[1]),
    .p0_address   (bank_p0_address[1]),
    .p0_wdata     (bank_p0_wdata[1]),
    .p0_rdata     (bank_p0_rdata[1]),
    .p1_enable    (bank_p1_enable[1]),
    .p1_address   (bank_p1_address),
    .p1_rdata     (bank_p1_rdata[1]),
    .bist_active  (bist_active),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_address (bist_address),
    .bist_pattern (bist_pattern),
    .bist_inject  (bist_macro_inject[1]),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_macro_fail[1])
  );

  bitmap_bank u_bank2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .p0_enable    (bank_p0_enable[2]),
    .p0_write     (bank_p0_write[2]),
    .p0_address   (bank_p0_address[2]),
    .p0_wdata     (bank_p0_wdata[2]),
    .p0_rdata     (bank_p0_rdata[2]),
    .p1_enable    (bank_p1_enable[2]),
    .p1_address   (bank_p1_address),
    .p1_rdata     (bank_p1_rdata[2]),
    .bist_active  (bist_active),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_address (bist_address),
    .bist_pattern (bist_pattern),
    .bist_inject  (bist_macro_inject[2]),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_macro_fail[2])
  );

  bitmap_bank u_bank3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .p0_enable    (bank_p0_enable[3]),
    .p0_write     (bank_p0_write[3]),
    .p0_address   (bank_p0_address[3]),
    .p0_wdata     (bank_p0_wdata[3]),
    .p0_rdata     (bank_p0_rdata[3]),
    .p1_enable    (bank_p1_enable[3]),
    .p1_address   (bank_p1_address),
    .p1_rdata     (bank_p1_rdata[3]),
    .bist_active  (bist_active),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_address (bist_address),
    .bist_pattern (bist_pattern),
    .bist_inject  (bist_macro_inject[3]),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_macro_fail[3])
  );

  // ROW SCHEDULE
  logic                          admit;
  logic                          admit_room;
  logic                          idle;
  logic                          row_valid;
  logic                          row_preload;
  logic [TAG_BITS-1:0]           row_event;
  logic [4:0]                    row_index;
  logic [GRID-1:0]               row_data;
  logic                          row_start;

  row_scheduler u_row_scheduler (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .soft_reset      (soft_reset),
    .complete_valid  (complete_valid),
    .complete_tag    (complete_tag),
    .complete_pop    (complete_pop),
    .admit_block     (hold || quiesce),
    .admit_room      (admit_room),
    .admit           (admit),
    .event_done      (end_valid),
    .idle            (idle),
    .bank_p1_enable  (bank_p1_enable),
    .bank_p1_address (bank_p1_address),
    .bank_p1_rdata   (bank_p1_rdata),
    .row_valid       (row_valid),
    .row_preload     (row_preload),
    .row_event       (row_event),
    .row_index       (row_index),
    .row_data        (row_data),
    .row_start       (row_start)
  );

  // SCORING PARTITIONS
  logic [4:0]                          ring_hop_valid;
  logic [4:0][31:0]                    ring_hop_data;
  logic [3:0]                          center_valid;
  logic [3:0][TAG_BITS-1:0]            center_event;
  logic [3:0][7:0]                     center_index;
  logic [3:0][SCORE_BITS-1:0]          center_score;
  logic [3:0][RADIUS_BITS-1:0]         center_radius;
  logic [3:0]                          center_peak;

  ring_scorer u_scorer0 (
    .clk                (clk),
    .reg_ring_clk       (reg_ring_clk),
    .rst_n              (core_rst_n),
    .reg_ring_rst_n     (ring_rst_n),
    .quadrant           (2'd0),
    .hold               (hold),
    .row_valid          (row_valid),
    .row_preload        (row_preload),
    .row_event          (row_event),
    .row_index          (row_index),
    .row_data           (row_data),
    .row_start          (row_start),
    .center_valid       (center_valid[0]),
    .center_event       (center_event[0]),
    .center_index       (center_index[0]),
    .center_score       (center_score[0]),
    .center_radius      (center_radius[0]),
    .center_peak        (center_peak[0]),
    .reg_ring_in_valid  (ring_hop_valid[0]),
    .reg_ring_in_data   (ring_hop_data[0]),
    .reg_ring_out_valid (ring_hop_valid[1]),
    .reg_ring_out_data  (ring_hop_data[1]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[2:0]),
    .scan_out           (scan_out[2:0])
  );

  ring_scorer u_scorer1 (
    .clk                (clk),
    .reg_ring_clk       (reg_ring_clk),
    .rst_n              (core_rst_n),
    .reg_ring_rst_n     (ring_rst_n),
    .quadrant           (2'd1),
    .hold               (hold),
    .row_valid          (row_valid),
    .row_preload        (row_preload),
    .row_event          (row_event),
    .row_index          (row_index),
    .row_data           (row_data),
    .row_start          (row_start),
    .center_valid       (center_valid[1]),
    .center_event       (center_event[1]),
    .center_index       (center_index[1]),
    .center_score       (center_score[1]),
    .center_radius      (center_radius[1]),
    .center_peak        (center_peak[1]),
    .reg_ring_in_valid  (ring_hop_valid[1]),
    .reg_ring_in_data   (ring_hop_data[1]),
    .reg_ring_out_valid (ring_hop_valid[2]),
    .reg_ring_out_data  (ring_hop_data[2]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[6:4]),
    .scan_out           (scan_out[6:4])
  );

  ring_scorer u_scorer2 (
    .clk                (clk),
    .reg_ring_clk       (reg_ring_clk),
    .rst_n              (core_rst_n),
    .reg_ring_rst_n     (ring_rst_n),
    .quadrant           (2'd2),
    .hold               (hold),
    .row_valid          (row_valid),
    .row_preload        (row_preload),
    .row_event          (row_event),
    .row_index          (row_index),
    .row_data           (row_data),
    .row_start          (row_start),
    .center_valid       (center_valid[2]),
    .center_event       (center_event[2]),
    .center_index       (center_index[2]),
    .center_score       (center_score[2]),
    .center_radius      (center_radius[2]),
    .center_peak        (center_peak[2]),
    .reg_ring_in_valid  (ring_hop_valid[2]),
    .reg_ring_in_data   (ring_hop_data[2]),
    .reg_ring_out_valid (ring_hop_valid[3]),
    .reg_ring_out_data  (ring_hop_data[3]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[10:8]),
    .scan_out           (scan_out[10:8])
  );

  ring_scorer u_scorer3 (
    .clk                (clk),
    .reg_ring_clk       (reg_ring_clk),
    .rst_n              (core_rst_n),
    .reg_ring_rst_n     (ring_rst_n),
    .quadrant           (2'd3),
    .hold               (hold),
    .row_valid          (row_valid),
    .row_preload        (row_preload),
    .row_event          (row_event),
    .row_index          (row_index),
    .row_data           (row_data),
    .row_start          (row_start),
    .center_valid       (center_valid[3]),
    .center_event       (center_event[3]),
    .center_index       (center_index[3]),
    .center_score       (center_score[3]),
    .center_radius      (center_radius[3]),
    .center_peak        (center_peak[3]),
    .reg_ring_in_valid  (ring_hop_valid[3]),
    .reg_ring_in_data   (ring_hop_data[3]),
    .reg_ring_out_valid (ring_hop_valid[4]),
    .reg_ring_out_data  (ring_hop_data[4]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[14:12]),
    .scan_out           (scan_out[14:12])
  );

  assign scan_out[3] = 1'b0;
  assign scan_out[7] = 1'b0;
  assign scan_out[11] = 1'b0;
  assign scan_out[15] = 1'b0;

  // BOUNDARY VETO
  logic [1:0]                          write_valid;
  logic [1:0][31:0]                    write_data;

  boundary_veto u_boundary_veto (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .soft_reset    (soft_reset),
    .center_valid  (center_valid[0]),
    .center_event  (center_event[0]),
    .center_index  (center_index[0]),
    .center_score  (center_score),
    .center_radius (center_radius),
    .center_peak   (center_peak),
    .write_valid   (write_valid),
    .write_data    (write_data),
    .end_valid     (end_valid),
    .end_tag       (end_tag)
  );

  // RING BUFFER
  logic [1:0]                          ring_bank_p0_enable;
  logic [1:0][RING_BANK_ADDR_BITS-1:0] ring_bank_p0_address;
  logic [1:0][31:0]                    ring_bank_p0_wdata;
  // verilator lint_off UNUSEDSIGNAL
  logic [1:0][31:0]                    ring_bank_p0_rdata;    // port 0 only writes
  // verilator lint_on UNUSEDSIGNAL
  logic [1:0]                          ring_bank_p1_enable;
  logic [RING_BANK_ADDR_BITS-1:0]      ring_bank_p1_address;
  logic [1:0][31:0]                    ring_bank_p1_rdata;
  logic                                buffer_empty;

  result_buffer u_result_buffer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .soft_reset      (soft_reset),
    .admit           (admit),
    .admit_room      (admit_room),
    .empty           (buffer_empty),
    .write_valid     (write_valid),
    .write_data      (write_data),
    .bank_p0_enable  (ring_bank_p0_enable),
    .bank_p0_address (ring_bank_p0_address),
    .bank_p0_wdata   (ring_bank_p0_wdata),
    .bank_p1_enable  (ring_bank_p1_enable),
    .bank_p1_address (ring_bank_p1_address),
    .bank_p1_rdata   (ring_bank_p1_rdata),
    .ring_valid      (ring_valid),
    .ring_data       (ring_data),
    .ring_ready      (ring_ready)
  );

  ring_bank u_ring_bank0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .p0_enable    (ring_bank_p0_enable[0]),
    .p0_write     (ring_bank_p0_enable[0]),
    .p0_address   (ring_bank_p0_address[0]),
    .p0_wdata     (ring_bank_p0_wdata[0]),
    .p0_rdata     (ring_bank_p0_rdata[0]),
    .p1_enable    (ring_bank_p1_enable[0]),
    .p1_address   (ring_bank_p1_address),
    .p1_rdata     (ring_bank_p1_rdata[0]),
    .bist_active  (bist_active),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_address (bist_address),
    .bist_pattern (bist_pattern),
    .bist_inject  (bist_macro_inject[4]),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_macro_fail[4])
  );

  ring_bank u_ring_bank1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .p0_enable    (ring_bank_p0_enable[1]),
    .p0_write     (ring_bank_p0_enable[1]),
    .p0_address   (ring_bank_p0_address[1]),
    .p0_wdata     (ring_bank_p0_wdata[1]),
    .p0_rdata     (ring_bank_p0_rdata[1]),
    .p1_enable    (ring_bank_p1_enable[1]),
    .p1_address   (ring_bank_p1_address),
    .p1_rdata     (ring_bank_p1_rdata[1]),
    .bist_active  (bist_active),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_address (bist_address),
    .bist_pattern (bist_pattern),
    .bist_inject  (bist_macro_inject[5]),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_macro_fail[5])
  );

  // TOP REGISTERS
  logic        request_valid;
  logic        request_write;
  logic [7:0]  request_address;
  logic [15:0] request_data;
  logic        response_valid;
  logic        response_refused;
  logic [15:0] response_data;

  reg_ring_node u_node (
    .reg_ring_clk     (reg_ring_clk),
    .reg_ring_rst_n   (ring_rst_n),
    .clk              (clk),
    .rst_n            (core_rst_n),
    .node             (3'd0),
    .in_valid         (reg_ring_in_valid),
    .in_data          (reg_ring_in_data),
    .out_valid        (ring_hop_valid[0]),
    .out_data         (ring_hop_data[0]),
    .request_valid    (request_valid),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .response_valid   (response_valid),
    .response_refused (response_refused),
    .response_data    (response_data)
  );

  core_control u_control (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .request_valid    (request_valid),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .response_valid   (response_valid),
    .response_refused (response_refused),
    .response_data    (response_data),
    .idle             (idle),
    .fill_empty       (fill_empty),
    .buffer_empty     (buffer_empty),
    .clearing         (clearing),
    .end_valid        (end_valid),
    .bist_start       (bist_start),
    .bist_inject      (bist_inject),
    .bist_busy        (bist_busy),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .bist_fail_mask   (bist_fail_mask),
    .bist_cycles      (bist_cycles),
    .enable           (enable),
    .hold             (hold),
    .quiesce          (quiesce),
    .soft_reset       (soft_reset)
  );

  // RING OUTPUT REGISTER
  always_ff @(posedge reg_ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      reg_ring_out_valid <= 1'b0;
      reg_ring_out_data <= '0;
    end
    else begin
      reg_ring_out_valid <= ring_hop_valid[4];
      reg_ring_out_data <= ring_hop_data[4];
    end
  end


endmodule
