diff -ru a/rtl/recanati_tr.sv b/rtl/recanati_tr.sv
--- a/rtl/recanati_tr.sv
+++ b/rtl/recanati_tr.sv
@@ -94,6 +94,8 @@
   logic [15:0] thr_on;
   logic [15:0] thr_off;
   logic        overrun_clear;
+  logic        lock_lost_clear;
+  logic        lock_loss_clear;
 
   // Data path and loops
   logic [19:0] psum_a0;
@@ -122,6 +124,8 @@
   logic [23:0] integ;
   logic        lock;
   logic        overrun;
+  logic        lock_lost;
+  logic [7:0]  lock_loss_count;
 
   // --------------------------------------------------------------------------
   // Clocks, resets and root gates
@@ -284,7 +288,9 @@
     .freq_b        (freq_b),
     .skew_a_prior  (skew_a_prior),
     .skew_b_prior  (skew_b_prior),
-    .overrun_clear (overrun_clear),
+    .overrun_clear   (overrun_clear),
+    .lock_lost_clear (lock_lost_clear),
+    .lock_loss_clear (lock_loss_clear),
     .nco_w_a       (nco_w_a),
     .nco_phi_a     (nco_phi_a),
     .nco_one_a     (nco_one_a),
@@ -294,8 +300,10 @@
     .skew_a        (skew_a),
     .skew_b        (skew_b),
     .integ         (integ),
-    .lock          (lock),
-    .overrun       (overrun)
+    .lock            (lock),
+    .overrun         (overrun),
+    .lock_lost       (lock_lost),
+    .lock_loss_count (lock_loss_count)
   );
 
   assign sd_lock = lock;
@@ -383,7 +391,9 @@
     .rg            (rg),
     .held_single   (held_single),
     .lock          (lock),
-    .overrun       (overrun),
+    .overrun         (overrun),
+    .lock_lost       (lock_lost),
+    .lock_loss_count (lock_loss_count),
     .nco_w         (nco_w_a),
     .nco_phi       (nco_phi_a),
     .nco_one       (nco_one_a),
@@ -396,7 +406,9 @@
     .lock_w        (lock_w),
     .thr_on        (thr_on),
     .thr_off       (thr_off),
-    .overrun_clear (overrun_clear)
+    .overrun_clear   (overrun_clear),
+    .lock_lost_clear (lock_lost_clear),
+    .lock_loss_clear (lock_loss_clear)
   );
 
   // --------------------------------------------------------------------------
diff -ru a/rtl/rtr_loop.sv b/rtl/rtr_loop.sv
--- a/rtl/rtr_loop.sv
+++ b/rtl/rtr_loop.sv
@@ -27,6 +27,8 @@
   input  logic signed [7:0]  skew_a_prior,
   input  logic signed [7:0]  skew_b_prior,
   input  logic               overrun_clear,
+  input  logic               lock_lost_clear,
+  input  logic               lock_loss_clear,
   output logic signed [1:0]  nco_w_a,
   output logic        [19:0] nco_phi_a,
   output logic               nco_one_a,
@@ -37,7 +39,9 @@
   output logic signed [17:0] skew_b,
   output logic signed [23:0] integ,
   output logic               lock,
-  output logic               overrun
+  output logic               overrun,
+  output logic               lock_lost,
+  output logic        [7:0]  lock_loss_count
 );
 
   localparam logic signed [17:0] SKEW_MAX = 18'sd65535;
@@ -346,4 +350,50 @@
     end
   end
 
