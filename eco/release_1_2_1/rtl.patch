--- a/rtl/rsc_sequencer.v
+++ b/rtl/rsc_sequencer.v
@@ -52,7 +52,7 @@ module rsc_sequencer (
 
 // The identity reads 0x525343 and the revision: the block's name in ASCII and a revision that metal alone can change.
 localparam [23:0] IDENTITY = 24'h525343;
-localparam [7:0] REVISION = 8'h01;
+localparam [7:0] REVISION = 8'h02;
 
 localparam [2:0] SETUP_IDLE = 3'd0;
 localparam [2:0] SETUP_COMPACT = 3'd1;
@@ -168,6 +168,7 @@ reg entry_pending;
 reg [7:0] read_select;
 reg [31:0] read_value;
 reg profile_busy;
+reg profile_filled;
 reg [7:0] profile_word;
 reg [2:0] profile_column;
 
@@ -648,7 +649,17 @@ end
 
 // register reads
 // The address is decoded in the cycle of the access and the value is taken in the next one.
-wire profile_access = core_address[15:10] == 6'b000100;
+// Until the first symbol after the logic reset has ended, a PROFILE read is served as a read of an unlisted address,
+// which returns 0, so that a host never takes the macro's contents from before the reset for taps.
+always @(posedge clock) begin
+    if (logic_reset)
+        profile_filled <= 1'b0;
+    else if (symbol_end)
+        profile_filled <= 1'b1;
+end
+
+wire profile_hit = core_address[15:10] == 6'b000100;
+wire profile_access = profile_hit & profile_filled;
 wire read_access = core_access & ~core_write & ~profile_access;
 wire profile_access_start = core_access & ~core_write & profile_access;
 wire [7:0] read_decode = {core_address[15:4] == 12'h001,
