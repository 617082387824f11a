// Dual-clock FIFO with Gray-coded pointers and a reset handshake between its two sides.
// A side in reset raises a hold flag and keeps it until the other side has echoed it back, so
// even a reset pulse shorter than the other clock's period clears both sides. The write side
// clears while either hold flag is visible to it. The read side also waits for the echo of its
// own hold to fall, so that it never compares its cleared pointer with a write pointer from before
// the clear. Read data comes from an output register.
module async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH_LOG2 = 3
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam logic [DEPTH_LOG2:0] FULL_MASK = (DEPTH_LOG2 + 1)'(3) << (DEPTH_LOG2 - 1);

  logic [WIDTH-1:0] storage [DEPTH];

  logic                wr_hold;
  logic                wr_hold_echo;
  logic                rd_hold_seen;
  logic                wr_clear;
  logic                push;
  logic                full_next;
  logic [DEPTH_LOG2:0] wr_pointer;
  logic [DEPTH_LOG2:0] wr_pointer_next;
  logic [DEPTH_LOG2:0] wr_gray;
  logic [DEPTH_LOG2:0] wr_gray_next;
  logic [DEPTH_LOG2:0] rd_gray_sync;

  logic                rd_hold;
  logic                rd_hold_echo;
  logic                wr_hold_seen;
  logic                rd_clear;
  logic                empty;
  logic                load;
  logic [DEPTH_LOG2:0] rd_pointer;
  logic [DEPTH_LOG2:0] rd_pointer_next;
  logic [DEPTH_LOG2:0] rd_gray;
  logic [DEPTH_LOG2:0] wr_gray_sync;

  // reset handshake, write side
  bit_sync #(.RESET_VALUE(1'b1)) u_rd_hold_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_hold),
    .q     (rd_hold_seen)
  );

  bit_sync #(.RESET_VALUE(1'b0)) u_wr_echo_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (wr_hold_seen),
    .q     (wr_hold_echo)
  );

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_hold <= 1'b1;
    end else if (wr_hold_echo) begin
      wr_hold <= 1'b0;
    end
  end

  assign wr_clear = wr_hold || rd_hold_seen;

  // write pointer
  for (genvar i = 0; i <= DEPTH_LOG2; i++) begin : g_rd_gray_sync
    bit_sync u_sync (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (rd_gray[i]),
      .q     (rd_gray_sync[i])
    );
  end

  assign push = wr_valid && wr_ready;
  assign wr_pointer_next = wr_pointer + (DEPTH_LOG2 + 1)'(push);
  assign wr_gray_next = wr_pointer_next ^ (wr_pointer_next >> 1);
  assign full_next = wr_gray_next == (rd_gray_sync ^ FULL_MASK);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_pointer <= '0;
      wr_gray <= '0;
      wr_ready <= 1'b0;
    end else if (wr_clear) begin
      wr_pointer <= '0;
      wr_gray <= '0;
      wr_ready <= 1'b0;
    end else begin
      wr_pointer <= wr_pointer_next;
      wr_gray <= wr_gray_next;
      wr_ready <= !full_next;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (push) begin
      storage[wr_pointer[DEPTH_LOG2-1:0]] <= wr_data;
    end
  end

  // reset handshake, read side
  bit_sync #(.RESET_VALUE(1'b1)) u_wr_hold_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_hold),
    .q     (wr_hold_seen)
  );

  bit_sync #(.RESET_VALUE(1'b0)) u_rd_echo_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (rd_hold_seen),
    .q     (rd_hold_echo)
  );

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_hold <= 1'b1;
    end else if (rd_hold_echo) begin
      rd_hold <= 1'b0;
    end
  end

  assign rd_clear = rd_hold || rd_hold_echo || wr_hold_seen;

  // read pointer and output register
  for (genvar i = 0; i <= DEPTH_LOG2; i++) begin : g_wr_gray_sync
    bit_sync u_sync (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (wr_gray[i]),
      .q     (wr_gray_sync[i])
    );
  end

  assign empty = rd_gray == wr_gray_sync;
  assign load = !empty && (rd_ready || !rd_valid);
  assign rd_pointer_next = rd_pointer + 1'b1;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_pointer <= '0;
      rd_gray <= '0;
      rd_valid <= 1'b0;
      rd_data <= '0;
    end else if (rd_clear) begin
      rd_pointer <= '0;
      rd_gray <= '0;
      rd_valid <= 1'b0;
    end else if (load) begin
      rd_pointer <= rd_pointer_next;
      rd_gray <= rd_pointer_next ^ (rd_pointer_next >> 1);
      rd_valid <= 1'b1;
      rd_data <= storage[rd_pointer[DEPTH_LOG2-1:0]];
    end else if (rd_ready) begin
      rd_valid <= 1'b0;
    end
  end

endmodule
