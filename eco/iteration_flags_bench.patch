--- a/tb/iqc_tb.sv
+++ b/tb/iqc_tb.sv
@@ -1244,6 +1244,32 @@
     $display("FIGURE sweep_slots %0d", first_sweep_slots);
   endtask
 
+  // iteration-limit flags
+  task automatic run_limits();
+    logic [31:0] status;
+    start_up();
+    reg_write_word(ITER_LIMIT, 32'd1);
+    reg_write_word(LEVEL, 32'd0);
+    reg_write_word(START, 32'(1 << 2));
+    wait_done(2, 4000);
+    reg_read_word(STATUS, status);
+    if (status[15:12] != 4'b0100 || status[3:0] != 4'b0100)
+      fail($sformatf("STATUS after a loop stopped at its limit reads %08h", status));
+    reg_write_word(STATUS, 32'(1 << 2));
+    reg_read_word(STATUS, status);
+    if (status[15:12] != 4'b0000 || status[3:0] != 4'b0000)
+      fail($sformatf("STATUS after DONE[2] is cleared reads %08h", status));
+    reg_write_word(LEVEL, 32'hffff_ffff);
+    reg_write_word(START, 32'(1 << 3));
+    wait_done(3, 4000);
+    reg_write_word(START, 32'(1 << 4));
+    wait_done(0, 400);
+    reg_read_word(STATUS, status);
+    if (status[15:12] != 4'b0000 || status[3:0] != 4'b1001)
+      fail($sformatf("STATUS after a converged loop and a FIT reads %08h", status));
+    $display("limits: flag set at the limit, cleared with DONE, left clear by convergence and by a FIT");
+  endtask
+
   // back-pressure on both links
   task automatic run_links();
     logic [31:0] expected[$];
@@ -1745,6 +1771,7 @@
       "lanes": limit_us = 2000.0;
       "resets": limit_us = 3000.0;
       "fit": limit_us = 5000.0;
+      "limits": limit_us = 3000.0;
       default: limit_us = 1500.0;
     endcase
     fork
@@ -1764,6 +1791,7 @@
       "regmap": begin void'($urandom(17)); run_regmap(); end
       "passthrough": begin void'($urandom(19)); run_passthrough(); end
       "stalls": begin void'($urandom(20)); run_stalls(); end
+      "limits": begin void'($urandom(21)); run_limits(); end
       default: fail($sformatf("unknown run %s", test));
     endcase
     finish_run();
