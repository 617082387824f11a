// Carrier phase accumulator, with the octant taken before the add.
// The add is split into halves with a registered carry: the low half adds on
// the strobe cycle and the high half on the next. Strobes are at least two
// cycles apart, so the whole phase is up to date for the next sample.
module carrier_nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        advance,
  input  logic [31:0] frequency,
  output logic [2:0]  octant
);

  logic [15:0] phase_low;
  logic [15:0] phase_high;
  logic        carry;
  logic        high_pending;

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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_high <= '0;
      high_pending <= 1'b0;
    end else if (restart) begin
      phase_high <= '0;
      high_pending <= 1'b0;
    end else begin
      high_pending <= advance;
      if (high_pending) begin
        phase_high <= phase_high + frequency[31:16] + {15'd0, carry};
      end
    end
  end

  assign octant = phase_high[15:13];

endmodule
