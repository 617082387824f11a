Functional ECO 1 of the six-channel derivative: its own IDCODE part number and the
channel count in STATUS byte 9. Applied by make to a copy of the frozen RTL whose
package is the derivative's.

--- a/rtl/medll_pkg.sv
+++ b/rtl/medll_pkg.sv
@@ -53,7 +53,7 @@
   localparam logic [7:0] LENGTH_RAW_TAPS = 8'd52;
   localparam logic [7:0] LENGTH_STATUS = 8'd12;
 
-  // TAP
-  localparam logic [31:0] IDCODE_VALUE = 32'h14D11001;
+  // TAP, with the six-channel part's own part number 0x4D16
+  localparam logic [31:0] IDCODE_VALUE = 32'h14D16001;
 
 endpackage
--- a/rtl/packet_builder.sv
+++ b/rtl/packet_builder.sv
@@ -337,7 +337,9 @@
                        5'd0,
                        result_channel};
 
-  assign status_payload = {24'd0,
+  // byte 9 gives the channel count, which release 1.0 leaves at 0
+  assign status_payload = {16'd0,
+                           8'(NC),
                            dump_overrun_count,
                            6'd0,
                            bist_ran,
