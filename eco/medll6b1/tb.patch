Revision B1: the bench and the BIST check on the netlist expect the IDCODE 0x34D16001,
and the run of both backgrounds, 20,540 core cycles, sets the BIST run's length, the
STATUS answer after it and the wait for a run through a TAP reset. The core reset in
mid-run comes in the checkerboard pass. Applied by make after the bridge run's patch,
to a copy of the benches.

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
@@ -39,9 +39,10 @@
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
 
   // pins
   logic clk = 1'b0;
@@ -1854,15 +1855,17 @@
     if (!status[0]) fail($sformatf("BIST run before the TAP reset not busy: %08x", status));
     #3 trst_n = 1'b0;
     #250 trst_n = 1'b1;
-    wait_us(150.0);
+    wait_us(250.0);
     tap_reset();
     bist_status(status);
     note($sformatf("BIST status %08x after a TAP reset in mid-run", status));
     if (status[3:0] != 4'b0010) fail($sformatf("BIST run did not finish through a TAP reset: %08x", status));
 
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
