// Shift a random pattern through every scan chain and watch it come out
`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int GROUPS = 4;
  localparam int MARGIN_SHIFTS = 64;

  logic clk = 1'b0;
  logic sample_clk = 1'b0;
  logic host_clk = 1'b0;
  logic test_clk = 1'b0;
  logic rst_n = 1'b0;
  logic [7:0] scan_in = 8'h00;

  wire tdo;
  wire [7:0] scan_out;
  wire fe_enable;
  wire host_rx_ready;
  wire [7:0] host_tx_data;
  wire host_tx_valid;

  // Functional clocks keep running, so that a mux left on them shows up as a wrong shift.
  medll_chip dut (
    .clk(clk),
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
    .sample_clk(sample_clk),
    .sample_i(2'b00),
    .sample_q(2'b00),
    .sample_sync(1'b0),
    .sample_rst_n(1'b1),
    .fe_enable(fe_enable),
    .host_clk(host_clk),
    .host_rst_n(1'b1),
    .host_rx_data(4'h0),
    .host_rx_valid(1'b0),
    .host_rx_ready(host_rx_ready),
    .host_tx_data(host_tx_data),
    .host_tx_valid(host_tx_valid),
    .host_tx_ready(1'b0)
  );

  initial forever #5 clk = ~clk;
  initial forever #12.207 sample_clk = ~sample_clk;
  initial forever #10 host_clk = ~host_clk;

  // chains from the trace
  int length [CHAINS];
  bit invert [CHAINS];
  int longest = 0;

  // per chain: bit shifted in and bit seen at scan_out for each shift of its group
  logic shifted_in [CHAINS][$];
  logic seen_out [CHAINS][$];
  logic last_out [CHAINS];
  int mismatches [CHAINS];
  int off_phase_changes [CHAINS];
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $error("%s", message);
  endfunction

  // Smallest delay in shifts that explains every bit seen after the flush, or -1.
  function automatic int matching_delay(int k);
    for (int delay = 1; delay < seen_out[k].size(); delay++) begin
      bit all_match = 1'b1;
      int compared = 0;
      for (int n = delay - 1; n < seen_out[k].size() && all_match; n++) begin
        if (n - delay + 1 < 0) continue;
        if ((shifted_in[k][n - delay + 1] ^ invert[k]) !== seen_out[k][n]) all_match = 1'b0;
        compared++;
      end
      if (all_match && compared >= 16) return delay;
    end
    return -1;
  endfunction

  initial begin
    int cycles;
    int phase;
    logic [7:0] applied;
    int used;

    used = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", k), length[k])) length[k] = 0;
      if (!$value$plusargs($sformatf("chain_invert_%0d=%%d", k), invert[k])) invert[k] = 1'b0;
      if (length[k] > 0) used++;
      if (length[k] > longest) longest = length[k];
      mismatches[k] = 0;
      off_phase_changes[k] = 0;
    end
    if (used == 0) $fatal(1, "SCAN SHIFT FAIL: no chain lengths given");
    cycles = GROUPS * (longest + MARGIN_SHIFTS) + GROUPS;
    $display("%0d chains, longest %0d flops, %0d test_clk cycles", used, longest, cycles);

    // rst_n clears the shift phase, and every flop in test mode
    repeat (4) #10 test_clk = ~test_clk;
    #5 rst_n = 1'b1;
    #5;
    for (int k = 0; k < CHAINS; k++) last_out[k] = scan_out[k];

    // Cycle m: scan_in changes while test_clk is low, test_clk rises with the phase
    // at m % 4, and scan_out is read just before the next fall.
    for (int m = 0; m < cycles; m++) begin
      applied = 8'($urandom);
      scan_in = applied;
      phase = m % GROUPS;
      #10 test_clk = 1'b1;
      #9;
      for (int k = 0; k < CHAINS; k++) begin
        if (length[k] == 0) continue;
        if (k / 2 == phase) begin
          shifted_in[k].push_back(applied[k]);
          seen_out[k].push_back(scan_out[k]);
          if (seen_out[k].size() >= length[k]) begin
            logic expected;
            expected = shifted_in[k][seen_out[k].size() - length[k]] ^ invert[k];
            if (scan_out[k] !== expected) begin
              mismatches[k]++;
              if (mismatches[k] <= 3)
                fail($sformatf("chain %0d shift %0d: scan_out %b, expected %b", k, seen_out[k].size(), scan_out[k], expected));
            end
          end
        end else if (scan_out[k] !== last_out[k]) begin
          off_phase_changes[k]++;
          if (off_phase_changes[k] <= 3)
            fail($sformatf("chain %0d (group %0d) changed on a phase %0d edge, cycle %0d", k, k / 2, phase, m));
        end
        last_out[k] = scan_out[k];
      end
      #1 test_clk = 1'b0;
    end

    $display("chain group length shifts compared mismatches off-phase-changes");
    for (int k = 0; k < CHAINS; k++) begin
      int compared;
      if (length[k] == 0) continue;
      compared = seen_out[k].size() - length[k] + 1;
      $display("%5d %5d %6d %6d %8d %10d %18d", k, k / 2, length[k], seen_out[k].size(), compared,
               mismatches[k], off_phase_changes[k]);
      if (compared < MARGIN_SHIFTS) fail($sformatf("chain %0d: only %0d bits compared", k, compared));
      if (mismatches[k] > 0) begin
        int delay;
        delay = matching_delay(k);
        if (delay > 0) $display("  chain %0d behaves as %0d flops long", k, delay);
        else $display("  chain %0d matches no delay", k);
      end
    end
    for (int k = 0; k < CHAINS; k++) errors += (mismatches[k] > 3 ? mismatches[k] - 3 : 0)
                                             + (off_phase_changes[k] > 3 ? off_phase_changes[k] - 3 : 0);
    if (errors == 0) $display("SCAN SHIFT PASS");
    else $display("SCAN SHIFT FAIL, %0d errors, the first three of each kind and chain shown", errors);
    $finish;
  end

endmodule
