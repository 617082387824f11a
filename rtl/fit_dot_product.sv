// Nine-term signed 12 by 12 dot product, two pipeline stages
module fit_dot_product (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [8:0][11:0]   reference,
  input  logic [8:0][11:0]   residual,
  output logic [27:0]        sum
);

  logic [8:0][23:0] product;
  logic [2:0][25:0] partial_q;
  logic [27:0]      sum_q;

  // products and three partial sums of three
  always_comb begin
    for (int k = 0; k < 9; k++) begin
      product[k] = 24'($signed(reference[k]) * $signed(residual[k]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_q <= '0;
    end else begin
      for (int g = 0; g < 3; g++) begin
        partial_q[g] <= 26'($signed(product[3*g])) + 26'($signed(product[3*g+1])) + 26'($signed(product[3*g+2]));
      end
    end
  end

  // total
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_q <= '0;
    end else begin
      sum_q <= 28'($signed(partial_q[0])) + 28'($signed(partial_q[1])) + 28'($signed(partial_q[2]));
    end
  end

  assign sum = sum_q;

endmodule
