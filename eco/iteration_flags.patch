--- a/rtl/iqc_engine.sv
+++ b/rtl/iqc_engine.sv
@@ -53,6 +53,7 @@
   logic [7:0]       control_wdata;
   logic [7:0]       pending;
   logic [3:0]       done;
+  logic [3:0]       limit_flags;
   logic [3:0]       busy;
   logic [3:0]       freeze_request;
   logic [3:0]       frozen;
@@ -199,6 +200,7 @@
     .control_wdata  (control_wdata),
     .pending        (pending),
     .done           (done),
+    .limit_flags    (limit_flags),
     .busy           (busy),
     .freeze_request (freeze_request),
     .frozen         (frozen),
@@ -267,6 +269,7 @@
     .send_done      (send_done),
     .pending        (pending),
     .done           (done),
+    .limit_flags    (limit_flags),
     .busy           (busy),
     .freeze_request (freeze_request),
     .frozen         (frozen),
--- a/rtl/loop_sequencer.sv
+++ b/rtl/loop_sequencer.sv
@@ -28,6 +28,7 @@
   input  logic             send_done,
   output logic [7:0]       pending,
   output logic [3:0]       done,
+  output logic [3:0]       limit_flags,
   output logic [3:0]       busy,
   output logic [3:0]       freeze_request,
   output logic [3:0]       frozen,
@@ -68,6 +69,7 @@
   logic        active_fit;
   logic [7:0]  iteration;
   logic [7:0]  limit;
+  logic        limit_stop;
   logic [31:0] residual_value;
   logic [9:0]  slot_timer;
   logic        transfer;
@@ -98,12 +100,17 @@
     end
   end
 
-  // start queue, done flags and freeze requests
+  // A loop stops at its limit when it finishes without having converged. The
+  // test is made again in the finish cycle, so the flag is set with the done bit.
+  assign limit_stop = (state == FINISH) && (iteration >= limit) && !(residual_value < level);
+
+  // start queue, done flags, limit flags and freeze requests
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       pending_loop <= '0;
       pending_fit <= '0;
       done <= '0;
+      limit_flags <= '0;
       freeze_request <= '0;
       frozen <= '0;
     end else begin
@@ -124,6 +131,10 @@
         done <= (done & ~(status_write ? control_wdata[3:0] : 4'h0)) | ((state == FINISH) ? (4'b0001 << active_chain) : 4'h0);
       end
 
+      if (limit_stop || status_write) begin
+        limit_flags <= (limit_flags & ~(status_write ? control_wdata[3:0] : 4'h0)) | (limit_stop ? (4'b0001 << active_chain) : 4'h0);
+      end
+
       if (freeze_write) begin
         freeze_request <= control_wdata[3:0];
       end else if (start_write) begin
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -14,6 +14,7 @@
   output logic [7:0]       control_wdata,
   input  logic [7:0]       pending,
   input  logic [3:0]       done,
+  input  logic [3:0]       limit_flags,
   input  logic [3:0]       busy,
   input  logic [3:0]       freeze_request,
   input  logic [3:0]       frozen,
@@ -68,6 +69,7 @@
   } target_t;
 
   state_t      state;
+  logic        status_read;
   target_t     target;
   logic [1:0]  capture_page;
   logic        region_register;
@@ -122,7 +124,7 @@
     endcase
   end
 
-  // status word, [15:12] reserved for the iteration-limit flags
+  // status word, whose bits 15 to 12 a status read takes from the iteration-limit flags
   assign status = {12'h000, active_chain, engine_active, init_busy, 4'h0, frozen, busy, done};
 
   always_comb begin
@@ -227,9 +229,17 @@
           state <= IDLE;
         end
       endcase
+
+      if (status_read) begin
+        acc_rdata[15:12] <= limit_flags;
+      end
     end
   end
 
+  // A status read takes the iteration-limit flags into bits 15 to 12 apart
+  // from the register multiplexer, as the metal respin wires them.
+  assign status_read = (state == REGISTER) && !acc_write && (acc_addr[7:0] == 8'h05);
+
   // configuration registers, clocked only by their writes
   assign config_write = acc_valid && acc_write && (state == IDLE) && region_register;
 
