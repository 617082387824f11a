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

  logic [47:0] remainder_q;
  logic [43:0] divisor_q;
  logic [15:0] quotient_q;
  logic        negative_q;
  logic        saturated_q;
  logic [4:0]  count_q;
  logic        running_q;
  logic        done_q;
  logic [47:0] magnitude;
  logic [48:0] difference;
  logic [15:0] held;

  assign magnitude = numerator[47] ? 48'(-numerator) : numerator;
  assign difference = {1'b0, remainder_q} - {5'b0, divisor_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder_q <= '0;
      divisor_q <= '0;
      quotient_q <= '0;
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
        remainder_q <= magnitude;
        divisor_q <= {1'b0, divisor, 15'b0};
        quotient_q <= '0;
        negative_q <= numerator[47];
        saturated_q <= magnitude >= {4'b0, divisor, 16'b0};
        count_q <= 5'd16;
        running_q <= 1'b1;
      end else if (running_q) begin
        if (!difference[48]) begin
          remainder_q <= difference[47:0];
        end
        quotient_q <= {quotient_q[14:0], !difference[48]};
        divisor_q <= {1'b0, divisor_q[43:1]};
        count_q <= count_q - 5'd1;
        if (count_q == 5'd1) begin
          running_q <= 1'b0;
          done_q <= 1'b1;
        end
      end
    end
  end

  assign held = saturated_q ? 16'hFFFF : quotient_q;
  assign quotient = negative_q ? 17'(-{1'b0, held}) : {1'b0, held};
  assign done = done_q;

endmodule
