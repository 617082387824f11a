// Two stitched scan chains for the scan shift check: chain 0 in group 0, chain 2 in group 1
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
  wire clk_core;
  wire rst_n_core;
  wire test_clk_core;
  wire test_mode_core;
  wire scan_en_core;
  wire scan_in_0;
  wire scan_in_2;
  wire low;
  wire core_clk;
  wire phase0;
  wire phase1;
  wire phase0_next;
  wire phase1_next;
  wire phase0_and_shift;
  wire shifting;
  wire not_shifting;
  wire phase1_n;
  wire group0_phase;
  wire group1_phase;
  wire group0_enable;
  wire group1_enable;
  wire clk_g0;
  wire clk_g1;
  wire clk_g1_late;
  wire chain0_q0;
  wire chain0_q1;
  wire chain0_q1_hold;
  wire chain0_q2;
  wire chain2_q0;
  wire chain2_q1;
  wire chain2_q1_n;
  wire chain2_q2;
  wire chain2_q3;
  wire mix0;
  wire mix1;
  wire mix2;
  wire mix2_buffered;

  // pads
  sg13g2_IOPadIn u_pad_clk (
    .pad(clk),
    .p2c(clk_core)
  );
  sg13g2_IOPadIn u_pad_rst_n (
    .pad(rst_n),
    .p2c(rst_n_core)
  );
  sg13g2_IOPadIn u_pad_test_clk (
    .pad(test_clk),
    .p2c(test_clk_core)
  );
  sg13g2_IOPadIn u_pad_test_mode (
    .pad(test_mode),
    .p2c(test_mode_core)
  );
  sg13g2_IOPadIn u_pad_scan_en (
    .pad(scan_en),
    .p2c(scan_en_core)
  );
  sg13g2_IOPadIn u_pad_scan_in_0 (
    .pad(scan_in[0]),
    .p2c(scan_in_0)
  );
  sg13g2_IOPadIn u_pad_scan_in_2 (
    .pad(scan_in[2]),
    .p2c(scan_in_2)
  );
  sg13g2_IOPadOut16mA u_pad_scan_out_0 (
    .pad(scan_out[0]),
    .c2p(chain0_q2)
  );
  sg13g2_IOPadOut16mA u_pad_scan_out_2 (
    .pad(scan_out[2]),
    .c2p(chain2_q3)
  );
  sg13g2_tielo u_low (
    .L_LO(low)
  );
  assign scan_out[1] = low;
  assign scan_out[3] = low;
  assign scan_out[4] = low;
  assign scan_out[5] = low;
  assign scan_out[6] = low;
  assign scan_out[7] = low;
  assign tdo = low;
  assign fe_enable = low;
  assign host_rx_ready = low;
  assign host_tx_valid = low;
  assign host_tx_data = { low, low, low, low, low, low, low, low };

  // core clock, test_clk in test mode
  sg13g2_mux2_1 u_clk_mux (
    .X(core_clk),
    .A0(clk_core),
    .A1(test_clk_core),
    .S(test_mode_core)
  );

  // shift phase counter
  sg13g2_and2_1 u_shifting (
    .X(shifting),
    .A(test_mode_core),
    .B(scan_en_core)
  );
  sg13g2_xor2_1 u_phase0_next (
    .X(phase0_next),
    .A(phase0),
    .B(scan_en_core)
  );
  sg13g2_and2_1 u_phase0_and_shift (
    .X(phase0_and_shift),
    .A(phase0),
    .B(scan_en_core)
  );
  sg13g2_xor2_1 u_phase1_next (
    .X(phase1_next),
    .A(phase1),
    .B(phase0_and_shift)
  );
  sg13g2_dfrbpq_1 u_phase0_reg (
    .Q(phase0),
    .CLK(test_clk_core),
    .D(phase0_next),
    .RESET_B(rst_n_core)
  );
  sg13g2_dfrbpq_1 u_phase1_reg (
    .Q(phase1),
    .CLK(test_clk_core),
    .D(phase1_next),
    .RESET_B(rst_n_core)
  );

  // group clock gates, open in every phase outside shift
  sg13g2_inv_1 u_not_shifting (
    .Y(not_shifting),
    .A(shifting)
  );
  sg13g2_nor2_1 u_group0_phase (
    .Y(group0_phase),
    .A(phase0),
    .B(phase1)
  );
  sg13g2_inv_1 u_phase1_n (
    .Y(phase1_n),
    .A(phase1)
  );
  sg13g2_and2_1 u_group1_phase (
    .X(group1_phase),
    .A(phase0),
    .B(phase1_n)
  );
  sg13g2_or2_1 u_group0_enable (
    .X(group0_enable),
    .A(group0_phase),
    .B(not_shifting)
  );
  sg13g2_or2_1 u_group1_enable (
    .X(group1_enable),
    .A(group1_phase),
    .B(not_shifting)
  );
  sg13g2_slgcp_1 u_group_gate0 (
    .GCLK(clk_g0),
    .GATE(group0_enable),
    .CLK(core_clk),
    .SCE(low)
  );
  sg13g2_slgcp_1 u_group_gate1 (
    .GCLK(clk_g1),
    .GATE(group1_enable),
    .CLK(core_clk),
    .SCE(low)
  );
  sg13g2_buf_4 u_clk_g1_buffer (
    .X(clk_g1_late),
    .A(clk_g1)
  );

  // functional logic between the flops
  sg13g2_xor2_1 u_mix0 (
    .X(mix0),
    .A(chain0_q0),
    .B(chain2_q1)
  );
  sg13g2_xor2_1 u_mix1 (
    .X(mix1),
    .A(chain0_q2),
    .B(chain2_q3)
  );
  sg13g2_xor2_1 u_mix2 (
    .X(mix2),
    .A(chain0_q1),
    .B(chain2_q2)
  );
  sg13g2_buf_1 u_mix2_buffer (
    .X(mix2_buffered),
    .A(mix2)
  );

  // chain 0, group 0, with a hold buffer in it
  sg13g2_sdfrbpq_1 u_chain0_0 (
    .Q(chain0_q0),
    .CLK(clk_g0),
    .D(mix1),
    .RESET_B(rst_n_core),
    .SCD(scan_in_0),
    .SCE(scan_en_core)
  );
  sg13g2_sdfrbpq_1 u_chain0_1 (
    .Q(chain0_q1),
    .CLK(clk_g0),
    .D(mix0),
    .RESET_B(rst_n_core),
    .SCD(chain0_q0),
    .SCE(scan_en_core)
  );
  sg13g2_buf_1 u_hold_chain0 (
    .X(chain0_q1_hold),
    .A(chain0_q1)
  );
  sg13g2_sdfrbpq_1 u_chain0_2 (
    .Q(chain0_q2),
    .CLK(clk_g0),
    .D(mix2_buffered),
    .RESET_B(rst_n_core),
    .SCD(chain0_q1_hold),
    .SCE(scan_en_core)
  );

  // chain 2, group 1, inverted once, its second half behind a clock buffer
  sg13g2_sdfrbpq_1 u_chain2_0 (
    .Q(chain2_q0),
    .CLK(clk_g1),
    .D(mix0),
    .RESET_B(rst_n_core),
    .SCD(scan_in_2),
    .SCE(scan_en_core)
  );
  sg13g2_sdfrbpq_1 u_chain2_1 (
    .Q(chain2_q1),
    .CLK(clk_g1),
    .D(chain0_q2),
    .RESET_B(rst_n_core),
    .SCD(chain2_q0),
    .SCE(scan_en_core)
  );
  sg13g2_inv_1 u_chain2_invert (
    .Y(chain2_q1_n),
    .A(chain2_q1)
  );
  sg13g2_sdfrbpq_1 u_chain2_2 (
    .Q(chain2_q2),
    .CLK(clk_g1_late),
    .D(mix2_buffered),
    .RESET_B(rst_n_core),
    .SCD(chain2_q1_n),
    .SCE(scan_en_core)
  );
  sg13g2_sdfrbpq_1 u_chain2_3 (
    .Q(chain2_q3),
    .CLK(clk_g1_late),
    .D(mix1),
    .RESET_B(rst_n_core),
    .SCD(chain2_q2),
    .SCE(scan_en_core)
  );
endmodule
