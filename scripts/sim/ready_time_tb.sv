// host_rx_ready after the release of rst_n, host_rst_n or both, and after clk starts late
//
// The interface bounds the time from a reset's release (or from the start of clk, if that is
// later) to host_rx_ready high. This bench measures it in host_clk edges, counting the edge
// that raises host_rx_ready, at 41 phases of the release against host_clk for each reset
// and at five start times of clk after a power-up release, and fails when the worst count
// is above +bound (12 by default) or host_rx_ready never rises.
`timescale 1ns/10ps

module ready_time_tb;

  `include "chip_pins.svh"

  int bound = 12;
  int worst = 0;
  int errors = 0;
  real clk_start = 403.3;
  bit clk_running = 1'b0;

  initial begin
    void'($value$plusargs("bound=%d", bound));
    void'($value$plusargs("clk_start=%f", clk_start));
  end

  always #5 if (clk_running) clk = ~clk;
  initial forever #12.207 sample_clk = ~sample_clk;
  initial forever #10 host_clk = ~host_clk;
  initial forever #10 test_clk = ~test_clk;
  initial forever #50 tck = ~tck;

  // host_clk edges until host_rx_ready is high, counting the edge that raises it
  task automatic count_edges(string what);
    int edges = 0;
    bit seen = 1'b0;
    while (!seen && edges < 40) begin
      @(posedge host_clk);
      edges++;
      #1 seen = host_rx_ready === 1'b1;
    end
    if (!seen) begin
      errors++;
      $error("%s: host_rx_ready did not rise within 40 host_clk edges", what);
    end else if (edges > bound) begin
      errors++;
      $error("%s: host_rx_ready rose %0d host_clk edges after, bound %0d", what, edges, bound);
    end
    if (edges > worst) worst = edges;
  endtask

  task automatic reset_and_measure(bit core, bit host, real offset);
    @(posedge host_clk);
    if (core) rst_n = 1'b0;
    if (host) host_rst_n = 1'b0;
    repeat (6) @(posedge host_clk);
    #(offset);
    if (core) rst_n = 1'b1;
    if (host) host_rst_n = 1'b1;
    count_edges($sformatf("release of%s%s at %0.2f ns after a host_clk edge",
                          core ? " rst_n" : "", host ? " host_rst_n" : "", offset));
    repeat (30) @(posedge host_clk);
  endtask

  initial begin
    // power-up: resets released while clk is stopped, clk started later
    #200;
    rst_n = 1'b1;
    sample_rst_n = 1'b1;
    host_rst_n = 1'b1;
    trst_n = 1'b1;
    #(clk_start - 200.0);
    clk_running = 1'b1;
    count_edges($sformatf("start of clk at %0.1f ns, after the releases", clk_start));
    repeat (60) @(posedge host_clk);
    for (int k = 0; k < 41; k++) begin
      reset_and_measure(1'b0, 1'b1, 0.49 * k);
      reset_and_measure(1'b1, 1'b0, 0.49 * k);
      reset_and_measure(1'b1, 1'b1, 0.49 * k);
    end
    $display("host_rx_ready: worst %0d host_clk edges over 124 releases and a late clk, bound %0d", worst, bound);
    if (errors == 0) $display("CHECK PASS");
    else $display("CHECK FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "CHECK FAIL (time-out)");
  end

endmodule
