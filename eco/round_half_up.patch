--- a/rtl/fit_unit.sv
+++ b/rtl/fit_unit.sv
@@ -172,11 +172,14 @@
     .gated_clk     (gated_clk)
   );
 
-  // the metal respin moves this input to a spare tie-high to turn on rounding
+  // The kept tie-low stays without a load, as in the metal respin, which moves
+  // the carry-in gate's input to a spare tie-high.
   tie_low_keep u_round_tie (
-    .low (round_enable)
+    .low ()
   );
 
+  assign round_enable = 1'b1;
+
   // bank fetch, one point ahead of the datapath
   assign fb_req = (fetch_state == FETCH_TONE) || (fetch_state == FETCH_MIRROR);
   assign fb_bank = {chain, fetch_state == FETCH_MIRROR};
@@ -695,7 +698,7 @@
     .head        (ring_head)
   );
 
-  // coefficient update, truncating unless the rounding carry is enabled
+  // coefficient update, rounded half up by the first dropped bit
   assign update_step = accumulator[65:DROPPED];
   assign round_carry = accumulator[DROPPED - 1] & round_enable;
 
