// Host byte transmitter: 16-byte FIFO from the core, host_clk read side on the pins
module host_tx (
  input  logic       host_clk,
  input  logic       host_rst_n,
  output logic [7:0] host_tx_data,
  output logic       host_tx_valid,
  input  logic       host_tx_ready,
  input  logic       clk,
  input  logic       rst_n,
  input  logic       tx_valid,
  input  logic [7:0] tx_data,
  output logic       tx_ready
);

  // host_tx_data and host_tx_valid come straight from the FIFO output register
  async_fifo #(
    .WIDTH      (8),
    .DEPTH_LOG2 (4)
  ) u_fifo (
    .wr_clk   (clk),
    .wr_rst_n (rst_n),
    .wr_valid (tx_valid),
    .wr_ready (tx_ready),
    .wr_data  (tx_data),
    .rd_clk   (host_clk),
    .rd_rst_n (host_rst_n),
    .rd_valid (host_tx_valid),
    .rd_ready (host_tx_ready),
    .rd_data  (host_tx_data)
  );

endmodule
