// Code and carrier loop filters on one shared 32-bit adder. The integral step
// goes straight to the sequencer's integrator, and the command follows a cycle
// later from the new integrator and the proportional step.
module fit_loop_filter #(
  parameter int CODE_PROPORTIONAL_SHIFT = 4,
  parameter int CODE_INTEGRAL_SHIFT = 7,
  parameter int CARRIER_PROPORTIONAL_SHIFT = 16,
  parameter int CARRIER_INTEGRAL_SHIFT = 19
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               code_start,
  input  logic               carrier_start,
  input  logic [47:0]        product,
  input  logic [31:0]        code_integrator,
  input  logic [31:0]        carrier_integrator,
  output logic [31:0]        integrator_next,
  output logic [31:0]        code_command,
  output logic [31:0]        carrier_command
);

  logic        code_second_q;
  logic        carrier_second_q;
  logic [31:0] code_command_q;
  logic [31:0] carrier_command_q;
  logic        carrier;
  logic [31:0] integrator;
  logic [31:0] step;
  logic [31:0] sum;

  // The accumulator still holds the product in the second cycle, because the
  // sequencer issues nothing to the multiplier in between.
  assign carrier = carrier_start | carrier_second_q;
  assign integrator = carrier ? carrier_integrator : code_integrator;

  always_comb begin
    if (carrier_second_q) begin
      step = 32'($signed(product) >>> CARRIER_PROPORTIONAL_SHIFT);
    end else if (carrier_start) begin
      step = 32'($signed(product) >>> CARRIER_INTEGRAL_SHIFT);
    end else if (code_second_q) begin
      step = 32'($signed(product) >>> CODE_PROPORTIONAL_SHIFT);
    end else begin
      step = 32'($signed(product) >>> CODE_INTEGRAL_SHIFT);
    end
  end

  assign sum = integrator + step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_second_q <= 1'b0;
      carrier_second_q <= 1'b0;
      code_command_q <= '0;
      carrier_command_q <= '0;
    end else begin
      code_second_q <= code_start;
      carrier_second_q <= carrier_start;
      if (code_second_q) begin
        code_command_q <= sum;
      end
      if (carrier_second_q) begin
        carrier_command_q <= sum;
      end
    end
  end

  assign integrator_next = sum;
  assign code_command = code_command_q;
  assign carrier_command = carrier_command_q;

endmodule
