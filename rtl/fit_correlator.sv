// Eighteen-multiplier tap correlator: top 12 bits of each reference value
// against the block-scaled residual, I and Q lanes side by side
module fit_correlator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [159:0]       reference,
  input  logic [8:0][11:0]   mantissa_i,
  input  logic [8:0][11:0]   mantissa_q,
  output logic [27:0]        sum_i,
  output logic [27:0]        sum_q
);

  logic [8:0][11:0] reference_top;

  always_comb begin
    for (int k = 0; k < 9; k++) begin
      reference_top[k] = reference[16*k+4 +: 12];
    end
  end

  fit_dot_product u_lane_i (
    .clk       (clk),
    .rst_n     (rst_n),
    .reference (reference_top),
    .residual  (mantissa_i),
    .sum       (sum_i)
  );

  fit_dot_product u_lane_q (
    .clk       (clk),
    .rst_n     (rst_n),
    .reference (reference_top),
    .residual  (mantissa_q),
    .sum       (sum_q)
  );

endmodule
