--- a/rtl/rsc_sequencer.v
+++ b/rtl/rsc_sequencer.v
@@ -52,7 +52,7 @@ module rsc_sequencer (
 
 // The identity reads 0x525343 and the revision: the block's name in ASCII and a revision that metal alone can change.
 localparam [23:0] IDENTITY = 24'h525343;
-localparam [7:0] REVISION = 8'h02;
+localparam [7:0] REVISION = 8'h12;
 
 localparam [2:0] SETUP_IDLE = 3'd0;
 localparam [2:0] SETUP_COMPACT = 3'd1;
