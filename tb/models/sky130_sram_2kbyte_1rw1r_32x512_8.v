// Quiet behavioural model of the 32 x 512 dual-port SRAM macro.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  clk0,
  csb0,
  web0,
  wmask0,
  addr0,
  din0,
  dout0,
  clk1,
  csb1,
  addr1,
  dout1
);

  parameter NUM_WMASKS = 4;
  parameter DATA_WIDTH = 32;
  parameter ADDR_WIDTH = 9;
  parameter RAM_DEPTH = 1 << ADDR_WIDTH;

  // PORT 0, READ-WRITE
  input                     clk0;
  input                     csb0;    // chip select, active low
  input                     web0;    // write enable, active low
  input  [NUM_WMASKS-1:0]   wmask0;  // byte write mask
  input  [ADDR_WIDTH-1:0]   addr0;
  input  [DATA_WIDTH-1:0]   din0;
  output [DATA_WIDTH-1:0]   dout0;

  // PORT 1, READ
  input                     clk1;
  input                     csb1;
  input  [ADDR_WIDTH-1:0]   addr1;
  output [DATA_WIDTH-1:0]   dout1;

  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];

  // INPUT REGISTERS
  reg                  csb0_q;
  reg                  web0_q;
  reg [NUM_WMASKS-1:0] wmask0_q;
  reg [ADDR_WIDTH-1:0] addr0_q;
  reg [DATA_WIDTH-1:0] din0_q;
  reg                  csb1_q;
  reg [ADDR_WIDTH-1:0] addr1_q;

  always @(posedge clk0) begin
    csb0_q <= csb0;
    web0_q <= web0;
    wmask0_q <= wmask0;
    addr0_q <= addr0;
    din0_q <= din0;
  end

  always @(posedge clk1) begin
    csb1_q <= csb1;
    addr1_q <= addr1;
  end

  // WRITE AND READ AT THE FALLING EDGE
  // Read data is undefined in any cycle without a read, and for a port 1 read of the word port 0 writes.
  reg [DATA_WIDTH-1:0] dout0_q;
  reg [DATA_WIDTH-1:0] dout1_q;
  wire                 write0;
  wire                 collision;
  integer              byte_index;

  assign write0 = !csb0_q && !web0_q;
  assign collision = write0 && !csb1_q && (addr0_q == addr1_q);
  assign dout0 = dout0_q;
  assign dout1 = dout1_q;

  always @(negedge clk0) begin
    if (write0) begin
      for (byte_index = 0; byte_index < NUM_WMASKS; byte_index = byte_index + 1) begin
        if (wmask0_q[byte_index]) begin
          mem[addr0_q][byte_index*8 +: 8] <= din0_q[byte_index*8 +: 8];
        end
      end
    end
    if (!csb0_q && web0_q) begin
      dout0_q <= mem[addr0_q];
    end else begin
      dout0_q <= {DATA_WIDTH{1'bx}};
    end
  end

  always @(negedge clk1) begin
    if (!csb1_q && !collision) begin
      dout1_q <= mem[addr1_q];
    end else begin
      dout1_q <= {DATA_WIDTH{1'bx}};
    end
  end

endmodule
