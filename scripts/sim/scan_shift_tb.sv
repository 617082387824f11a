// Load a random pattern into every scan chain, pause with scan_en low, then unload it
`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int GROUPS = 4;
  localparam int MARGIN_SHIFTS = 64;
  localparam realtime PERIOD = 20.0;
  localparam realtime SCAN_EN_LATEST = 6.0;
  // idle cycles with scan_en low between the load and the unload
  localparam int PAUSE_CYCLES = 3;

  logic clk = 1'b0;
  logic sample_clk = 1'b0;
  logic host_clk = 1'b0;
  logic test_clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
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
    .scan_en(scan_en),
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

  // tester settings, the protocol's by default
  realtime scan_en_offset = 4.0;
  int scan_en_settle = 2;
  int extra_load_edges = 0;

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
  int idle_changes [CHAINS];
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $error("%s", message);
  endfunction

  // Shift phase rebuilt from the edges given: rst_n clears it, and every test_clk rise with
  // scan_en high advances it. The chains' off-phase check ties it to the netlist's own.
  logic [1:0] phase = 2'd0;
  always @(posedge test_clk or negedge rst_n)
    if (!rst_n) phase <= 2'd0;
    else if (scan_en) phase <= phase + 2'd1;

  // scan_en protocol
  //
  // The capture constraints time scan_en with a two-cycle multicycle from a launch at most
  // 6 ns into a tester cycle. That holds only if no test_clk rise comes in the period before
  // a change or before the second cycle after the one holding it. The phase must be 0 at
  // each change too, because the shift constraints give group 0 the first edge of a shift.
  realtime last_rise = -1.0e9;
  realtime quiet_until = -1.0e9;
  realtime closest_before = 1.0e9;
  realtime closest_after = 1.0e9;
  realtime change_time = 0.0;
  int changes = 0;
  int protocol_faults = 0;

  function automatic void protocol_fail(string message);
    protocol_faults++;
    fail({"scan_en protocol: ", message});
  endfunction

  always @(scan_en) begin : scan_en_change
    realtime now;
    realtime cycle_start;
    now = $realtime;
    cycle_start = PERIOD * $floor(now / PERIOD);
    changes++;
    change_time = now;
    $display("scan_en %s at %0.1f ns, %0.1f ns into tester cycle %0d, shift phase %0d",
             scan_en ? "rises" : "falls", now, now - cycle_start, $rtoi(cycle_start / PERIOD), phase);
    assert (now - cycle_start <= SCAN_EN_LATEST)
      else protocol_fail($sformatf("scan_en changed %0.1f ns into its tester cycle, later than %0.1f ns",
                                   now - cycle_start, SCAN_EN_LATEST));
    assert (now - last_rise >= PERIOD)
      else protocol_fail($sformatf("test_clk rose at %0.1f ns, %0.1f ns before scan_en changed at %0.1f ns; the last edge must come a period or more before",
                                   last_rise, now - last_rise, now));
    assert (phase == 2'd0)
      else protocol_fail($sformatf("shift phase is %0d when scan_en changes at %0.1f ns, it must be 0", phase, now));
    if (now - last_rise < closest_before) closest_before = now - last_rise;
    quiet_until = cycle_start + 2 * PERIOD;
  end

  always @(posedge test_clk) begin
    assert ($realtime >= quiet_until)
      else protocol_fail($sformatf("test_clk rose at %0.1f ns, %0.1f ns after scan_en changed at %0.1f ns; the first edge may come at %0.1f ns, two tester cycles after the start of the change's",
                                   $realtime, $realtime - change_time, change_time, quiet_until));
    if (changes > 0 && $realtime - change_time < closest_after) closest_after = $realtime - change_time;
    last_rise = $realtime;
  end

  // One tester cycle: test_clk rises at its start when it pulses, scan_en may move
  // scan_en_offset into it, scan_out is read just before the fall, and scan_in moves while
  // test_clk is low.
  task automatic tester_cycle(input bit pulse, input bit change, input logic level);
    logic [7:0] applied;
    logic [1:0] edge_phase;
    bit shifting;
    applied = scan_in;
    edge_phase = phase;
    shifting = scan_en;
    if (pulse) test_clk = 1'b1;
    if (change) begin
      #(scan_en_offset);
      scan_en = level;
      #(9.0 - scan_en_offset);
    end else begin
      #9;
    end
    for (int k = 0; k < CHAINS; k++) begin
      if (length[k] == 0 || !rst_n) continue;
      if (pulse && shifting && k / 2 == edge_phase) begin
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
        if (pulse) begin
          off_phase_changes[k]++;
          if (off_phase_changes[k] <= 3)
            fail($sformatf("chain %0d (group %0d) changed on a phase %0d edge at %0.1f ns", k, k / 2, edge_phase, $realtime));
        end else begin
          idle_changes[k]++;
          if (idle_changes[k] <= 3)
            fail($sformatf("chain %0d changed in a cycle without a test_clk edge at %0.1f ns", k, $realtime));
        end
      end
      last_out[k] = scan_out[k];
    end
    #1 test_clk = 1'b0;
    #5 scan_in = 8'($urandom);
    #5;
  endtask

  // A change of scan_en in a cycle without an edge, and the cycles after it until the
  // first edge, scan_en_settle cycles from the change's own (0 puts an edge at its start).
  task automatic move_scan_en(input logic level);
    tester_cycle(scan_en_settle == 0, 1'b1, level);
    for (int n = 1; n < scan_en_settle; n++) tester_cycle(1'b0, 1'b0, 1'b0);
  endtask

  task automatic shift_edges(input int count);
    repeat (count) tester_cycle(1'b1, 1'b0, 1'b0);
  endtask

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
    int used;
    int load_edges;
    int unload_edges;

    used = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", k), length[k])) length[k] = 0;
      if (!$value$plusargs($sformatf("chain_invert_%0d=%%d", k), invert[k])) invert[k] = 1'b0;
      if (length[k] > 0) used++;
      if (length[k] > longest) longest = length[k];
      mismatches[k] = 0;
      off_phase_changes[k] = 0;
      idle_changes[k] = 0;
    end
    if (used == 0) $fatal(1, "SCAN SHIFT FAIL: no chain lengths given");
    void'($value$plusargs("scan_en_offset=%f", scan_en_offset));
    void'($value$plusargs("scan_en_settle=%d", scan_en_settle));
    void'($value$plusargs("extra_load_edges=%d", extra_load_edges));
    if (scan_en_offset < 0.0 || scan_en_offset >= 9.0 || scan_en_settle < 0)
      $fatal(1, "SCAN SHIFT FAIL: scan_en offset %0.1f ns, settle %0d cycles", scan_en_offset, scan_en_settle);

    // The load fills the longest chain and the unload empties it with a margin, each a
    // multiple of four edges.
    load_edges = GROUPS * longest + extra_load_edges;
    unload_edges = GROUPS * (longest + MARGIN_SHIFTS);
    $display("%0d chains, longest %0d flops, load %0d edges, unload %0d edges", used, longest, load_edges, unload_edges);
    $display("scan_en moves %0.1f ns into a cycle without an edge, first edge %0d cycles after the change's own",
             scan_en_offset, scan_en_settle);
    if (scan_en_offset > SCAN_EN_LATEST || scan_en_settle != 2 || extra_load_edges != 0)
      $display("tester settings off the protocol, the protocol checks must fail");

    // rst_n clears the shift phase and every flop in test mode, with scan_en low
    tester_cycle(1'b0, 1'b0, 1'b0);
    tester_cycle(1'b1, 1'b0, 1'b0);
    tester_cycle(1'b1, 1'b0, 1'b0);
    #5 rst_n = 1'b1;
    #15;
    for (int k = 0; k < CHAINS; k++) last_out[k] = scan_out[k];

    // load, pause without a capture edge, unload
    move_scan_en(1'b1);
    shift_edges(load_edges);
    move_scan_en(1'b0);
    repeat (PAUSE_CYCLES) tester_cycle(1'b0, 1'b0, 1'b0);
    move_scan_en(1'b1);
    shift_edges(unload_edges);
    move_scan_en(1'b0);
    tester_cycle(1'b0, 1'b0, 1'b0);

    $display("scan_en changes %0d, nearest test_clk rise before a change %0.1f ns, after a change %0.1f ns, protocol faults %0d",
             changes, closest_before, closest_after, protocol_faults);
    if (changes != 4) fail($sformatf("scan_en changed %0d times, the sequence has 4", changes));
    $display("chain group length shifts compared mismatches off-phase-changes idle-changes");
    for (int k = 0; k < CHAINS; k++) begin
      int compared;
      if (length[k] == 0) continue;
      compared = seen_out[k].size() - length[k] + 1;
      $display("%5d %5d %6d %6d %8d %10d %18d %12d", k, k / 2, length[k], seen_out[k].size(), compared,
               mismatches[k], off_phase_changes[k], idle_changes[k]);
      if (compared < MARGIN_SHIFTS) fail($sformatf("chain %0d: only %0d bits compared", k, compared));
      if (mismatches[k] > 0) begin
        int delay;
        delay = matching_delay(k);
        if (delay > 0) $display("  chain %0d behaves as %0d flops long", k, delay);
        else $display("  chain %0d matches no delay", k);
      end
    end
    for (int k = 0; k < CHAINS; k++) errors += (mismatches[k] > 3 ? mismatches[k] - 3 : 0)
                                             + (off_phase_changes[k] > 3 ? off_phase_changes[k] - 3 : 0)
                                             + (idle_changes[k] > 3 ? idle_changes[k] - 3 : 0);
    if (errors == 0) $display("SCAN SHIFT PASS");
    else $display("SCAN SHIFT FAIL, %0d errors, the first three of each kind and chain shown", errors);
    $finish;
  end

endmodule
