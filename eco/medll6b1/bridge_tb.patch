Revision B1's bridge run: with +bridge_run=4, the bench's BIST test goes on after its
core reset with five more runs through the TAP. The SRAM models (scripts/sim/bridge_sram.v)
join bits 16 and 17 of one word in one memory of each kind in turn, and each run must fail
with that memory's number and the word's address; the last, with no bridge, must pass.
Applied by make after revision B's patch, to a copy of the benches. On revision B's
sources the bridged runs pass, so the run fails, because a solid background never sets
the two bits apart.

--- a/tb/medll_tb.sv
+++ b/tb/medll_tb.sv
@@ -1748,11 +1748,17 @@
     expect_status("after reconfigure", 0, 0, 0, 0, 0, 0, (1 << NUM_CHANNELS) - 1);
   endtask
 
+  // bridged words of the SRAM models, by memory number
+  localparam int BRIDGE_MEMORIES[4] = '{3, 5, 6, 7};
+  localparam logic [9:0] BRIDGE_WORDS[4] = '{10'h316, 10'h0A7, 10'h04B, 10'h1D2};
+
   // IDCODE, BYPASS, a TAP reset in mid-shift, and a BIST run through the TAP.
   task automatic run_bist();
     logic [31:0] captured;
     logic [31:0] status;
     logic [31:0] again;
+    logic [31:0] expected;
+    int bridge_first;
     int polls;
     int status_before;
     realtime start_edge;
@@ -1868,6 +1874,30 @@
     if (status != 32'h0) fail($sformatf("BIST status %08x after a core reset, expected 0", status));
     expect_status("after a core reset in BIST", 0, 0, 0, 0, 0, 0, 0);
 
+    // With +bridge_run=4 the SRAM models join bits 16 and 17 of one word, one kind in each of
+    // the runs from the fourth on (three were started above): u_ref_mem3, u_dump_mem,
+    // u_state_mem and u_out_mem. Only a checkerboard background sets the two bits apart, so
+    // each run must fail with that memory and word, and a last run with no bridge must pass.
+    if ($value$plusargs("bridge_run=%d", bridge_first)) begin
+      if (bridge_first != 4) fail($sformatf("+bridge_run=%0d, but the bridged runs are the fourth on", bridge_first));
+      for (int n = 0; n < 5; n++) begin
+        tap_instruction(4'h8);
+        tap_shift(1'b0, 32'h1, 32, captured);
+        polls = 0;
+        do begin
+          wait_us(20.0);
+          tap_shift(1'b0, 32'h0, 32, status);
+          polls++;
+        end while (status[0] !== 1'b0 && polls < 100);
+        expected = n < 4 ? {15'd0, BRIDGE_WORDS[n], 3'(BRIDGE_MEMORIES[n]), 4'b0110} : 32'h0000_0002;
+        if (n < 4) note($sformatf("BIST status %08x with bits 16 and 17 of word 0x%03x of memory %0d bridged",
+                                  status, BRIDGE_WORDS[n], BRIDGE_MEMORIES[n]));
+        else note($sformatf("BIST status %08x with no bridge", status));
+        if (status !== expected)
+          fail($sformatf("bridged run %0d: BIST status %08x, expected %08x", n + 1, status, expected));
+      end
+    end
+
     // In capture mode the core runs on test_clk, so it takes a GLOBAL_CONFIG with clk stopped.
     // The macros stop in test mode, so nothing comes back on the host link.
     #3 rst_n = 1'b0;
