// Reset synchronizer: asynchronous assertion, release after two clk edges
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // Scan test drives the reset straight from the pin. The bypass is a kit
  // mux, so case analysis on test_mode cuts the pin from the flops in func.
  clock_mux u_bypass (
    .clk0    (stage2_q),
    .clk1    (rst_n_in),
    .select  (test_mode),
    .clk_out (rst_n_out)
  );

endmodule
