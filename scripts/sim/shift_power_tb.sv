// Random scan data shifted through the chip, dumped once the chains are full for the shift IR check
`timescale 1ns/10ps

module shift_power_tb;

  localparam int GROUPS = 4;
  localparam real HALF_PERIOD = 10.0;

  logic test_clk = 1'b0;
  logic rst_n = 1'b0;
  logic [7:0] scan_in = 8'h00;

  wire tdo;
  wire [7:0] scan_out;
  wire fe_enable;
  wire host_rx_ready;
  wire [7:0] host_tx_data;
  wire host_tx_valid;

  // The tester holds the functional clocks and the TAP still during shift.
  medll_chip dut (
    .clk(1'b0),
    .rst_n(rst_n),
    .test_clk(test_clk),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .tck(1'b0),
    .tms(1'b1),
    .tdi(1'b0),
    .tdo(tdo),
    .trst_n(1'b0),
    .scan_out(scan_out),
    .scan_in(scan_in),
    .sample_clk(1'b0),
    .sample_i(2'b00),
    .sample_q(2'b00),
    .sample_sync(1'b0),
    .sample_rst_n(1'b1),
    .fe_enable(fe_enable),
    .host_clk(1'b0),
    .host_rst_n(1'b1),
    .host_rx_data(4'h0),
    .host_rx_valid(1'b0),
    .host_rx_ready(host_rx_ready),
    .host_tx_data(host_tx_data),
    .host_tx_valid(host_tx_valid),
    .host_tx_ready(1'b0)
  );

  initial begin
    int longest;
    int length;
    int shifts;
    int load_cycles;
    int dump_cycles;
    string dump_file;
    int unknown_outputs;

    // chain lengths from the trace
    longest = 0;
    for (int k = 0; k < 8; k++)
      if ($value$plusargs($sformatf("chain_length_%0d=%%d", k), length) && length > longest) longest = length;
    if (!$value$plusargs("shifts=%d", shifts)) shifts = 64;
    if (!$value$plusargs("dump_file=%s", dump_file)) $fatal(1, "SHIFT POWER FAIL: no +dump_file");
    if (longest <= 0 || shifts <= 0) $fatal(1, "SHIFT POWER FAIL: longest chain %0d, %0d shifts", longest, shifts);

    // A full load of every group first, so that each flop holds random data when the dump starts.
    load_cycles = GROUPS * (longest + 2);
    dump_cycles = GROUPS * shifts;
    $display("load %0d test_clk cycles, then dump %0d (%0d shifts of each group)", load_cycles, dump_cycles, shifts);

    // rst_n clears the shift phase and every flop in test mode
    repeat (4) #(HALF_PERIOD) test_clk = ~test_clk;
    #5 rst_n = 1'b1;
    #5;

    // test_clk rises at the start of each cycle and scan_in moves while it is low.
    for (int m = 0; m < load_cycles + dump_cycles; m++) begin
      if (m == load_cycles) begin
        $dumpfile(dump_file);
        $dumpvars(1, dut);
        $display("dump starts at %0t", $time);
      end
      test_clk = 1'b1;
      #(HALF_PERIOD);
      test_clk = 1'b0;
      #(HALF_PERIOD / 2);
      scan_in = 8'($urandom);
      #(HALF_PERIOD / 2);
    end
    test_clk = 1'b1;
    #1;
    $dumpflush;

    unknown_outputs = 0;
    for (int k = 0; k < 8; k++) if ($isunknown(scan_out[k])) unknown_outputs++;
    if (unknown_outputs > 0) $display("SHIFT POWER FAIL: %0d scan outputs unknown after the load", unknown_outputs);
    else $display("SHIFT POWER DONE at %0t", $time);
    $finish;
  end

endmodule
