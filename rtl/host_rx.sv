// Host nibble receiver: host_clk write side of the 16-nibble FIFO into the core
module host_rx (
  input  logic       host_clk,
  input  logic       host_rst_n,
  input  logic [3:0] host_rx_data,
  input  logic       host_rx_valid,
  output logic       host_rx_ready,
  input  logic       clk,
  input  logic       rst_n,
  output logic       rx_valid,
  output logic [3:0] rx_data,
  input  logic       rx_ready
);

  // host_rx_ready is a register in the FIFO, low while either side is in reset
  async_fifo #(
    .WIDTH      (4),
    .DEPTH_LOG2 (4)
  ) u_fifo (
    .wr_clk   (host_clk),
    .wr_rst_n (host_rst_n),
    .wr_valid (host_rx_valid),
    .wr_ready (host_rx_ready),
    .wr_data  (host_rx_data),
    .rd_clk   (clk),
    .rd_rst_n (rst_n),
    .rd_valid (rx_valid),
    .rd_ready (rx_ready),
    .rd_data  (rx_data)
  );

endmodule
