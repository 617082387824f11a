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
  output logic [9:0]         best_delay,
  output logic [15:0]        best_norm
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

  // magnitudes
  logic [27:0] abs_i;
  logic [27:0] abs_q;
  logic [19:0] shifted_i;
  logic [19:0] shifted_q;
  logic [15:0] magnitude_i_q;
  logic [15:0] magnitude_q_q;
  logic        keep_1_q;
  logic        last_1_q;
  logic [9:0]  delay_1_q;
  logic [15:0] norm_1_q;

  assign abs_i = sum_i[27] ? 28'(-sum_i) : sum_i;
  assign abs_q = sum_q[27] ? 28'(-sum_q) : sum_q;
  assign shifted_i = 20'(abs_i >> 8);
  assign shifted_q = 20'(abs_q >> 8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_i_q <= '0;
      magnitude_q_q <= '0;
      keep_1_q <= 1'b0;
      last_1_q <= 1'b0;
      delay_1_q <= '0;
      norm_1_q <= '0;
    end else if (clear) begin
      keep_1_q <= 1'b0;
      last_1_q <= 1'b0;
    end else begin
      magnitude_i_q <= (shifted_i[19:16] != 4'd0) ? 16'hFFFF : shifted_i[15:0];
      magnitude_q_q <= (shifted_q[19:16] != 4'd0) ? 16'hFFFF : shifted_q[15:0];
      keep_1_q <= keep_pipe_q[1];
      last_1_q <= last_pipe_q[1];
      delay_1_q <= delay_pipe_q[1];
      norm_1_q <= norm_pipe_q[1];
    end
  end

  // squares
  logic [31:0] square_i_q;
  logic [31:0] square_q_q;
  logic        keep_2_q;
  logic        last_2_q;
  logic [9:0]  delay_2_q;
  logic [15:0] norm_2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_i_q <= '0;
      square_q_q <= '0;
      keep_2_q <= 1'b0;
      last_2_q <= 1'b0;
      delay_2_q <= '0;
      norm_2_q <= '0;
    end else if (clear) begin
      keep_2_q <= 1'b0;
      last_2_q <= 1'b0;
    end else begin
      square_i_q <= magnitude_i_q * magnitude_i_q;
      square_q_q <= magnitude_q_q * magnitude_q_q;
      keep_2_q <= keep_1_q;
      last_2_q <= last_1_q;
      delay_2_q <= delay_1_q;
      norm_2_q <= norm_1_q;
    end
  end

  // power
  logic [32:0] power_sum;
  logic [15:0] power_3_q;
  logic        keep_3_q;
  logic        last_3_q;
  logic [9:0]  delay_3_q;
  logic [15:0] norm_3_q;

  assign power_sum = {1'b0, square_i_q} + {1'b0, square_q_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_3_q <= '0;
      keep_3_q <= 1'b0;
      last_3_q <= 1'b0;
      delay_3_q <= '0;
      norm_3_q <= '0;
    end else if (clear) begin
      keep_3_q <= 1'b0;
      last_3_q <= 1'b0;
    end else begin
      power_3_q <= power_sum[32] ? 16'hFFFF : 16'(power_sum >> 16);
      keep_3_q <= keep_2_q;
      last_3_q <= last_2_q;
      delay_3_q <= delay_2_q;
      norm_3_q <= norm_2_q;
    end
  end

  // cross products against the best of the same parity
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
  logic [31:0]      cross_new_q;
  logic [31:0]      cross_best_q;
  logic             keep_4_q;
  logic             last_4_q;
  logic             merge_4_q;
  logic [9:0]       delay_4_q;
  logic [15:0]      power_4_q;
  logic [15:0]      norm_4_q;

  assign parity = delay_3_q[0];

  always_comb begin
    if (merging_q) begin
      left_a = best_power_q[1];
      left_b = best_norm_q[0];
      right_a = best_power_q[0];
      right_b = best_norm_q[1];
    end else begin
      left_a = power_3_q;
      left_b = best_norm_q[parity];
      right_a = best_power_q[parity];
      right_b = norm_3_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cross_new_q <= '0;
      cross_best_q <= '0;
      keep_4_q <= 1'b0;
      last_4_q <= 1'b0;
      merge_4_q <= 1'b0;
      delay_4_q <= '0;
      power_4_q <= '0;
      norm_4_q <= '0;
    end else if (clear) begin
      keep_4_q <= 1'b0;
      last_4_q <= 1'b0;
      merge_4_q <= 1'b0;
    end else begin
      cross_new_q <= left_a * left_b;
      cross_best_q <= right_a * right_b;
      keep_4_q <= keep_3_q;
      last_4_q <= last_3_q;
      merge_4_q <= merging_q;
      delay_4_q <= delay_3_q;
      power_4_q <= power_3_q;
      norm_4_q <= norm_3_q;
    end
  end

  // compare and keep
  logic parity_4;
  logic replace;
  logic odd_wins;
  logic done_q;
  logic found_q;
  logic [9:0]  result_delay_q;
  logic [15:0] result_norm_q;

  assign parity_4 = delay_4_q[0];
  assign replace = keep_4_q && (!best_valid_q[parity_4] || (cross_new_q > cross_best_q));

  always_comb begin
    if (!best_valid_q[1]) begin
      odd_wins = 1'b0;
    end else if (!best_valid_q[0]) begin
      odd_wins = 1'b1;
    end else if (cross_new_q > cross_best_q) begin
      odd_wins = 1'b1;
    end else if (cross_new_q == cross_best_q) begin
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
      result_norm_q <= '0;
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
        best_valid_q[parity_4] <= 1'b1;
        best_delay_q[parity_4] <= delay_4_q;
        best_power_q[parity_4] <= power_4_q;
        best_norm_q[parity_4] <= norm_4_q;
      end
      if (last_4_q) begin
        merging_q <= 1'b1;
      end
      if (merge_4_q) begin
        done_q <= 1'b1;
        found_q <= best_valid_q[0] | best_valid_q[1];
        result_delay_q <= best_delay_q[odd_wins];
        result_norm_q <= best_norm_q[odd_wins];
      end
    end
  end

  assign done = done_q;
  assign found = found_q;
  assign best_delay = result_delay_q;
  assign best_norm = result_norm_q;

endmodule
