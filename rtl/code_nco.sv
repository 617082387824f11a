// Code phase accumulator, one quarter-chip step per carry out of bit 31.
// As in the carrier NCO the add is split into halves with a registered
// carry. The carry out of the high half shows as step_early on the cycle
// after the strobe, and as the registered step a cycle later.
module code_nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        advance,
  input  logic [31:0] frequency,
  output logic        step_early,
  output logic        step
);

  logic [15:0] phase_low;
  logic [15:0] phase_high;
  logic        carry;
  logic        high_pending;
  logic [16:0] high_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_low <= '0;
      carry <= 1'b0;
    end else if (restart) begin
      phase_low <= '0;
      carry <= 1'b0;
    end else if (advance) begin
      {carry, phase_low} <= {1'b0, phase_low} + {1'b0, frequency[15:0]};
    end
  end

  assign high_sum = {1'b0, phase_high} + {1'b0, frequency[31:16]} + {16'd0, carry};

  assign step_early = high_pending && high_sum[16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_high <= '0;
      high_pending <= 1'b0;
      step <= 1'b0;
    end else if (restart) begin
      phase_high <= '0;
      high_pending <= 1'b0;
      step <= 1'b0;
    end else begin
      high_pending <= advance;
      step <= step_early;
      if (high_pending) begin
        phase_high <= high_sum[15:0];
      end
    end
  end

endmodule
