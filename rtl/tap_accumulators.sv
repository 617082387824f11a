// Nine complex tap accumulators and their dump registers, all on gated clocks.
// Each tap has one adder, shared by its Q and I accumulators: Q adds on the
// cycle after the sample strobe and I on the cycle after that, adding the
// mixer output negated where the tap's chip is 1. At an epoch end each sum
// also goes to its dump register, and the next add starts from zero
// (zero_base), which is how we clear the accumulators.
module tap_accumulators
  import medll_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 add_q,
  input  logic                 add_i,
  input  logic                 zero_base,
  input  logic                 dump_load_q,
  input  logic                 dump_load_i,
  input  logic [NUM_TAPS-1:0]  chips,
  input  logic signed [4:0]    mix_i,
  input  logic signed [4:0]    mix_q,
  input  logic [3:0]           dump_tap,
  output logic [ACC_WIDTH-1:0] dump_i,
  output logic [ACC_WIDTH-1:0] dump_q
);

  logic accumulator_i_clk;
  logic accumulator_q_clk;
  logic dump_i_clk;
  logic dump_q_clk;

  logic signed [4:0] mix;
  logic signed [4:0] negated;

  logic [NUM_TAPS-1:0][ACC_WIDTH-1:0] accumulator_i;
  logic [NUM_TAPS-1:0][ACC_WIDTH-1:0] accumulator_q;
  logic [NUM_TAPS-1:0][ACC_WIDTH-1:0] sum;
  logic [NUM_TAPS-1:0][ACC_WIDTH-1:0] held_i;
  logic [NUM_TAPS-1:0][ACC_WIDTH-1:0] held_q;

  // clock gates
  clock_gate u_accumulator_i_gate (
    .clk         (clk),
    .enable      (add_i),
    .test_enable (scan_en),
    .gated_clk   (accumulator_i_clk)
  );

  clock_gate u_accumulator_q_gate (
    .clk         (clk),
    .enable      (add_q),
    .test_enable (scan_en),
    .gated_clk   (accumulator_q_clk)
  );

  clock_gate u_dump_i_gate (
    .clk         (clk),
    .enable      (dump_load_i),
    .test_enable (scan_en),
    .gated_clk   (dump_i_clk)
  );

  clock_gate u_dump_q_gate (
    .clk         (clk),
    .enable      (dump_load_q),
    .test_enable (scan_en),
    .gated_clk   (dump_q_clk)
  );

  // shared adders
  assign mix = add_q ? mix_q : mix_i;
  assign negated = -mix;

  for (genvar tap = 0; tap < NUM_TAPS; tap++) begin : g_tap
    logic signed [4:0] term;
    logic [ACC_WIDTH-1:0] current;
    logic [ACC_WIDTH-1:0] base;

    assign term = chips[tap] ? negated : mix;
    assign current = add_q ? accumulator_q[tap] : accumulator_i[tap];
    assign base = zero_base ? '0 : current;
    assign sum[tap] = base + ACC_WIDTH'(term);
  end

  // accumulators
  always_ff @(posedge accumulator_i_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_i <= '0;
    end else begin
      accumulator_i <= sum;
    end
  end

  always_ff @(posedge accumulator_q_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_q <= '0;
    end else begin
      accumulator_q <= sum;
    end
  end

  // dump registers
  always_ff @(posedge dump_i_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_i <= '0;
    end else begin
      held_i <= sum;
    end
  end

  always_ff @(posedge dump_q_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_q <= '0;
    end else begin
      held_q <= sum;
    end
  end

  // read mux for the dump writer
  always_comb begin
    dump_i = '0;
    dump_q = '0;
    for (int tap = 0; tap < NUM_TAPS; tap++) begin
      if (dump_tap == 4'(tap)) begin
        dump_i = held_i[tap];
        dump_q = held_q[tap];
      end
    end
  end

endmodule
