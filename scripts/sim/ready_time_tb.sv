// host_rx_ready after the release of rst_n, host_rst_n or both, and after clk starts late
//
// The interface bounds the time from a reset's release (or from the start of clk, if that is
// later) to host_rx_ready high. This bench measures it in host_clk edges, counting the edge
// that raises host_rx_ready, at 41 phases of the release against host_clk for each reset, with
// host_rst_n low for 1 to 6 host_clk cycles and rst_n low for 8 to 40 clk cycles, and at a
// start of clk after a power-up release, and fails when the worst count is above +bound (8 by
// default) or host_rx_ready never rises.
`timescale 1ns/10ps

module ready_time_tb;

  `include "chip_pins.svh"

  int bound = 8;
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

  // The reset falls 2.3 ns after a host_clk edge and stays low for host_cycles host_clk
  // cycles (host_rst_n alone) or core_cycles clk cycles (rst_n, alone or with host_rst_n),
  // shifted by offset, so that the release falls at a spread of phases.
  task automatic reset_and_measure(bit core, bit host, int host_cycles, int core_cycles, real offset);
    @(posedge host_clk);
    #2.3;
    if (core) rst_n = 1'b0;
    if (host) host_rst_n = 1'b0;
    #((core ? 10.0 * core_cycles : 20.0 * host_cycles) + offset);
    if (core) rst_n = 1'b1;
    if (host) host_rst_n = 1'b1;
    count_edges($sformatf("release of%s%s after %0d %s cycles and %0.2f ns",
                          core ? " rst_n" : "", host ? " host_rst_n" : "",
                          core ? core_cycles : host_cycles, core ? "clk" : "host_clk", offset));
    repeat (30) @(posedge host_clk);
  endtask

  initial begin
    // power-up: resets released while clk is stopped, clk started later. The reset pins
    // fall 0.5 ns into the run, since an event-driven simulator applies an asynchronous
    // reset only at its edge, and clk, which would otherwise apply it, is not running yet.
    rst_n = 1'b1;
    sample_rst_n = 1'b1;
    host_rst_n = 1'b1;
    trst_n = 1'b1;
    #0.5;
    rst_n = 1'b0;
    sample_rst_n = 1'b0;
    host_rst_n = 1'b0;
    trst_n = 1'b0;
    #199.5;
    rst_n = 1'b1;
    sample_rst_n = 1'b1;
    host_rst_n = 1'b1;
    trst_n = 1'b1;
    #(clk_start - 200.0);
    clk_running = 1'b1;
    count_edges($sformatf("start of clk at %0.1f ns, after the releases", clk_start));
    repeat (60) @(posedge host_clk);
    for (int k = 0; k < 41; k++) begin
      reset_and_measure(1'b0, 1'b1, 1 + k % 6, 0, 0.49 * k);
      reset_and_measure(1'b1, 1'b0, 0, 8 + (7 * k) % 33, 0.49 * k);
      reset_and_measure(1'b1, 1'b1, 0, 8 + (7 * k) % 33, 0.49 * k);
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
