// Scan shift phase, one of four core clock groups per test_clk edge
module shift_phase (
  input  logic       test_clk,
  input  logic       rst_n,
  input  logic       scan_en,
  output logic [1:0] phase
);

  // No reset synchronizer here. The phase only matters in test_mode, where every reset
  // comes straight from the rst_n pad.
  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd0;
    end else if (scan_en) begin
      phase <= phase + 2'd1;
    end
  end

endmodule
