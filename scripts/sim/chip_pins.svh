// The chip's ports as bench signals and the chip itself, for the benches that drive it
// from its pins with test_mode and scan_en low; included inside a bench module.
  logic clk = 1'b0;
  logic sample_clk = 1'b0;
  logic host_clk = 1'b0;
  logic test_clk = 1'b0;
  logic tck = 1'b0;

  logic rst_n = 1'b0;
  logic sample_rst_n = 1'b0;
  logic host_rst_n = 1'b0;
  logic trst_n = 1'b0;

  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic [1:0] sample_i = 2'b00;
  logic [1:0] sample_q = 2'b00;
  logic sample_sync = 1'b0;
  logic [3:0] host_rx_data = 4'h0;
  logic host_rx_valid = 1'b0;
  logic host_tx_ready = 1'b1;

  wire tdo;
  wire [7:0] scan_out;
  wire fe_enable;
  wire host_rx_ready;
  wire [7:0] host_tx_data;
  wire host_tx_valid;

  medll_chip dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_clk(test_clk),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .trst_n(trst_n),
    .scan_out(scan_out),
    .scan_in(8'h00),
    .sample_clk(sample_clk),
    .sample_i(sample_i),
    .sample_q(sample_q),
    .sample_sync(sample_sync),
    .sample_rst_n(sample_rst_n),
    .fe_enable(fe_enable),
    .host_clk(host_clk),
    .host_rst_n(host_rst_n),
    .host_rx_data(host_rx_data),
    .host_rx_valid(host_rx_valid),
    .host_rx_ready(host_rx_ready),
    .host_tx_data(host_tx_data),
    .host_tx_valid(host_tx_valid),
    .host_tx_ready(host_tx_ready)
  );

