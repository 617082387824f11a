// Sample capture in sample_clk and its crossing into the core clock.
// Samples are registered at the pins and written into the 8-entry FIFO on
// every sample_clk edge. The core side pops at most every other cycle, so
// channels always see strobes at least two cycles apart. At 40.96 MHz against
// 100 MHz the FIFO still drains faster than it fills.
module sample_port (
  input  logic       sample_clk,
  input  logic       sample_rst_n,
  input  logic       clk,
  input  logic       core_rst_n,
  input  logic       test_mode,
  input  logic [1:0] sample_i,
  input  logic [1:0] sample_q,
  input  logic       sample_sync,
  output logic       sample_strobe,
  output logic [1:0] sample_i_core,
  output logic [1:0] sample_q_core,
  output logic       sample_sync_core,
  output logic       sample_domain_in_reset,
  output logic       sample_gap,
  output logic       sample_overflow
);

  logic       sample_domain_rst_n;
  logic [1:0] captured_i;
  logic [1:0] captured_q;
  logic       captured_sync;
  logic       captured_valid;
  logic       write_ready;
  logic       streaming;
  logic       dropped;

  logic       read_valid;
  logic       read_ready;
  logic [5:0] read_data;
  logic       pop;
  logic [6:0] idle_cycles;

  reset_sync u_sample_reset_sync (
    .clk       (sample_clk),
    .rst_n_in  (sample_rst_n),
    .test_mode (test_mode),
    .rst_n_out (sample_domain_rst_n)
  );

  // sample_clk side
  always_ff @(posedge sample_clk or negedge sample_domain_rst_n) begin
    if (!sample_domain_rst_n) begin
      captured_i <= '0;
      captured_q <= '0;
      captured_sync <= 1'b0;
      captured_valid <= 1'b0;
    end else begin
      captured_i <= sample_i;
      captured_q <= sample_q;
      captured_sync <= sample_sync;
      captured_valid <= 1'b1;
    end
  end

  // A sample that finds the FIFO full or the core side in reset is lost, and
  // the next one written carries bit 5 so that the core can flag the slip.
  // Samples refused before the first write after a reset do not count,
  // because the FIFO holds off both sides for a few cycles after any reset.
  always_ff @(posedge sample_clk or negedge sample_domain_rst_n) begin
    if (!sample_domain_rst_n) begin
      streaming <= 1'b0;
      dropped <= 1'b0;
    end else if (captured_valid) begin
      streaming <= streaming || write_ready;
      dropped <= streaming && !write_ready;
    end
  end

  async_fifo #(
    .WIDTH      (6),
    .DEPTH_LOG2 (3)
  ) u_sample_fifo (
    .wr_clk   (sample_clk),
    .wr_rst_n (sample_domain_rst_n),
    .wr_valid (captured_valid),
    .wr_ready (write_ready),
    .wr_data  ({dropped, captured_sync, captured_q, captured_i}),
    .rd_clk   (clk),
    .rd_rst_n (core_rst_n),
    .rd_valid (read_valid),
    .rd_ready (read_ready),
    .rd_data  (read_data)
  );

  // core side
  assign read_ready = !sample_strobe;
  assign pop = read_valid && read_ready;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sample_strobe <= 1'b0;
      sample_overflow <= 1'b0;
    end else begin
      sample_strobe <= pop;
      sample_overflow <= pop && read_data[5];
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sample_i_core <= '0;
      sample_q_core <= '0;
      sample_sync_core <= 1'b0;
    end else if (pop) begin
      sample_i_core <= read_data[1:0];
      sample_q_core <= read_data[3:2];
      sample_sync_core <= read_data[4];
    end
  end

  bit_sync #(
    .RESET_VALUE (1'b1)
  ) u_reset_level_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (!sample_domain_rst_n),
    .q     (sample_domain_in_reset)
  );

  // gap detection: level from the 64th cycle without a sample
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      idle_cycles <= '0;
    end else if (sample_strobe) begin
      idle_cycles <= '0;
    end else if (!idle_cycles[6]) begin
      idle_cycles <= idle_cycles + 7'd1;
    end
  end

  assign sample_gap = idle_cycles[6];

endmodule
