// Bitmap bank: one 32 x 256 macro with its input registers, read capture, BIST collar and scan bypass.
module bitmap_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // PORT 0, READ-WRITE
  input  logic        p0_enable,
  input  logic        p0_write,
  input  logic [7:0]  p0_address,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,

  // PORT 1, READ
  input  logic        p1_enable,
  input  logic [7:0]  p1_address,
  output logic [31:0] p1_rdata,

  // BIST
  input  logic        bist_active,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [8:0]  bist_address,
  input  logic        bist_pattern,
  input  logic        bist_inject,
  input  logic        bist_clear,
  output logic        bist_fail
);

  localparam int ADDRESS_BITS = 8;

  // BIST MUX
  logic                    bist_in_range;
  logic                    port0_select;
  logic                    port0_write;
  logic [ADDRESS_BITS-1:0] port0_address;
  logic [31:0]             port0_wdata;
  logic                    port1_select;
  logic [ADDRESS_BITS-1:0] port1_address;

  // The controller walks 512 words, so the upper half of its sweep is skipped here.
  assign bist_in_range = ~bist_address[8];

  always_comb begin
    if (bist_active) begin
      port0_select = (bist_write | bist_read) & bist_in_range;
      port0_write = bist_write;
      port0_address = bist_address[ADDRESS_BITS-1:0];
      port0_wdata = {{31{bist_pattern}}, bist_pattern ^ bist_inject};
      port1_select = bist_read & bist_in_range;
      port1_address = bist_address[ADDRESS_BITS-1:0];
    end else begin
      port0_select = p0_enable;
      port0_write = p0_write;
      port0_address = p0_address;
      port0_wdata = p0_wdata;
      port1_select = p1_enable;
      port1_address = p1_address;
    end
  end

  // INPUT REGISTERS
  logic                    port0_select_q;
  logic                    port0_write_n_q;
  logic [31:0]             port0_wdata_q;
  logic                    port1_select_q;
  logic [ADDRESS_BITS-1:0] macro_address0;
  logic [ADDRESS_BITS-1:0] macro_address1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port0_select_q <= 1'b0;
      port1_select_q <= 1'b0;
    end else begin
      port0_select_q <= port0_select;
      port1_select_q <= port1_select;
    end
  end

  always_ff @(posedge clk) begin
    port0_write_n_q <= ~port0_write;
    port0_wdata_q <= port0_wdata;
  end

  for (genvar i = 0; i < ADDRESS_BITS; i++) begin : g_address
    address_driver u_address0 (
      .clk(clk),
      .address(port0_address[i]),
      .pin(macro_address0[i])
    );

    address_driver u_address1 (
      .clk(clk),
      .address(port1_address[i]),
      .pin(macro_address1[i])
    );
  end

  // MACRO
  logic        macro_csb0;
  logic        macro_csb1;
  logic [31:0] macro_dout0;
  logic [31:0] macro_dout1;

  assign macro_csb0 = ~(port0_select_q & ~test_mode);
  assign macro_csb1 = ~(port1_select_q & ~test_mode);

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0(clk),
    .csb0(macro_csb0),
    .web0(port0_write_n_q),
    .wmask0(4'b1111),
    .addr0(macro_address0),
    .din0(port0_wdata_q),
    .dout0(macro_dout0),
    .clk1(clk),
    .csb1(macro_csb1),
    .addr1(macro_address1),
    .dout1(macro_dout1)
  );

  // READ CAPTURE
  // In test mode the capture flops load the registered write data, so no macro output reaches them.
  always_ff @(posedge clk) begin
    p0_rdata <= test_mode ? port0_wdata_q : macro_dout0;
    p1_rdata <= test_mode ? port0_wdata_q : macro_dout1;
  end

  // BIST COMPARE
  logic [2:0] compare_stage;  // registered, latched by the macro, captured
  logic [2:0] expect_stage;
  logic       mismatch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_stage <= 3'b000;
    end else begin
      compare_stage <= {compare_stage[1:0], bist_active & bist_read & bist_in_range};
    end
  end

  always_ff @(posedge clk) begin
    expect_stage <= {expect_stage[1:0], bist_pattern};
  end

  assign mismatch = (p0_rdata != {32{expect_stage[2]}}) | (p1_rdata != {32{expect_stage[2]}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (compare_stage[2] && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
