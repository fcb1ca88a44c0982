--- a/rtl/rsc_sequencer.v
+++ b/rtl/rsc_sequencer.v
@@ -52,7 +52,7 @@
 
 // The identity reads 0x525343 and the revision: the block's name in ASCII and a revision that metal alone can change.
 localparam [23:0] IDENTITY = 24'h525343;
-localparam [7:0] REVISION = 8'h01;
+localparam [7:0] REVISION = 8'h02;
 
 localparam [2:0] SETUP_IDLE = 3'd0;
 localparam [2:0] SETUP_COMPACT = 3'd1;
@@ -621,7 +621,18 @@
 wire status_late = judged_valid & ~judged_invalid & ~judged_future;
 wire status_invalid = judged_valid & judged_invalid;
 wire status_toomany = judged_accepted & judged_toomany;
-wire [4:0] status_set = {framing_error, symbol_end & overlap, status_toomany, status_invalid, status_late};
+// A framing error sets its status bit in its own cycle and the next one, so that a clear written in the cycle after
+// the error can't hide it.
+reg framing_seen;
+
+always @(posedge clock) begin
+    if (logic_reset)
+        framing_seen <= 1'b0;
+    else
+        framing_seen <= framing_error;
+end
+
+wire [4:0] status_set = {framing_error | framing_seen, symbol_end & overlap, status_toomany, status_invalid, status_late};
 wire [4:0] status_clear = write_status ? core_write_data[4:0] : 5'd0;
 
 always @(posedge clock) begin