+  // ------------------------------------------------------------------------
+  // Lock loss flag and count
+  // ------------------------------------------------------------------------
+
+  logic       loss_armed;
+  logic       loss_armed_q;
+  logic       loss_seen;
+  logic       lost_held;
+  logic [7:0] count_held;
+
+  // A read start and a core reset clear lock without a loss, and a fall
+  // after read gate has fallen is not counted.
+  assign loss_armed = lock & rg & ~start & ~rst;
+
+  // The registers take a loss one edge late, from the armed term and the
+  // lock register, so that no register input follows the lock compare. The
+  // flag and count add the loss of the last edge, so the register port sees
+  // them change at the edge of the loss.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      loss_armed_q <= 1'b0;
+    end else begin
+      loss_armed_q <= loss_armed;
+    end
+  end
+
+  assign loss_seen       = loss_armed_q & ~lock;
+  assign lock_lost       = lost_held | loss_seen;
+  assign lock_loss_count = (loss_seen && count_held != 8'hff) ? count_held + 8'd1 : count_held;
+
+  always_ff @(posedge clk) begin
+    if (rst || lock_lost_clear) begin
+      lost_held <= 1'b0;
+    end else begin
+      lost_held <= lock_lost;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst || lock_loss_clear) begin
+      count_held <= 8'd0;
+    end else begin
+      count_held <= lock_loss_count;
+    end
+  end
+
 endmodule
diff -ru a/rtl/rtr_regport_core.sv b/rtl/rtr_regport_core.sv
--- a/rtl/rtr_regport_core.sv
+++ b/rtl/rtr_regport_core.sv
@@ -26,6 +26,8 @@
   input  logic        held_single,
   input  logic        lock,
   input  logic        overrun,
+  input  logic        lock_lost,
+  input  logic [7:0]  lock_loss_count,
   input  logic [1:0]  nco_w,
   input  logic [19:0] nco_phi,
   input  logic        nco_one,
@@ -38,7 +40,9 @@
   output logic [3:0]  lock_w,
   output logic [15:0] thr_on,
   output logic [15:0] thr_off,
-  output logic        overrun_clear
+  output logic        overrun_clear,
+  output logic        lock_lost_clear,
+  output logic        lock_loss_clear
 );
 
   localparam logic [11:0] ADDR_LOOP_CTRL = 12'h800;
@@ -49,6 +53,7 @@
   localparam logic [11:0] ADDR_SKEW_A    = 12'h805;
   localparam logic [11:0] ADDR_SKEW_B    = 12'h806;
   localparam logic [11:0] ADDR_PHASE     = 12'h807;
+  localparam logic [11:0] ADDR_LOCK_LOSS = 12'h809;
 
   logic        req_sync;
   logic        busy_q;
@@ -126,11 +131,12 @@
       ADDR_LOOP_CTRL : reg_rdata = {20'd0, ks, ki, kp};
       ADDR_LOCK_CTRL : reg_rdata = {28'd0, lock_w};
       ADDR_LOCK_THR  : reg_rdata = {thr_off, thr_on};
-      ADDR_STATUS    : reg_rdata = {26'd0, rg, held_single, nco_w, overrun, lock};
+      ADDR_STATUS    : reg_rdata = {25'd0, lock_lost, rg, held_single, nco_w, overrun, lock};
       ADDR_FREQ      : reg_rdata = {{8{integ[23]}}, integ};
       ADDR_SKEW_A    : reg_rdata = {{14{skew_a[17]}}, skew_a};
       ADDR_SKEW_B    : reg_rdata = {{14{skew_b[17]}}, skew_b};
       ADDR_PHASE     : reg_rdata = {9'd0, nco_one, nco_w, nco_phi};
+      ADDR_LOCK_LOSS : reg_rdata = {24'd0, lock_loss_count};
       default        : reg_rdata = '0;
     endcase
   end
@@ -205,6 +211,8 @@
   // Status clear
   // --------------------------------------------------------------------------
 
-  assign overrun_clear = reg_write & (held_addr == ADDR_STATUS) & held_wdata[1];
+  assign overrun_clear   = reg_write & (held_addr == ADDR_STATUS) & held_wdata[1];
+  assign lock_lost_clear = reg_write & (held_addr == ADDR_STATUS) & held_wdata[6];
+  assign lock_loss_clear = reg_write & (held_addr == ADDR_LOCK_LOSS);
 
 endmodule
