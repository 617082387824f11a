// Bad input for the four-state check: host_rx_ready toggles in a flop whose reset is tied off
module medll_chip(clk, rst_n, test_clk, test_mode, scan_en, tck, tms, tdi,
    tdo, trst_n, scan_out, sample_clk, sample_i, sample_q, sample_sync, sample_rst_n,
    fe_enable, host_clk, host_rst_n, host_rx_data, host_rx_valid, host_rx_ready, host_tx_data, host_tx_valid,
    host_tx_ready, scan_in);
  input clk;
  input rst_n;
  input test_clk;
  input test_mode;
  input scan_en;
  input tck;
  input tms;
  input tdi;
  output tdo;
  input trst_n;
  output [7:0] scan_out;
  input sample_clk;
  input [1:0] sample_i;
  input [1:0] sample_q;
  input sample_sync;
  input sample_rst_n;
  output fe_enable;
  input host_clk;
  input host_rst_n;
  input [3:0] host_rx_data;
  input host_rx_valid;
  output host_rx_ready;
  output [7:0] host_tx_data;
  output host_tx_valid;
  input host_tx_ready;
  input [7:0] scan_in;
  wire low;
  wire high;
  wire ready_q;
  wire ready_d;
  wire valid_q;

  sg13g2_tielo u_low (
    .L_LO(low)
  );
  sg13g2_tiehi u_high (
    .L_HI(high)
  );

  sg13g2_dfrbpq_1 u_ready_reg (
    .Q(ready_q),
    .CLK(host_clk),
    .D(ready_d),
    .RESET_B(high)
  );
  sg13g2_inv_1 u_ready_toggle (
    .A(ready_q),
    .Y(ready_d)
  );
  sg13g2_dfrbpq_1 u_valid_reg (
    .Q(valid_q),
    .CLK(host_clk),
    .D(low),
    .RESET_B(host_rst_n)
  );

  sg13g2_IOPadOut16mA u_pad_host_rx_ready (
    .pad(host_rx_ready),
    .c2p(ready_q)
  );
  sg13g2_IOPadOut16mA u_pad_host_tx_valid (
    .pad(host_tx_valid),
    .c2p(valid_q)
  );
  sg13g2_IOPadOut16mA u_pad_fe_enable (
    .pad(fe_enable),
    .c2p(low)
  );
  sg13g2_IOPadTriOut16mA u_pad_tdo (
    .pad(tdo),
    .c2p(low),
    .c2p_en(low)
  );

  assign scan_out = 8'h00;
  assign host_tx_data = 8'h00;
endmodule
