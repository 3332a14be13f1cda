diff -ru a/rtl/recanati_tr.sv b/rtl/recanati_tr.sv
--- a/rtl/recanati_tr.sv
+++ b/rtl/recanati_tr.sv
@@ -96,6 +96,8 @@
   logic        overrun_clear;
   logic        lock_lost_clear;
   logic        lock_loss_clear;
+  logic        unlocked_read_clear;
+  logic        skew_hold;
 
   // Data path and loops
   logic [19:0] psum_a0;
@@ -126,6 +128,7 @@
   logic        overrun;
   logic        lock_lost;
   logic [7:0]  lock_loss_count;
+  logic        unlocked_read;
 
   // --------------------------------------------------------------------------
   // Clocks, resets and root gates
@@ -291,6 +294,8 @@
     .overrun_clear   (overrun_clear),
     .lock_lost_clear (lock_lost_clear),
     .lock_loss_clear (lock_loss_clear),
+    .unlocked_read_clear (unlocked_read_clear),
+    .skew_hold       (skew_hold),
     .nco_w_a       (nco_w_a),
     .nco_phi_a     (nco_phi_a),
     .nco_one_a     (nco_one_a),
@@ -303,7 +308,8 @@
     .lock            (lock),
     .overrun         (overrun),
     .lock_lost       (lock_lost),
-    .lock_loss_count (lock_loss_count)
+    .lock_loss_count (lock_loss_count),
+    .unlocked_read   (unlocked_read)
   );
 
   assign sd_lock = lock;
@@ -394,6 +400,7 @@
     .overrun         (overrun),
     .lock_lost       (lock_lost),
     .lock_loss_count (lock_loss_count),
+    .unlocked_read   (unlocked_read),
     .nco_w         (nco_w_a),
     .nco_phi       (nco_phi_a),
     .nco_one       (nco_one_a),
@@ -408,7 +415,9 @@
     .thr_off       (thr_off),
     .overrun_clear   (overrun_clear),
     .lock_lost_clear (lock_lost_clear),
-    .lock_loss_clear (lock_loss_clear)
+    .lock_loss_clear (lock_loss_clear),
+    .unlocked_read_clear (unlocked_read_clear),
+    .skew_hold       (skew_hold)
   );
 
   // --------------------------------------------------------------------------
diff -ru a/rtl/rtr_loop.sv b/rtl/rtr_loop.sv
--- a/rtl/rtr_loop.sv
+++ b/rtl/rtr_loop.sv
@@ -29,6 +29,8 @@
   input  logic               overrun_clear,
   input  logic               lock_lost_clear,
   input  logic               lock_loss_clear,
+  input  logic               unlocked_read_clear,
+  input  logic               skew_hold,
   output logic signed [1:0]  nco_w_a,
   output logic        [19:0] nco_phi_a,
   output logic               nco_one_a,
@@ -41,7 +43,8 @@
   output logic               lock,
   output logic               overrun,
   output logic               lock_lost,
-  output logic        [7:0]  lock_loss_count
+  output logic        [7:0]  lock_loss_count,
+  output logic               unlocked_read
 );
 
   localparam logic signed [17:0] SKEW_MAX = 18'sd65535;
@@ -91,7 +94,7 @@
 
   assign dual_update  = te_valid & ~held_single;
   assign integ_enable = te_valid | load | rst;
-  assign skew_enable  = dual_update | load | rst;
+  assign skew_enable  = (dual_update & ~(skew_hold & ~lock)) | load | rst;
   assign bound_enable = load | rst;
   assign lock_enable  = te_valid | start | rst;
   assign nco_enable   = rg | rst;
@@ -396,4 +399,34 @@
     end
   end
 
+  // ------------------------------------------------------------------------
+  // Unlocked read flag
+  // ------------------------------------------------------------------------
+
+  logic unlocked_end_q;
+  logic unlocked_set;
+
+  // lock still shows the previous read in the start cycle, so the end term
+  // takes it as 0 there. The flag is set one edge after the read ends, from
+  // registers only, because the formatter inputs arrive late in the cycle.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      unlocked_end_q <= 1'b0;
+    end else begin
+      unlocked_end_q <= rg & (~lock | start);
+    end
+  end
+
+  assign unlocked_set = unlocked_end_q & ~rg;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      unlocked_read <= 1'b0;
+    end else if (unlocked_set) begin
+      unlocked_read <= 1'b1;
+    end else if (unlocked_read_clear) begin
+      unlocked_read <= 1'b0;
+    end
+  end
+
 endmodule
diff -ru a/rtl/rtr_regport_core.sv b/rtl/rtr_regport_core.sv
--- a/rtl/rtr_regport_core.sv
+++ b/rtl/rtr_regport_core.sv
@@ -28,6 +28,7 @@
   input  logic        overrun,
   input  logic        lock_lost,
   input  logic [7:0]  lock_loss_count,
+  input  logic        unlocked_read,
   input  logic [1:0]  nco_w,
   input  logic [19:0] nco_phi,
   input  logic        nco_one,
@@ -42,7 +43,9 @@
   output logic [15:0] thr_off,
   output logic        overrun_clear,
   output logic        lock_lost_clear,
-  output logic        lock_loss_clear
+  output logic        lock_loss_clear,
+  output logic        unlocked_read_clear,
+  output logic        skew_hold
 );
 
   localparam logic [11:0] ADDR_LOOP_CTRL = 12'h800;
@@ -128,10 +131,10 @@
 
   always_comb begin
     case (held_addr)
-      ADDR_LOOP_CTRL : reg_rdata = {20'd0, ks, ki, kp};
+      ADDR_LOOP_CTRL : reg_rdata = {19'd0, skew_hold, ks, ki, kp};
       ADDR_LOCK_CTRL : reg_rdata = {28'd0, lock_w};
       ADDR_LOCK_THR  : reg_rdata = {thr_off, thr_on};
-      ADDR_STATUS    : reg_rdata = {25'd0, lock_lost, rg, held_single, nco_w, overrun, lock};
+      ADDR_STATUS    : reg_rdata = {24'd0, unlocked_read, lock_lost, rg, held_single, nco_w, overrun, lock};
       ADDR_FREQ      : reg_rdata = {{8{integ[23]}}, integ};
       ADDR_SKEW_A    : reg_rdata = {{14{skew_a[17]}}, skew_a};
       ADDR_SKEW_B    : reg_rdata = {{14{skew_b[17]}}, skew_b};
@@ -172,13 +175,15 @@
 
   always_ff @(posedge clk_loop_ctrl) begin
     if (rst) begin
-      kp <= 4'd1;
-      ki <= 4'd3;
-      ks <= 4'd3;
+      kp        <= 4'd1;
+      ki        <= 4'd3;
+      ks        <= 4'd3;
+      skew_hold <= 1'b0;
     end else begin
-      kp <= held_wdata[3:0];
-      ki <= held_wdata[7:4];
-      ks <= held_wdata[11:8];
+      kp        <= held_wdata[3:0];
+      ki        <= held_wdata[7:4];
+      ks        <= held_wdata[11:8];
+      skew_hold <= held_wdata[12];
     end
   end
 
@@ -214,5 +219,6 @@
   assign overrun_clear   = reg_write & (held_addr == ADDR_STATUS) & held_wdata[1];
   assign lock_lost_clear = reg_write & (held_addr == ADDR_STATUS) & held_wdata[6];
   assign lock_loss_clear = reg_write & (held_addr == ADDR_LOCK_LOSS);
+  assign unlocked_read_clear = reg_write & (held_addr == ADDR_STATUS) & held_wdata[7];
 
 endmodule
