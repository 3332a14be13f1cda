--- a/model/rtr_model.sv
+++ b/model/rtr_model.sv
@@ -290,12 +290,14 @@
   logic        nco_one;
 
   // control registers
-  logic [11:0] loop_ctrl;
+  logic [12:0] loop_ctrl;
   logic [3:0]  lock_ctrl;
   logic [31:0] lock_thr;
   logic        overrun_seen;
   logic        lock_lost;
   logic [7:0]  loss_count;
+  logic        unlocked_end;
+  logic        unlocked_read;
 
   // taps and set load
   int          taps [2][12];
@@ -734,7 +736,8 @@
     if (any_valid[EXTRA]) begin
       pterm      <= (te_joint * 256) >>> loop_ctrl[3:0];
       integ_next = saturate(integ + ((te_joint * 256) >>> loop_ctrl[7:4]), 24);
-      if (!held_single) begin
+      // skew_hold keeps both skews while lock is 0
+      if (!held_single && !(loop_ctrl[12] && !lock)) begin
         skew_step(skew[0], skew[1], ((te_b - te_a) * 16) >>> loop_ctrl[11:8], skew_next[0], skew_next[1]);
       end
 
@@ -767,6 +770,11 @@
     window_drop = window_end && lock_sum > int'(lock_thr[31:16]) && !(lock_sum < int'(lock_thr[15:0]));
     loss        = lock && rg && !read_start && !core_rst && (overrun || window_drop);
 
+    // ---- unlocked read ---------------------------------------------------
+
+    // Lock is cleared only at the edge that ends c0, so c0 counts as unlocked.
+    unlocked_end <= rg && (!lock || read_start);
+
     // ---- set load --------------------------------------------------------
 
     load_pending <= sel_q;
@@ -817,10 +825,10 @@
     access_done  = 0;
 
     case (held_addr)
-      ADDR_LOOP_CTRL : read_value = {20'b0, loop_ctrl};
+      ADDR_LOOP_CTRL : read_value = {19'b0, loop_ctrl};
       ADDR_LOCK_CTRL : read_value = {28'b0, lock_ctrl};
       ADDR_LOCK_THR  : read_value = lock_thr;
-      ADDR_STATUS    : read_value = {25'b0, lock_lost, rg, held_single, 2'(nco_w), overrun_seen, lock};
+      ADDR_STATUS    : read_value = {24'b0, unlocked_read, lock_lost, rg, held_single, 2'(nco_w), overrun_seen, lock};
       ADDR_FREQ      : read_value = 32'(integ);
       ADDR_SKEW_A    : read_value = 32'(skew[0]);
       ADDR_SKEW_B    : read_value = 32'(skew[1]);
@@ -863,7 +871,7 @@
     // register writes, where a new overrun beats the clear
     if (access && held_write) begin
       case (held_addr)
-        ADDR_LOOP_CTRL : loop_ctrl <= held_wdata[11:0];
+        ADDR_LOOP_CTRL : loop_ctrl <= held_wdata[12:0];
         ADDR_LOCK_CTRL : lock_ctrl <= held_wdata[3:0];
         ADDR_LOCK_THR  : lock_thr  <= held_wdata;
         default        : ;
@@ -887,6 +895,13 @@
       loss_count <= loss_count + 8'd1;
     end
 
+    // A read end beats the clear of unlocked_read.
+    if (unlocked_end && !rg) begin
+      unlocked_read <= 1;
+    end else if (access && held_write && held_addr == ADDR_STATUS && held_wdata[7]) begin
+      unlocked_read <= 0;
+    end
+
     // bench probes
     if (loss) begin
       loss_events++;
@@ -987,12 +1002,14 @@
       nco_w            <= 0;
       nco_phi          <= 0;
       nco_one          <= 0;
-      loop_ctrl        <= 12'h331;
+      loop_ctrl        <= 13'h0331;
       lock_ctrl        <= 4'h6;
       lock_thr         <= 32'h0300_0180;
       overrun_seen     <= 0;
       lock_lost        <= 0;
       loss_count       <= 0;
+      unlocked_end     <= 0;
+      unlocked_read    <= 0;
       load_pending     <= 0;
       exp_afe_a_gain   <= '0;
       exp_afe_a_offset <= '0;
