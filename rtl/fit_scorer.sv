// Candidate scorer. It keeps the d with the largest |c|^2 / n by comparing
// 16-bit powers and norms crosswise. Even and odd d keep separate bests so
// that each compare has two cycles; the two are merged after the last one.
module fit_scorer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               start,
  input  logic               candidate_valid,
  input  logic               candidate_keep,
  input  logic [9:0]         candidate_delay,
  input  logic [15:0]        candidate_norm,
  input  logic               candidate_last,
  input  logic [27:0]        sum_i,
  input  logic [27:0]        sum_q,
  output logic               done,
  output logic               found,
  output logic [9:0]         best_delay
);

  // metadata to meet the correlator's two stages
  logic [1:0]       keep_pipe_q;
  logic [1:0]       last_pipe_q;
  logic [1:0][9:0]  delay_pipe_q;
  logic [1:0][15:0] norm_pipe_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      keep_pipe_q <= '0;
      last_pipe_q <= '0;
      delay_pipe_q <= '0;
      norm_pipe_q <= '0;
    end else if (clear) begin
      keep_pipe_q <= '0;
      last_pipe_q <= '0;
    end else begin
      keep_pipe_q <= {keep_pipe_q[0], candidate_valid & candidate_keep};
      last_pipe_q <= {last_pipe_q[0], candidate_last};
      delay_pipe_q <= {delay_pipe_q[0], candidate_delay};
      norm_pipe_q <= {norm_pipe_q[0], candidate_norm};
    end
  end

  // power
  logic [27:0] abs_i;
  logic [27:0] abs_q;
  logic [19:0] shifted_i;
  logic [19:0] shifted_q;
  logic [15:0] magnitude_i;
  logic [15:0] magnitude_q;
  logic [32:0] power_sum;
  logic [15:0] power_1_q;
  logic        keep_1_q;
  logic        last_1_q;
  logic [9:0]  delay_1_q;
  logic [15:0] norm_1_q;

  assign abs_i = sum_i[27] ? 28'(-sum_i) : sum_i;
  assign abs_q = sum_q[27] ? 28'(-sum_q) : sum_q;
  assign shifted_i = 20'(abs_i >> 8);
  assign shifted_q = 20'(abs_q >> 8);
  assign magnitude_i = (shifted_i[19:16] != 4'd0) ? 16'hFFFF : shifted_i[15:0];
  assign magnitude_q = (shifted_q[19:16] != 4'd0) ? 16'hFFFF : shifted_q[15:0];
  assign power_sum = 33'(magnitude_i * magnitude_i) + 33'(magnitude_q * magnitude_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_1_q <= '0;
      keep_1_q <= 1'b0;
      last_1_q <= 1'b0;
      delay_1_q <= '0;
      norm_1_q <= '0;
    end else if (clear) begin
      keep_1_q <= 1'b0;
      last_1_q <= 1'b0;
    end else begin
      power_1_q <= power_sum[32] ? 16'hFFFF : 16'(power_sum >> 16);
      keep_1_q <= keep_pipe_q[1];
      last_1_q <= last_pipe_q[1];
      delay_1_q <= delay_pipe_q[1];
      norm_1_q <= norm_pipe_q[1];
    end
  end

  // Cross products against the best of the same parity. Only the sign of
  // their difference and whether it is zero are kept.
  logic [1:0]       best_valid_q;
  logic [1:0][9:0]  best_delay_q;
  logic [1:0][15:0] best_power_q;
  logic [1:0][15:0] best_norm_q;
  logic             merging_q;
  logic             parity;
  logic [15:0]      left_a;
  logic [15:0]      left_b;
  logic [15:0]      right_a;
  logic [15:0]      right_b;
  logic [32:0]      cross_difference;
  logic             greater_q;
  logic             equal_q;
  logic             keep_2_q;
  logic             last_2_q;
  logic             merge_2_q;
  logic [9:0]       delay_2_q;
  logic [15:0]      power_2_q;
  logic [15:0]      norm_2_q;

  assign parity = delay_1_q[0];
  assign cross_difference = 33'(left_a * left_b) - 33'(right_a * right_b);

  always_comb begin
    if (merging_q) begin
      left_a = best_power_q[1];
      left_b = best_norm_q[0];
      right_a = best_power_q[0];
      right_b = best_norm_q[1];
    end else begin
      left_a = power_1_q;
      left_b = best_norm_q[parity];
      right_a = best_power_q[parity];
      right_b = norm_1_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      greater_q <= 1'b0;
      equal_q <= 1'b0;
      keep_2_q <= 1'b0;
      last_2_q <= 1'b0;
      merge_2_q <= 1'b0;
      delay_2_q <= '0;
      power_2_q <= '0;
      norm_2_q <= '0;
    end else if (clear) begin
      keep_2_q <= 1'b0;
      last_2_q <= 1'b0;
      merge_2_q <= 1'b0;
    end else begin
      greater_q <= !cross_difference[32] && (cross_difference != '0);
      equal_q <= cross_difference == '0;
      keep_2_q <= keep_1_q;
      last_2_q <= last_1_q;
      merge_2_q <= merging_q;
      delay_2_q <= delay_1_q;
      power_2_q <= power_1_q;
      norm_2_q <= norm_1_q;
    end
  end

  // compare and keep
  logic parity_2;
  logic replace;
  logic odd_wins;
  logic done_q;
  logic found_q;
  logic [9:0]  result_delay_q;

  assign parity_2 = delay_2_q[0];
  assign replace = keep_2_q && (!best_valid_q[parity_2] || greater_q);

  always_comb begin
    if (!best_valid_q[1]) begin
      odd_wins = 1'b0;
    end else if (!best_valid_q[0]) begin
      odd_wins = 1'b1;
    end else if (greater_q) begin
      odd_wins = 1'b1;
    end else if (equal_q) begin
      odd_wins = best_delay_q[1] < best_delay_q[0];
    end else begin
      odd_wins = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid_q <= '0;
      best_delay_q <= '0;
      best_power_q <= '0;
      best_norm_q <= '0;
      merging_q <= 1'b0;
      done_q <= 1'b0;
      found_q <= 1'b0;
      result_delay_q <= '0;
    end else if (clear) begin
      best_valid_q <= '0;
      merging_q <= 1'b0;
      done_q <= 1'b0;
      found_q <= 1'b0;
    end else begin
      done_q <= 1'b0;
      merging_q <= 1'b0;
      if (start) begin
        best_valid_q <= '0;
      end else if (replace) begin
        best_valid_q[parity_2] <= 1'b1;
        best_delay_q[parity_2] <= delay_2_q;
        best_power_q[parity_2] <= power_2_q;
        best_norm_q[parity_2] <= norm_2_q;
      end
      if (last_2_q) begin
        merging_q <= 1'b1;
      end
      if (merge_2_q) begin
        done_q <= 1'b1;
        found_q <= best_valid_q[0] | best_valid_q[1];
        result_delay_q <= best_delay_q[odd_wins];
      end
    end
  end

  assign done = done_q;
  assign found = found_q;
  assign best_delay = result_delay_q;

endmodule
