// Second-order loop filter: integrator and held command, two cycles
module fit_loop_filter #(
  parameter int PROPORTIONAL_SHIFT = 4,
  parameter int INTEGRAL_SHIFT = 7
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic [47:0]        product,
  input  logic [31:0]        integrator,
  output logic [31:0]        integrator_next,
  output logic [31:0]        command
);

  logic [31:0] integrator_q;
  logic [31:0] proportional_q;
  logic [31:0] command_q;
  logic        second_q;
  logic [31:0] integral_step;
  logic [31:0] proportional_step;

  assign integral_step = 32'($signed(product) >>> INTEGRAL_SHIFT);
  assign proportional_step = 32'($signed(product) >>> PROPORTIONAL_SHIFT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integrator_q <= '0;
      proportional_q <= '0;
      command_q <= '0;
      second_q <= 1'b0;
    end else begin
      second_q <= start;
      if (start) begin
        integrator_q <= integrator + integral_step;
        proportional_q <= proportional_step;
      end
      if (second_q) begin
        command_q <= integrator_q + proportional_q;
      end
    end
  end

  assign integrator_next = integrator_q;
  assign command = command_q;

endmodule
