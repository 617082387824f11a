Functional ECO 1 of the six-channel derivative: the bench expects the derivative's
IDCODE and a channel count of 6 in every STATUS, and the BIST check on the netlist
expects the same IDCODE. Applied by make to a copy of the benches.

--- a/tb/medll_tb.sv
+++ b/tb/medll_tb.sv
@@ -27,7 +27,8 @@
   localparam int TEST_EPOCH = 16384;
   localparam int MAX_EPOCH = 43008;
   localparam int SAMPLE_DEPTH = 262144;
-  localparam logic [31:0] IDCODE = 32'h14D11001;
+  localparam logic [31:0] IDCODE = 32'h14D16001;
+  localparam logic [7:0] CHANNEL_COUNT = 8'd6;
   localparam logic [31:0] NOMINAL_CODE_FREQ = 32'd429077299;
   localparam logic [31:0] SLOW_CODE_FREQ = 32'd386169569;
   localparam logic [3:0][31:0] MULTIPATH_CARRIER_FREQ = {32'h0, 32'h0001_1EB8, 32'h0, 32'hFFFD_70A4};
@@ -692,7 +693,8 @@
     record.enabled = payload_byte(6);
     record.bist = payload_byte(7);
     status_log.push_back(record);
-    if (payload_byte(9) != 0 || payload16(10) != 0 || payload_byte(7)[7:2] != 0) fail("STATUS reserved bits set");
+    if (payload_byte(9) != CHANNEL_COUNT) fail($sformatf("STATUS channel count %0d, expected %0d", payload_byte(9), CHANNEL_COUNT));
+    if (payload16(10) != 0 || payload_byte(7)[7:2] != 0) fail("STATUS reserved bits set");
   endfunction
 
   task automatic request_status(output status_record status, input real timeout_us = 200.0);
--- a/scripts/sim/bist_tb.sv
+++ b/scripts/sim/bist_tb.sv
@@ -3,7 +3,7 @@
 
 module bist_tb;
 
-  localparam logic [31:0] IDCODE = 32'h14D11001;
+  localparam logic [31:0] IDCODE = 32'h14D16001;
   localparam logic [3:0] INSTRUCTION_BIST = 4'h8;
   localparam int RUN_CYCLES = 10276;
   localparam int POLL_LIMIT = 200;
