// 256x48 single-port SRAM with its own test-mode clock gate and read register
module sram_256x48 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [47:0] write_data,
  output logic [47:0] read_data,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [47:0] bist_din
);

  logic macro_clk;
  logic [47:0] macro_dout;

  // macro clock stops in test mode
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (!test_mode),
    .test_enable (1'b0),
    .gated_clk   (macro_clk)
  );

  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK       (macro_clk),
    .A_MEN       (enable),
    .A_WEN       (write_enable),
    .A_REN       (!write_enable),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({48{1'b1}}),
    .A_BIST_CLK  (macro_clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({48{1'b1}})
  );

  // read register at the macro pins, no logic in between
  always_ff @(posedge clk) begin
    read_data <= macro_dout;
  end

endmodule
