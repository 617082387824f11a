Revision B1: the bench and the BIST check on the netlist expect the IDCODE 0x34D16001,
and the run of both backgrounds, 20,540 core cycles, sets the BIST run's length, the
STATUS answer after it and the wait for a run through a TAP reset. The core reset in
mid-run comes in the checkerboard pass. The run through a TAP reset starts with the TAP
edges one core cycle later against the core and host clocks, and its STATUS answer is
held to the time measured on the RTL too, so that a run one core cycle longer or shorter
shows at one of the two phases. Applied by make after the bridge run's patch, to a copy
of the benches.

--- a/tb/medll_tb.sv
+++ b/tb/medll_tb.sv
@@ -27,7 +27,7 @@
   localparam int TEST_EPOCH = 16384;
   localparam int MAX_EPOCH = 43008;
   localparam int SAMPLE_DEPTH = 262144;
-  localparam logic [31:0] IDCODE = 32'h24D16001;
+  localparam logic [31:0] IDCODE = 32'h34D16001;
   localparam logic [7:0] CHANNEL_COUNT = 8'd6;
   localparam logic [31:0] NOMINAL_CODE_FREQ = 32'd429077299;
   localparam logic [31:0] SLOW_CODE_FREQ = 32'd386169569;
@@ -39,9 +39,15 @@
   localparam int TRUNCATION_CYCLES = 4096;
   localparam logic [159:0] BLANK_ENTRY = {16'hFFFF, 144'h0};
   // A STATUS asked for during a BIST run leaves when the run ends. From the edge that leaves
-  // Update-DR to its last byte that is the run's 10,276 cycles and 500 ns of request crossing,
-  // status crossing and packet, read off the RTL, so a change of two core cycles shows.
-  localparam longint BIST_ANSWER_NS = 103260;
+  // Update-DR to its last byte that is the run's 20,540 cycles (both backgrounds) and 500 ns of
+  // request crossing, status crossing and packet, measured on the RTL, so a change of two core
+  // cycles shows.
+  localparam longint BIST_ANSWER_NS = 205900;
+  // The host link sends on every other core edge, so a run one core cycle longer or shorter
+  // can leave that answer where it was. The second run starts with the TAP edges 10 ns (one
+  // core cycle) later against both clocks, and its answer shows such a change. Measured on
+  // the RTL.
+  localparam longint BIST_ANSWER_LATE_NS = 205910;
 
   // pins
   logic clk = 1'b0;
@@ -133,7 +139,16 @@
 
   initial forever #(HOST_HALF_NS) host_clk = ~host_clk;
   initial forever #(TEST_HALF_NS) test_clk = ~test_clk;
-  initial forever #(TCK_HALF_NS) tck = ~tck;
+  // tck may stop, so the bench can hold it low once for tck_hold_ns, which moves every later
+  // TAP edge against the core and host clocks.
+  realtime tck_hold_ns = 0.0;
+  initial forever begin
+    #(TCK_HALF_NS) tck = ~tck;
+    if (!tck && tck_hold_ns > 0.0) begin
+      #(tck_hold_ns);
+      tck_hold_ns = 0.0;
+    end
+  end
 
   // The sample clock is held low while sample_clock_run is clear, or after sample_stop_after.
   initial forever begin
@@ -1847,22 +1862,39 @@
     if (again != status) fail($sformatf("BIST status moved from %08x to %08x", status, again));
     expect_status("after BIST", 0, 1, 0, 0, 0, 0, 0);
 
-    // A TAP reset in mid-run leaves the run going, and its status can be read afterwards.
+    // A TAP reset in mid-run leaves the run going, and its status can be read afterwards. The
+    // run starts one core cycle later against the core and host clocks than the first, and a
+    // STATUS asked for during it is answered when it ends.
+    tck_hold_ns = 10.0;
+    repeat (2) @(posedge tck);
     tap_shift(1'b0, 32'h1, 32, captured);
+    start_edge = $realtime;
+    status_before = status_log.size();
     wait_us(20.0);
     tap_shift(1'b0, 32'h0, 32, status);
     if (!status[0]) fail($sformatf("BIST run before the TAP reset not busy: %08x", status));
+    push_bytes(frame(STATUS_REQUEST, no_bytes));
     #3 trst_n = 1'b0;
     #250 trst_n = 1'b1;
-    wait_us(150.0);
+    wait_us(250.0);
     tap_reset();
     bist_status(status);
     note($sformatf("BIST status %08x after a TAP reset in mid-run", status));
     if (status[3:0] != 4'b0010) fail($sformatf("BIST run did not finish through a TAP reset: %08x", status));
+    if (status_log.size() != status_before + 1) begin
+      fail("STATUS requested during the BIST run with the TAP reset was not answered after it");
+    end else begin
+      answer_ns = longint'(status_log[status_before].stamp) - longint'(start_edge);
+      note($sformatf("STATUS answered %0d ns after the later start left Update-DR", answer_ns));
+      if (answer_ns != BIST_ANSWER_LATE_NS)
+        fail($sformatf("STATUS answered %0d ns after the later start, expected %0d", answer_ns, BIST_ANSWER_LATE_NS));
+    end
 
-    // A core reset in mid-run stops it and clears the status.
+    // A core reset in mid-run stops it and clears the status. It comes 120 us in, in the
+    // checkerboard pass, which begins 102.9 us after the start, and the bridged runs below
+    // must then start again from the solid pass.
     tap_shift(1'b0, 32'h1, 32, captured);
-    wait_us(20.0);
+    wait_us(120.0);
     tap_shift(1'b0, 32'h0, 32, status);
     if (!status[0]) fail($sformatf("second BIST run not busy: %08x", status));
     #3 rst_n = 1'b0;
--- a/scripts/sim/bist_tb.sv
+++ b/scripts/sim/bist_tb.sv
@@ -3,9 +3,9 @@
 
 module bist_tb;
 
-  localparam logic [31:0] IDCODE = 32'h24D16001;
+  localparam logic [31:0] IDCODE = 32'h34D16001;
   localparam logic [3:0] INSTRUCTION_BIST = 4'h8;
-  localparam int RUN_CYCLES = 10276;
+  localparam int RUN_CYCLES = 20540;
   localparam int POLL_LIMIT = 200;
 
   logic clk = 1'b0;
