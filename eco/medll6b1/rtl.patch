Revision B1 of the six-channel part: the memory BIST runs its six March C- elements
twice, first with the solid background and then with the checkerboard background, in
which every odd bit of each written and expected word is inverted, so that a bridge
between neighbouring bits of a word fails. The IDCODE's version field is 3
(0x34D16001). Applied by make after revision B's patch, to a copy of the frozen RTL
whose package is the six-channel part's.

--- a/rtl/medll_pkg.sv
+++ b/rtl/medll_pkg.sv
@@ -53,7 +53,8 @@
   localparam logic [7:0] LENGTH_RAW_TAPS = 8'd52;
   localparam logic [7:0] LENGTH_STATUS = 8'd12;
 
-  // TAP: the six-channel part's number 0x4D16, version 2 for the layout of revision B
-  localparam logic [31:0] IDCODE_VALUE = 32'h24D16001;
+  // TAP: the six-channel part's number 0x4D16, version 3 for revision B1, whose BIST run
+  // and scan chains differ from revision B's
+  localparam logic [31:0] IDCODE_VALUE = 32'h34D16001;
 
 endpackage
--- a/rtl/medll_core.sv
+++ b/rtl/medll_core.sv
@@ -195,6 +195,7 @@
   logic             element_read_value;
   logic             element_write;
   logic             element_write_value;
+  logic             bist_background;
   logic [7:0]       collar_element_done;
   logic [7:0]       collar_fail;
   logic [7:0][9:0]  collar_fail_address;
@@ -784,6 +785,7 @@
     .element_read_value     (element_read_value),
     .element_write          (element_write),
     .element_write_value    (element_write_value),
+    .background             (bist_background),
     .collar_element_done    (collar_element_done),
     .collar_fail            (collar_fail),
     .collar_fail_address    (collar_fail_address),
@@ -811,6 +813,7 @@
     .element_read_value  (element_read_value),
     .element_write       (element_write),
     .element_write_value (element_write_value),
+    .background          (bist_background),
     .element_done        (collar_element_done[0]),
     .fail                (collar_fail[0]),
     .fail_address        (collar_fail_address[0]),
@@ -836,6 +839,7 @@
     .element_read_value  (element_read_value),
     .element_write       (element_write),
     .element_write_value (element_write_value),
+    .background          (bist_background),
     .element_done        (collar_element_done[1]),
     .fail                (collar_fail[1]),
     .fail_address        (collar_fail_address[1]),
@@ -861,6 +865,7 @@
     .element_read_value  (element_read_value),
     .element_write       (element_write),
     .element_write_value (element_write_value),
+    .background          (bist_background),
     .element_done        (collar_element_done[2]),
     .fail                (collar_fail[2]),
     .fail_address        (collar_fail_address[2]),
@@ -886,6 +891,7 @@
     .element_read_value  (element_read_value),
     .element_write       (element_write),
     .element_write_value (element_write_value),
+    .background          (bist_background),
     .element_done        (collar_element_done[3]),
     .fail                (collar_fail[3]),
     .fail_address        (collar_fail_address[3]),
@@ -911,6 +917,7 @@
     .element_read_value  (element_read_value),
     .element_write       (element_write),
     .element_write_value (element_write_value),
+    .background          (bist_background),
     .element_done        (collar_element_done[4]),
     .fail                (collar_fail[4]),
     .fail_address        (collar_fail_address[4]),
@@ -936,6 +943,7 @@
     .element_read_value  (element_read_value),
     .element_write       (element_write),
     .element_write_value (element_write_value),
+    .background          (bist_background),
     .element_done        (collar_element_done[5]),
     .fail                (collar_fail[5]),
     .fail_address        (collar_fail_address[5]),
@@ -961,6 +969,7 @@
     .element_read_value  (element_read_value),
     .element_write       (element_write),
     .element_write_value (element_write_value),
+    .background          (bist_background),
     .element_done        (collar_element_done[6]),
     .fail                (collar_fail[6]),
     .fail_address        (collar_fail_address[6]),
@@ -986,6 +995,7 @@
     .element_read_value  (element_read_value),
     .element_write       (element_write),
     .element_write_value (element_write_value),
+    .background          (bist_background),
     .element_done        (collar_element_done[7]),
     .fail                (collar_fail[7]),
     .fail_address        (collar_fail_address[7]),
