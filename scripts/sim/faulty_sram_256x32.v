// 256x32 SRAM with bit 0 of word 0xFF stuck at 0, in place of the kit macro's model
`timescale 1ns/10ps

module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM
);

  localparam [7:0] STUCK_ADDRESS = 8'hFF;
  localparam integer STUCK_BIT = 0;

  reg [31:0] words [0:255];
  reg [31:0] read_data;

  // port select
  wire        clock   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire        enable  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire        write   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire        read    = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [7:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] data    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [31:0] mask    = A_BIST_EN ? A_BIST_BM   : A_BM;

  wire [31:0] merged = (words[address] & ~mask) | (data & mask);
  wire [31:0] stored = (address == STUCK_ADDRESS) ? (merged & ~(32'd1 << STUCK_BIT)) : merged;

  always @(posedge clock) begin
    if (enable && write) begin
      words[address] <= stored;
      if (read) read_data <= stored;
    end else if (enable && read) begin
      read_data <= words[address];
    end
  end

  assign A_DOUT = read_data;

endmodule
