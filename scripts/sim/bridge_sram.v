// SRAM models with the kit macros' function and a bridge between bits 16 and 17 of one word that plusargs plant
`timescale 1ns/10ps

module bridge_sram #(
  parameter integer KIND = 0,
  parameter integer ADDR_WIDTH = 8,
  parameter integer DATA_WIDTH = 32,
  parameter [ADDR_WIDTH-1:0] BRIDGE_ADDRESS = 0,
  parameter [8*16-1:0] ONLY_IN = ""
) (
  input                   A_CLK,
  input                   A_MEN,
  input                   A_WEN,
  input                   A_REN,
  input  [ADDR_WIDTH-1:0] A_ADDR,
  input  [DATA_WIDTH-1:0] A_DIN,
  output [DATA_WIDTH-1:0] A_DOUT,
  input  [DATA_WIDTH-1:0] A_BM,
  input                   A_BIST_CLK,
  input                   A_BIST_EN,
  input                   A_BIST_MEN,
  input                   A_BIST_WEN,
  input                   A_BIST_REN,
  input  [ADDR_WIDTH-1:0] A_BIST_ADDR,
  input  [DATA_WIDTH-1:0] A_BIST_DIN,
  input  [DATA_WIDTH-1:0] A_BIST_BM
);

  localparam integer BRIDGE_BIT = 16;

  reg [DATA_WIDTH-1:0] words [0:(1 << ADDR_WIDTH) - 1];
  reg [DATA_WIDTH-1:0] read_data;

  // port select
  wire                  clock   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire                  enable  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire                  write   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire                  read    = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [ADDR_WIDTH-1:0] address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [DATA_WIDTH-1:0] data    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [DATA_WIDTH-1:0] mask    = A_BIST_EN ? A_BIST_BM   : A_BM;

  // The bridge is planted by BIST run, counted at each rise of A_BIST_EN. With
  // +bridge_run=N the kinds take turns from run N (1024x32, 256x48, 256x32, 512x32),
  // with +bridge_kind=K as well only kind K does, in run N. +bridge_or makes the pair a
  // wired-OR instead of a wired-AND. A kind with several memories bridges only the one
  // whose instance path holds ONLY_IN.
  integer first_run;
  integer only_kind;
  integer runs;
  reg scheduled;
  reg wired_or;
  reg chosen;
  initial begin
    runs = 0;
    scheduled = $value$plusargs("bridge_run=%d", first_run);
    if (!$value$plusargs("bridge_kind=%d", only_kind)) only_kind = -1;
    wired_or = $test$plusargs("bridge_or");
    chosen = ONLY_IN == "";
    begin : instance_name
      string path;
      string part;
      path = $sformatf("%m");
      part = ONLY_IN;
      for (int i = 0; part.len() > 0 && i + part.len() <= path.len(); i++)
        if (path.substr(i, i + part.len() - 1) == part) chosen = 1'b1;
    end
  end
  // A random start can raise the pin at time 0, before any run.
  always @(posedge A_BIST_EN) if ($time > 0) runs = runs + 1;

  wire bridged = scheduled && chosen && (only_kind < 0 ? runs == first_run + KIND
                                                      : only_kind == KIND && runs == first_run);

  // both cells of the bridged word take the AND (or the OR) of what is written to them
  wire [DATA_WIDTH-1:0] merged = (words[address] & ~mask) | (data & mask);
  wire [DATA_WIDTH-1:0] pair   = {{(DATA_WIDTH - 2){1'b0}}, 2'b11} << BRIDGE_BIT;
  wire                  joined_bit = wired_or ? |(merged & pair) : &(merged | ~pair);
  wire [DATA_WIDTH-1:0] joined = joined_bit ? (merged | pair) : (merged & ~pair);
  wire [DATA_WIDTH-1:0] stored = (bridged && address == BRIDGE_ADDRESS) ? joined : merged;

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

module RM_IHPSG13_1P_1024x32_c2_bm_bist (
  input A_CLK, input A_MEN, input A_WEN, input A_REN, input [9:0] A_ADDR, input [31:0] A_DIN,
  input A_DLY, output [31:0] A_DOUT, input [31:0] A_BM, input A_BIST_CLK, input A_BIST_EN,
  input A_BIST_MEN, input A_BIST_WEN, input A_BIST_REN, input [9:0] A_BIST_ADDR,
  input [31:0] A_BIST_DIN, input [31:0] A_BIST_BM
);
  bridge_sram #(.KIND(0), .ADDR_WIDTH(10), .DATA_WIDTH(32), .BRIDGE_ADDRESS(10'h316), .ONLY_IN("u_ref_mem3")) model (
    .A_CLK(A_CLK), .A_MEN(A_MEN), .A_WEN(A_WEN), .A_REN(A_REN), .A_ADDR(A_ADDR), .A_DIN(A_DIN),
    .A_DOUT(A_DOUT), .A_BM(A_BM), .A_BIST_CLK(A_BIST_CLK), .A_BIST_EN(A_BIST_EN), .A_BIST_MEN(A_BIST_MEN),
    .A_BIST_WEN(A_BIST_WEN), .A_BIST_REN(A_BIST_REN), .A_BIST_ADDR(A_BIST_ADDR), .A_BIST_DIN(A_BIST_DIN),
    .A_BIST_BM(A_BIST_BM));
endmodule

module RM_IHPSG13_1P_256x48_c2_bm_bist (
  input A_CLK, input A_MEN, input A_WEN, input A_REN, input [7:0] A_ADDR, input [47:0] A_DIN,
  input A_DLY, output [47:0] A_DOUT, input [47:0] A_BM, input A_BIST_CLK, input A_BIST_EN,
  input A_BIST_MEN, input A_BIST_WEN, input A_BIST_REN, input [7:0] A_BIST_ADDR,
  input [47:0] A_BIST_DIN, input [47:0] A_BIST_BM
);
  bridge_sram #(.KIND(1), .ADDR_WIDTH(8), .DATA_WIDTH(48), .BRIDGE_ADDRESS(8'hA7), .ONLY_IN("")) model (
    .A_CLK(A_CLK), .A_MEN(A_MEN), .A_WEN(A_WEN), .A_REN(A_REN), .A_ADDR(A_ADDR), .A_DIN(A_DIN),
    .A_DOUT(A_DOUT), .A_BM(A_BM), .A_BIST_CLK(A_BIST_CLK), .A_BIST_EN(A_BIST_EN), .A_BIST_MEN(A_BIST_MEN),
    .A_BIST_WEN(A_BIST_WEN), .A_BIST_REN(A_BIST_REN), .A_BIST_ADDR(A_BIST_ADDR), .A_BIST_DIN(A_BIST_DIN),
    .A_BIST_BM(A_BIST_BM));
endmodule

module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input A_CLK, input A_MEN, input A_WEN, input A_REN, input [7:0] A_ADDR, input [31:0] A_DIN,
  input A_DLY, output [31:0] A_DOUT, input [31:0] A_BM, input A_BIST_CLK, input A_BIST_EN,
  input A_BIST_MEN, input A_BIST_WEN, input A_BIST_REN, input [7:0] A_BIST_ADDR,
  input [31:0] A_BIST_DIN, input [31:0] A_BIST_BM
);
  bridge_sram #(.KIND(2), .ADDR_WIDTH(8), .DATA_WIDTH(32), .BRIDGE_ADDRESS(8'h4B), .ONLY_IN("")) model (
    .A_CLK(A_CLK), .A_MEN(A_MEN), .A_WEN(A_WEN), .A_REN(A_REN), .A_ADDR(A_ADDR), .A_DIN(A_DIN),
    .A_DOUT(A_DOUT), .A_BM(A_BM), .A_BIST_CLK(A_BIST_CLK), .A_BIST_EN(A_BIST_EN), .A_BIST_MEN(A_BIST_MEN),
    .A_BIST_WEN(A_BIST_WEN), .A_BIST_REN(A_BIST_REN), .A_BIST_ADDR(A_BIST_ADDR), .A_BIST_DIN(A_BIST_DIN),
    .A_BIST_BM(A_BIST_BM));
endmodule

module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input A_CLK, input A_MEN, input A_WEN, input A_REN, input [8:0] A_ADDR, input [31:0] A_DIN,
  input A_DLY, output [31:0] A_DOUT, input [31:0] A_BM, input A_BIST_CLK, input A_BIST_EN,
  input A_BIST_MEN, input A_BIST_WEN, input A_BIST_REN, input [8:0] A_BIST_ADDR,
  input [31:0] A_BIST_DIN, input [31:0] A_BIST_BM
);
  bridge_sram #(.KIND(3), .ADDR_WIDTH(9), .DATA_WIDTH(32), .BRIDGE_ADDRESS(9'h1D2), .ONLY_IN("")) model (
    .A_CLK(A_CLK), .A_MEN(A_MEN), .A_WEN(A_WEN), .A_REN(A_REN), .A_ADDR(A_ADDR), .A_DIN(A_DIN),
    .A_DOUT(A_DOUT), .A_BM(A_BM), .A_BIST_CLK(A_BIST_CLK), .A_BIST_EN(A_BIST_EN), .A_BIST_MEN(A_BIST_MEN),
    .A_BIST_WEN(A_BIST_WEN), .A_BIST_REN(A_BIST_REN), .A_BIST_ADDR(A_BIST_ADDR), .A_BIST_DIN(A_BIST_DIN),
    .A_BIST_BM(A_BIST_BM));
endmodule
