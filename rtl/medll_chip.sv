// Tarboro-MEDLL chip: pad ring around medll_core
module medll_chip (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       test_clk,
  input  wire       test_mode,
  input  wire       scan_en,
  input  wire       tck,
  input  wire       tms,
  input  wire       tdi,
  output wire       tdo,
  input  wire       trst_n,
  output wire [7:0] scan_out,
  input  wire       sample_clk,
  input  wire [1:0] sample_i,
  input  wire [1:0] sample_q,
  input  wire       sample_sync,
  input  wire       sample_rst_n,
  output wire       fe_enable,
  input  wire       host_clk,
  input  wire       host_rst_n,
  input  wire [3:0] host_rx_data,
  input  wire       host_rx_valid,
  output wire       host_rx_ready,
  output wire [7:0] host_tx_data,
  output wire       host_tx_valid,
  input  wire       host_tx_ready,
  input  wire [7:0] scan_in
);

  // core side of the pads
  logic       clk_core;
  logic       rst_n_core;
  logic       test_clk_core;
  logic       test_mode_core;
  logic       scan_en_core;
  logic       tck_core;
  logic       tms_core;
  logic       tdi_core;
  logic       tdo_core;
  logic       trst_n_core;
  logic [7:0] scan_out_core;
  logic       sample_clk_core;
  logic [1:0] sample_i_core;
  logic [1:0] sample_q_core;
  logic       sample_sync_core;
  logic       sample_rst_n_core;
  logic       fe_enable_core;
  logic       host_clk_core;
  logic       host_rst_n_core;
  logic [3:0] host_rx_data_core;
  logic       host_rx_valid_core;
  logic       host_rx_ready_core;
  logic [7:0] host_tx_data_core;
  logic       host_tx_valid_core;
  logic       host_tx_ready_core;
  logic [7:0] scan_in_core;
  logic       tdo_enable_core;

  // south side
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south ();

  pad_in u_pad_clk (
    .pad     (clk),
    .to_core (clk_core)
  );

  pad_in u_pad_rst_n (
    .pad     (rst_n),
    .to_core (rst_n_core)
  );

  pad_in u_pad_test_clk (
    .pad     (test_clk),
    .to_core (test_clk_core)
  );

  pad_in u_pad_test_mode (
    .pad     (test_mode),
    .to_core (test_mode_core)
  );

  pad_in u_pad_scan_en (
    .pad     (scan_en),
    .to_core (scan_en_core)
  );

  pad_in u_pad_tck (
    .pad     (tck),
    .to_core (tck_core)
  );

  pad_in u_pad_tms (
    .pad     (tms),
    .to_core (tms_core)
  );

  pad_in u_pad_tdi (
    .pad     (tdi),
    .to_core (tdi_core)
  );

  pad_tri_out u_pad_tdo (
    .from_core     (tdo_core),
    .output_enable (tdo_enable_core),
    .pad           (tdo)
  );

  pad_in u_pad_trst_n (
    .pad     (trst_n),
    .to_core (trst_n_core)
  );

  pad_out u_pad_scan_out_0 (
    .from_core (scan_out_core[0]),
    .pad       (scan_out[0])
  );

  pad_out u_pad_scan_out_1 (
    .from_core (scan_out_core[1]),
    .pad       (scan_out[1])
  );

  pad_out u_pad_scan_out_2 (
    .from_core (scan_out_core[2]),
    .pad       (scan_out[2])
  );

  pad_out u_pad_scan_out_3 (
    .from_core (scan_out_core[3]),
    .pad       (scan_out[3])
  );

  pad_out u_pad_scan_out_4 (
    .from_core (scan_out_core[4]),
    .pad       (scan_out[4])
  );

  pad_out u_pad_scan_out_5 (
    .from_core (scan_out_core[5]),
    .pad       (scan_out[5])
  );

  pad_out u_pad_scan_out_6 (
    .from_core (scan_out_core[6]),
    .pad       (scan_out[6])
  );

  pad_out u_pad_scan_out_7 (
    .from_core (scan_out_core[7]),
    .pad       (scan_out[7])
  );

  // west side
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west ();

  pad_in u_pad_sample_clk (
    .pad     (sample_clk),
    .to_core (sample_clk_core)
  );

  pad_in u_pad_sample_i_0 (
    .pad     (sample_i[0]),
    .to_core (sample_i_core[0])
  );

  pad_in u_pad_sample_i_1 (
    .pad     (sample_i[1]),
    .to_core (sample_i_core[1])
  );

  pad_in u_pad_sample_q_0 (
    .pad     (sample_q[0]),
    .to_core (sample_q_core[0])
  );

  pad_in u_pad_sample_q_1 (
    .pad     (sample_q[1]),
    .to_core (sample_q_core[1])
  );

  pad_in u_pad_sample_sync (
    .pad     (sample_sync),
    .to_core (sample_sync_core)
  );

  pad_in u_pad_sample_rst_n (
    .pad     (sample_rst_n),
    .to_core (sample_rst_n_core)
  );

  pad_out u_pad_fe_enable (
    .from_core (fe_enable_core),
    .pad       (fe_enable)
  );

  // east side
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east ();

  pad_in u_pad_host_clk (
    .pad     (host_clk),
    .to_core (host_clk_core)
  );

  pad_in u_pad_host_rst_n (
    .pad     (host_rst_n),
    .to_core (host_rst_n_core)
  );

  pad_in u_pad_host_rx_data_0 (
    .pad     (host_rx_data[0]),
    .to_core (host_rx_data_core[0])
  );

  pad_in u_pad_host_rx_data_1 (
    .pad     (host_rx_data[1]),
    .to_core (host_rx_data_core[1])
  );

  pad_in u_pad_host_rx_data_2 (
    .pad     (host_rx_data[2]),
    .to_core (host_rx_data_core[2])
  );

  pad_in u_pad_host_rx_data_3 (
    .pad     (host_rx_data[3]),
    .to_core (host_rx_data_core[3])
  );

  pad_in u_pad_host_rx_valid (
    .pad     (host_rx_valid),
    .to_core (host_rx_valid_core)
  );

  pad_out u_pad_host_rx_ready (
    .from_core (host_rx_ready_core),
    .pad       (host_rx_ready)
  );

  pad_out u_pad_host_tx_data_0 (
    .from_core (host_tx_data_core[0]),
    .pad       (host_tx_data[0])
  );

  pad_out u_pad_host_tx_data_1 (
    .from_core (host_tx_data_core[1]),
    .pad       (host_tx_data[1])
  );

  pad_out u_pad_host_tx_data_2 (
    .from_core (host_tx_data_core[2]),
    .pad       (host_tx_data[2])
  );

  pad_out u_pad_host_tx_data_3 (
    .from_core (host_tx_data_core[3]),
    .pad       (host_tx_data[3])
  );

  pad_out u_pad_host_tx_data_4 (
    .from_core (host_tx_data_core[4]),
    .pad       (host_tx_data[4])
  );

  pad_out u_pad_host_tx_data_5 (
    .from_core (host_tx_data_core[5]),
    .pad       (host_tx_data[5])
  );

  pad_out u_pad_host_tx_data_6 (
    .from_core (host_tx_data_core[6]),
    .pad       (host_tx_data[6])
  );

  pad_out u_pad_host_tx_data_7 (
    .from_core (host_tx_data_core[7]),
    .pad       (host_tx_data[7])
  );

  pad_out u_pad_host_tx_valid (
    .from_core (host_tx_valid_core),
    .pad       (host_tx_valid)
  );

  pad_in u_pad_host_tx_ready (
    .pad     (host_tx_ready),
    .to_core (host_tx_ready_core)
  );

  // north side
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north ();

  pad_in u_pad_scan_in_0 (
    .pad     (scan_in[0]),
    .to_core (scan_in_core[0])
  );

  pad_in u_pad_scan_in_1 (
    .pad     (scan_in[1]),
    .to_core (scan_in_core[1])
  );

  pad_in u_pad_scan_in_2 (
    .pad     (scan_in[2]),
    .to_core (scan_in_core[2])
  );

  pad_in u_pad_scan_in_3 (
    .pad     (scan_in[3]),
    .to_core (scan_in_core[3])
  );

  pad_in u_pad_scan_in_4 (
    .pad     (scan_in[4]),
    .to_core (scan_in_core[4])
  );

  pad_in u_pad_scan_in_5 (
    .pad     (scan_in[5]),
    .to_core (scan_in_core[5])
  );

  pad_in u_pad_scan_in_6 (
    .pad     (scan_in[6]),
    .to_core (scan_in_core[6])
  );

  pad_in u_pad_scan_in_7 (
    .pad     (scan_in[7]),
    .to_core (scan_in_core[7])
  );

  medll_core u_core (
    .clk           (clk_core),
    .rst_n         (rst_n_core),
    .test_clk      (test_clk_core),
    .test_mode     (test_mode_core),
    .scan_en       (scan_en_core),
    .scan_in       (scan_in_core),
    .scan_out      (scan_out_core),
    .tck           (tck_core),
    .trst_n        (trst_n_core),
    .tms           (tms_core),
    .tdi           (tdi_core),
    .tdo           (tdo_core),
    .tdo_enable    (tdo_enable_core),
    .sample_clk    (sample_clk_core),
    .sample_rst_n  (sample_rst_n_core),
    .sample_i      (sample_i_core),
    .sample_q      (sample_q_core),
    .sample_sync   (sample_sync_core),
    .fe_enable     (fe_enable_core),
    .host_clk      (host_clk_core),
    .host_rst_n    (host_rst_n_core),
    .host_rx_data  (host_rx_data_core),
    .host_rx_valid (host_rx_valid_core),
    .host_rx_ready (host_rx_ready_core),
    .host_tx_data  (host_tx_data_core),
    .host_tx_valid (host_tx_valid_core),
    .host_tx_ready (host_tx_ready_core)
  );

endmodule
