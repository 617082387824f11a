// Reference read port: single reads for the solver, and the candidate stream
// of a scan with window clipping, separation and norm checks
module fit_reference_reader (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               single_enable,
  input  logic [9:0]         single_address,
  input  logic               scan_start,
  input  logic [9:0]         centre,
  input  logic [2:0]         window_code,
  input  logic [9:0]         other_delay_a,
  input  logic [9:0]         other_delay_b,
  input  logic [9:0]         table_lo,
  input  logic [9:0]         table_hi,
  input  logic [15:0]        norm_floor,
  input  logic [15:0]        reference_norm,
  output logic               ref_rd_en,
  output logic [9:0]         ref_rd_addr,
  output logic               candidate_valid,
  output logic               candidate_keep,
  output logic [9:0]         candidate_delay,
  output logic [15:0]        candidate_norm,
  output logic               candidate_last
);

  // minimum entries between two paths
  localparam logic [10:0] SEPARATION = 11'd26;

  logic        issuing_q;
  logic [9:0]  delay_q;
  logic [9:0]  high_q;
  logic        empty_q;
  logic [1:0]  valid_pipe_q;
  logic [1:0]  separated_pipe_q;
  logic [1:0]  last_pipe_q;
  logic [1:0][9:0] delay_pipe_q;
  logic [11:0] half_width;
  logic [11:0] low_wide;
  logic [11:0] high_wide;
  logic [11:0] low_clipped;
  logic [11:0] high_clipped;
  logic [10:0] distance_a;
  logic [10:0] distance_b;
  logic        separated;
  logic        issue_last;
  logic [15:0] floor_at_least_one;

  // window in 12-bit signed arithmetic so that it never wraps
  assign half_width = 12'd16 << window_code;
  assign low_wide = {2'b0, centre} - half_width;
  assign high_wide = {2'b0, centre} + half_width;

  always_comb begin
    if ($signed(low_wide) < $signed({2'b0, table_lo})) begin
      low_clipped = {2'b0, table_lo};
    end else begin
      low_clipped = low_wide;
    end
    if (high_wide > {2'b0, table_hi}) begin
      high_clipped = {2'b0, table_hi};
    end else begin
      high_clipped = high_wide;
    end
  end

  // separation from the other two paths
  assign distance_a = ({1'b0, delay_q} >= {1'b0, other_delay_a}) ? ({1'b0, delay_q} - {1'b0, other_delay_a}) : ({1'b0, other_delay_a} - {1'b0, delay_q});
  assign distance_b = ({1'b0, delay_q} >= {1'b0, other_delay_b}) ? ({1'b0, delay_q} - {1'b0, other_delay_b}) : ({1'b0, other_delay_b} - {1'b0, delay_q});
  assign separated = (distance_a >= SEPARATION) && (distance_b >= SEPARATION);
  assign issue_last = empty_q || (delay_q == high_q);

  // candidate stream
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing_q <= 1'b0;
      delay_q <= '0;
      high_q <= '0;
      empty_q <= 1'b0;
    end else if (clear) begin
      issuing_q <= 1'b0;
    end else begin
      if (scan_start) begin
        delay_q <= low_clipped[9:0];
        high_q <= high_clipped[9:0];
        empty_q <= $signed(low_clipped) > $signed(high_clipped);
      end
      if (scan_start) begin
        issuing_q <= 1'b1;
      end else if (issuing_q && issue_last) begin
        issuing_q <= 1'b0;
      end
      if (issuing_q && !issue_last) begin
        delay_q <= delay_q + 10'd1;
      end
    end
  end

  // metadata follows the two-cycle read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe_q <= '0;
      separated_pipe_q <= '0;
      last_pipe_q <= '0;
      delay_pipe_q <= '0;
    end else if (clear) begin
      valid_pipe_q <= '0;
      last_pipe_q <= '0;
    end else begin
      valid_pipe_q <= {valid_pipe_q[0], issuing_q && !empty_q};
      separated_pipe_q <= {separated_pipe_q[0], separated};
      last_pipe_q <= {last_pipe_q[0], issuing_q && issue_last};
      delay_pipe_q <= {delay_pipe_q[0], delay_q};
    end
  end

  assign floor_at_least_one = (norm_floor == 16'd0) ? 16'd1 : norm_floor;

  assign ref_rd_en = issuing_q ? !empty_q : single_enable;
  assign ref_rd_addr = issuing_q ? delay_q : single_address;
  assign candidate_valid = valid_pipe_q[1];
  assign candidate_keep = valid_pipe_q[1] && separated_pipe_q[1] && (reference_norm >= floor_at_least_one);
  assign candidate_delay = delay_pipe_q[1];
  assign candidate_norm = reference_norm;
  assign candidate_last = last_pipe_q[1];

endmodule
