// Shared 24 by 18 multiplier with a 48-bit accumulator and tagged write-back
module fit_arithmetic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               issue,
  input  logic [1:0]         operation,
  input  logic [23:0]        operand_a,
  input  logic [17:0]        operand_b,
  input  logic [47:0]        base,
  input  logic               last,
  input  logic [8:0]         tag,
  output logic               writeback,
  output logic [8:0]         writeback_tag,
  output logic [47:0]        accumulator,
  output logic               pending
);

  // operation codes
  localparam logic [1:0] LOAD_ADD = 2'd0;
  localparam logic [1:0] LOAD_SUB = 2'd1;
  localparam logic [1:0] ADD = 2'd2;
  localparam logic [1:0] SUB = 2'd3;

  logic [41:0] product_q;
  logic [47:0] base_q;
  logic [1:0]  operation_q;
  logic        valid_q;
  logic        last_q;
  logic [8:0]  tag_q;
  logic [47:0] accumulator_q;
  logic        writeback_q;
  logic [8:0]  writeback_tag_q;
  logic [47:0] product_wide;
  logic [47:0] addend;

  // product stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_q <= '0;
      base_q <= '0;
      operation_q <= LOAD_ADD;
      valid_q <= 1'b0;
      last_q <= 1'b0;
      tag_q <= '0;
    end else if (clear) begin
      valid_q <= 1'b0;
      last_q <= 1'b0;
    end else begin
      valid_q <= issue;
      last_q <= issue & last;
      if (issue) begin
        product_q <= 42'($signed(operand_a) * $signed(operand_b));
        base_q <= base;
        operation_q <= operation;
        tag_q <= tag;
      end
    end
  end

  // accumulate stage
  assign product_wide = 48'($signed(product_q));

  always_comb begin
    if (operation_q == ADD || operation_q == SUB) begin
      addend = accumulator_q;
    end else begin
      addend = base_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_q <= '0;
      writeback_q <= 1'b0;
      writeback_tag_q <= '0;
    end else if (clear) begin
      writeback_q <= 1'b0;
    end else begin
      writeback_q <= last_q;
      writeback_tag_q <= tag_q;
      if (valid_q) begin
        if (operation_q == LOAD_SUB || operation_q == SUB) begin
          accumulator_q <= addend - product_wide;
        end else begin
          accumulator_q <= addend + product_wide;
        end
      end
    end
  end

  assign writeback = writeback_q;
  assign writeback_tag = writeback_tag_q;
  assign accumulator = accumulator_q;
  assign pending = valid_q | writeback_q;

endmodule