--- a/rtl/bist_controller.sv
+++ b/rtl/bist_controller.sv
@@ -2,7 +2,9 @@
 // A start from the TAP is taken only while every channel is disabled. We then hold the
 // datapath, give the functional SRAM enables time to fall, switch the macros to their BIST
 // ports and broadcast the six elements {up(w0); up(r0,w1); up(r1,w0); down(r0,w1);
-// down(r1,w0); down(r0)} to every collar, waiting at each for the slowest memory. The first
+// down(r1,w0); down(r0)} to every collar, waiting at each for the slowest memory. The six
+// elements run twice: first with the solid background, then with the checkerboard one, in
+// which the collars invert every odd bit of each written and expected word. The first
 // failing memory and address are kept and passed to the TAP through a toggle handshake.
 module bist_controller (
   input  logic             clk,
@@ -18,6 +20,7 @@
   output logic             element_read_value,
   output logic             element_write,
   output logic             element_write_value,
+  output logic             background,
   input  logic [7:0]       collar_element_done,
   input  logic [7:0]       collar_fail,
   input  logic [7:0][9:0]  collar_fail_address,
@@ -57,6 +60,7 @@
   logic acknowledge_sync;
 
   logic all_done;
+  logic last_element_done;
   logic [7:0] failing;
   logic [2:0] first_failing;
 
@@ -93,6 +97,19 @@
     end
   end
 
+  // the last element of a pass has ended in every collar
+  assign last_element_done = state == ELEMENT_WAIT && all_done && !element_start && element == LAST_ELEMENT;
+
+  // Background of the pass: solid (0), then checkerboard (1) after the first pass's last
+  // element. It falls once the run is over, when busy has fallen.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      background <= 1'b0;
+    end else begin
+      background <= status_busy && (background || last_element_done);
+    end
+  end
+
   // run sequence
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -151,10 +168,14 @@
         end
 
         ELEMENT_WAIT: begin
-          if (all_done && !element_start && element == LAST_ELEMENT) begin
+          if (last_element_done && background) begin
             state <= DISABLE;
             settle_count <= 2'd0;
             collar_bist_enable <= 8'h00;
+          end else if (last_element_done) begin
+            // the checkerboard pass, from the first element again
+            state <= ELEMENT_START;
+            element <= 3'd0;
           end else if (all_done && !element_start) begin
             state <= ELEMENT_START;
             element <= element + 3'd1;
--- a/rtl/bist_collar.sv
+++ b/rtl/bist_collar.sv
@@ -1,8 +1,10 @@
 // March engine beside one SRAM.
 // The collar runs one March element at a time over its own memory, up or down, with a read,
 // a write or a read then a write at each address. Every pin it drives into the SRAM's BIST
-// port comes straight from a flop. A read is compared two cycles after it is issued, when the
-// wrapper's output register holds the word, and the first mismatch of a run is kept.
+// port comes straight from a flop, but for the odd data bits, which pass one gate that
+// inverts them under the checkerboard background. A read is compared two cycles after it is
+// issued, when the wrapper's output register holds the word, and the first mismatch of a run
+// is kept.
 module bist_collar #(
   parameter int ADDR_WIDTH = 10,
   parameter int DATA_WIDTH = 32
@@ -16,6 +18,7 @@
   input  logic                  element_read_value,
   input  logic                  element_write,
   input  logic                  element_write_value,
+  input  logic                  background,
   output logic                  element_done,
   output logic                  fail,
   output logic [9:0]            fail_address,
@@ -103,7 +106,9 @@
     end
   end
 
-  assign sram_bist_din = {DATA_WIDTH{write_value}};
+  // The background changes only between elements, while no collar accesses its memory, so
+  // the gate on the odd bits never moves them around a write.
+  assign sram_bist_din = {(DATA_WIDTH / 2){write_value ^ background, write_value}};
 
   // read data check
   always_ff @(posedge clk or negedge rst_n) begin
@@ -120,7 +125,7 @@
     end
   end
 
-  assign mismatch = sram_read_data != {DATA_WIDTH{read_value}};
+  assign mismatch = sram_read_data != {(DATA_WIDTH / 2){read_value ^ background, read_value}};
 
   // The fail flag and its address stay until the next run enables the collar, so they can
   // still be read after the controller has dropped bist_enable.
