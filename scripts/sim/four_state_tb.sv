// No unknown on a control output once every reset has been released
`timescale 1ns/10ps

module four_state_tb;

  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 16;
  localparam int CHECK_CYCLES = 4000;

  `include "chip_pins.svh"

  initial forever #5 clk = ~clk;
  initial forever #12.207 sample_clk = ~sample_clk;
  initial forever #10 host_clk = ~host_clk;
  initial forever #10 test_clk = ~test_clk;
  initial forever #50 tck = ~tck;

  // random samples, one sync in 64
  always @(negedge sample_clk) begin
    {sample_i, sample_q} <= 4'($urandom);
    sample_sync <= ($urandom % 64) == 0;
  end

  // The control outputs. tdo may float, because the TAP drives it only while shifting.
  // scan_out is excluded: once chains are stitched it shows a chain's last flop, which may
  // have no reset. host_tx_data is data and must be known only while host_tx_valid is high.
  bit checking = 1'b0;
  int errors = 0;
  longint checked_edges = 0;

  task automatic check_outputs(string edge_name);
    if ($isunknown(host_rx_ready)) report("host_rx_ready", host_rx_ready, edge_name);
    if ($isunknown(host_tx_valid)) report("host_tx_valid", host_tx_valid, edge_name);
    if ($isunknown(fe_enable)) report("fe_enable", fe_enable, edge_name);
    if (tdo === 1'bx) report("tdo", tdo, edge_name);
    if (host_tx_valid === 1'b1 && $isunknown(host_tx_data)) report("host_tx_data", ^host_tx_data, edge_name);
    checked_edges++;
  endtask

  function automatic void report(string name, logic value, string edge_name);
    errors++;
    if (errors <= 20) $error("%s is %b at a %s edge", name, value, edge_name);
  endfunction

  // host link, sampled on the falling edge where nothing moves
  int bytes_received = 0;
  logic [7:0] first_byte = 8'h00;

  always @(negedge host_clk) begin
    if (host_tx_valid === 1'b1 && host_tx_ready) begin
      if (bytes_received == 0) first_byte = host_tx_data;
      bytes_received++;
    end
  end

  function automatic logic [7:0] crc8(logic [7:0] crc, logic [7:0] data);
    crc ^= data;
    repeat (8) crc = crc[7] ? (crc << 1) ^ 8'h07 : crc << 1;
    return crc;
  endfunction

  task automatic send_byte(logic [7:0] value);
    bit taken;
    int waited;
    for (int half = 0; half < 2; half++) begin
      @(negedge host_clk);
      host_rx_data = half ? value[7:4] : value[3:0];
      host_rx_valid = 1'b1;
      waited = 0;
      do begin
        taken = host_rx_ready === 1'b1;
        @(posedge host_clk);
        if (!taken) @(negedge host_clk);
        waited++;
      end while (!taken && waited < 64);
      if (!taken) begin
        errors++;
        $error("no nibble taken in 64 host_clk cycles");
        break;
      end
    end
    @(negedge host_clk) host_rx_valid = 1'b0;
  endtask

  always @(posedge clk) if (checking) check_outputs("clk");
  always @(negedge clk) if (checking) check_outputs("clk falling");
  always @(posedge host_clk) if (checking) check_outputs("host_clk");
  always @(posedge tck) if (checking) check_outputs("tck");

  // Any change between edges is caught too.
  always @(host_rx_ready or host_tx_valid or fe_enable or tdo) if (checking) check_outputs("output change");

  initial begin
    // every reset asserted for a few cycles of the slowest clock, then released apart
    repeat (RESET_CYCLES) @(posedge tck);
    #3 trst_n = 1'b1;
    #11 rst_n = 1'b1;
    #17 sample_rst_n = 1'b1;
    #23 host_rst_n = 1'b1;

    // Synchronizers release within a few cycles of each clock.
    repeat (SETTLE_CYCLES) @(posedge tck);
    $display("checking from %0.2f us for %0d clk cycles", $realtime / 1000.0, CHECK_CYCLES);
    checking = 1'b1;

    // TAP to Run-Test/Idle, then a STATUS_REQUEST, so that tms and the host link move too
    repeat (CHECK_CYCLES / 4) @(posedge clk);
    @(negedge tck) tms = 1'b0;
    repeat (CHECK_CYCLES / 4) @(posedge clk);
    send_byte(8'hA5);
    send_byte(8'h05);
    send_byte(8'h00);
    send_byte(crc8(crc8(8'h00, 8'h05), 8'h00));
    repeat (CHECK_CYCLES / 2) @(posedge clk);
    checking = 1'b0;

    $display("control outputs: host_rx_ready %b host_tx_valid %b fe_enable %b tdo %b",
             host_rx_ready, host_tx_valid, fe_enable, tdo);
    $display("%0d bytes received after the STATUS_REQUEST, the first 0x%02x", bytes_received, first_byte);
    if (bytes_received != 16 || first_byte !== 8'h5A) begin
      errors++;
      $error("expected one STATUS packet of 16 bytes starting with 0x5A");
    end
    $display("%0d checks, %0d errors", checked_edges, errors);
    if (errors == 0) $display("FOUR-STATE CHECK PASS");
    else $display("FOUR-STATE CHECK FAIL");
    $finish;
  end

  initial begin
    #1ms;
    $fatal(1, "FOUR-STATE CHECK FAIL, time-out");
  end

endmodule
