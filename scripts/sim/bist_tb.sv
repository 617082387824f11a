// Memory BIST through the TAP, from the chip's pins alone
`timescale 1ns/10ps

module bist_tb;

  localparam logic [31:0] IDCODE = 32'h14D11001;
  localparam logic [3:0] INSTRUCTION_BIST = 4'h8;
  localparam int RUN_CYCLES = 10276;
  localparam int POLL_LIMIT = 200;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic tck = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic trst_n = 1'b0;
  wire tdo;
  wire [7:0] scan_out;
  wire fe_enable;
  wire host_rx_ready;
  wire [7:0] host_tx_data;
  wire host_tx_valid;

  // The other clocks stay low and their domains stay in reset, which the run does not need.
  medll_chip dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_clk(1'b0),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .trst_n(trst_n),
    .scan_out(scan_out),
    .scan_in(8'h00),
    .sample_clk(1'b0),
    .sample_i(2'b00),
    .sample_q(2'b00),
    .sample_sync(1'b0),
    .sample_rst_n(1'b0),
    .fe_enable(fe_enable),
    .host_clk(1'b0),
    .host_rst_n(1'b0),
    .host_rx_data(4'h0),
    .host_rx_valid(1'b0),
    .host_rx_ready(host_rx_ready),
    .host_tx_data(host_tx_data),
    .host_tx_valid(host_tx_valid),
    .host_tx_ready(1'b0)
  );

  initial forever #5 clk = ~clk;
  initial forever #50 tck = ~tck;

  longint clk_cycles = 0;
  always @(posedge clk) clk_cycles <= clk_cycles + 1;

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $error("%s", message);
  endfunction

  // TAP driver
  task automatic tap_step(logic mode_select, logic data_in, output logic data_out);
    @(negedge tck);
    tms = mode_select;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  // From Run-Test/Idle through Shift to Run-Test/Idle, least significant bit first.
  task automatic tap_shift(bit instruction, logic [31:0] value, int length, output logic [31:0] captured);
    logic unused;
    captured = '0;
    tap_step(1'b1, 1'b0, unused);
    if (instruction) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int n = 0; n < length; n++) tap_step(n == length - 1, value[n], captured[n]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic read_data(logic [31:0] value, output logic [31:0] captured);
    tap_shift(1'b0, value, 32, captured);
    if ($isunknown(captured)) fail($sformatf("unknown bits on tdo: %b", captured));
  endtask

  // expected outcome
  bit expect_fault;
  int expected_memory;
  int expected_address;
  logic [31:0] expected_status;

  initial begin
    logic [31:0] captured;
    logic unused;
    longint start_cycle;
    int polls;
    bit seen_busy;

    expect_fault = $value$plusargs("fail_memory=%d", expected_memory);
    if (expect_fault && !$value$plusargs("fail_address=%h", expected_address))
      $fatal(1, "+fail_memory needs +fail_address");
    expected_status = expect_fault ? {15'd0, 10'(expected_address), 3'(expected_memory), 4'b0110} : 32'h2;
    $display("expecting BIST status 0x%08x", expected_status);

    // resets
    repeat (4) @(posedge tck);
    trst_n = 1'b1;
    #37 rst_n = 1'b1;
    repeat (4) @(posedge tck);

    // IDCODE comes first after Test-Logic-Reset
    repeat (5) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    read_data(32'h0, captured);
    if (captured !== IDCODE) fail($sformatf("IDCODE 0x%08x, expected 0x%08x", captured, IDCODE));
    else $display("IDCODE 0x%08x", captured);

    tap_shift(1'b1, 32'(INSTRUCTION_BIST), 4, captured);
    if (captured[3:0] !== 4'b0001) fail($sformatf("instruction register captured %b, expected 0001", captured[3:0]));

    // start, then poll until busy clears
    read_data(32'h1, captured);
    start_cycle = clk_cycles;
    $display("status before the start 0x%08x", captured);
    polls = 0;
    seen_busy = 1'b0;
    do begin
      read_data(32'h0, captured);
      polls++;
      if (captured[0] === 1'b1) seen_busy = 1'b1;
    end while (captured[0] !== 1'b0 && polls < POLL_LIMIT);

    $display("BIST status 0x%08x after %0d polls, %0d clk cycles after the start",
             captured, polls, clk_cycles - start_cycle);
    $display("  busy %b done %b fail %b refused %b memory %0d address 0x%03x",
             captured[0], captured[1], captured[2], captured[3], captured[6:4], captured[16:7]);
    if (polls >= POLL_LIMIT) fail($sformatf("still busy after %0d polls", polls));
    if (!seen_busy) fail("no poll saw the run busy");
    if (clk_cycles - start_cycle < RUN_CYCLES)
      fail($sformatf("done after %0d clk cycles, a run takes %0d", clk_cycles - start_cycle, RUN_CYCLES));
    if (captured !== expected_status) fail($sformatf("status 0x%08x, expected 0x%08x", captured, expected_status));

    // The status must hold until the next start.
    repeat (20) @(posedge tck);
    read_data(32'h0, captured);
    if (captured !== expected_status) fail($sformatf("status changed to 0x%08x while idle", captured));

    if (errors == 0) $display("BIST CHECK PASS, status 0x%08x as expected", expected_status);
    else $display("BIST CHECK FAIL, %0d errors", errors);
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "BIST CHECK FAIL, time-out");
  end

endmodule
