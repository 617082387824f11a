// Restoring divider, 16 quotient bits, magnitude held at 65535
module fit_divider (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               start,
  input  logic [47:0]        numerator,
  input  logic [27:0]        divisor,
  output logic               done,
  output logic [16:0]        quotient
);

  logic [27:0] partial_q;
  logic [15:0] low_q;
  logic [27:0] divisor_q;
  logic        negative_q;
  logic        saturated_q;
  logic [4:0]  count_q;
  logic        running_q;
  logic        done_q;
  logic [47:0] magnitude;
  logic [28:0] shifted;
  logic [29:0] difference;
  logic [15:0] held;

  // Long division on a partial remainder below the divisor. The numerator's
  // low 16 bits shift in from low_q, and the quotient bits take their place.
  // When the quotient would pass 16 bits it is held, so the partial remainder
  // is then meaningless but never used.
  assign magnitude = numerator[47] ? 48'(-numerator) : numerator;
  assign shifted = {partial_q, low_q[15]};
  assign difference = {1'b0, shifted} - {2'b0, divisor_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_q <= '0;
      low_q <= '0;
      divisor_q <= '0;
      negative_q <= 1'b0;
      saturated_q <= 1'b0;
      count_q <= '0;
      running_q <= 1'b0;
      done_q <= 1'b0;
    end else if (clear) begin
      running_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      done_q <= 1'b0;
      if (start) begin
        partial_q <= magnitude[43:16];
        low_q <= magnitude[15:0];
        divisor_q <= divisor;
        negative_q <= numerator[47];
        saturated_q <= magnitude >= {4'b0, divisor, 16'b0};
        count_q <= 5'd16;
        running_q <= 1'b1;
      end else if (running_q) begin
        partial_q <= difference[29] ? shifted[27:0] : difference[27:0];
        low_q <= {low_q[14:0], !difference[29]};
        count_q <= count_q - 5'd1;
        if (count_q == 5'd1) begin
          running_q <= 1'b0;
          done_q <= 1'b1;
        end
      end
    end
  end

  assign held = saturated_q ? 16'hFFFF : low_q;
  assign quotient = negative_q ? 17'(-{1'b0, held}) : {1'b0, held};
  assign done = done_q;

endmodule
