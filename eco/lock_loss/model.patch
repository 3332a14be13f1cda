diff --git a/model/rtr_model.sv b/model/rtr_model.sv
index b32c028..e6bd3c6 100644
--- a/model/rtr_model.sv
+++ b/model/rtr_model.sv
@@ -72,6 +72,7 @@ module rtr_model #(
   localparam logic [11:0] ADDR_SKEW_B    = 12'h806;
   localparam logic [11:0] ADDR_PHASE     = 12'h807;
   localparam logic [11:0] ADDR_STAGE     = 12'h808;
+  localparam logic [11:0] ADDR_LOCK_LOSS = 12'h809;
 
   // error term index
   localparam int JOINT    = 0;
@@ -293,6 +294,8 @@ module rtr_model #(
   logic [3:0]  lock_ctrl;
   logic [31:0] lock_thr;
   logic        overrun_seen;
+  logic        lock_lost;
+  logic [7:0]  loss_count;
 
   // taps and set load
   int          taps [2][12];
@@ -336,6 +339,18 @@ module rtr_model #(
   int          symbols_in_delay [6];
   int          symbols_out;
 
+  // lock-loss probes for the bench: loss counts by cause, the core cycle
+  // of the last loss and of the last access, and cycles since each reset
+  int          loss_events;
+  int          overrun_losses;
+  int          double_losses;
+  longint      loss_cycle;
+  longint      access_cycle;
+  int          core_since_reset;
+  int          access_since_reset;
+  int          cfg_since_reset;
+  int          accept_since_reset;
+
   initial begin
     core_release = 2'b00;
     core_align   = 2'b11;
@@ -369,6 +384,16 @@ module rtr_model #(
     staging           = '0;
     staging_ok        = 0;
     core_cycle        = 0;
+
+    loss_events        = 0;
+    overrun_losses     = 0;
+    double_losses      = 0;
+    loss_cycle         = -1;
+    access_cycle       = -1;
+    core_since_reset   = 0;
+    access_since_reset = -1;
+    cfg_since_reset    = 0;
+    accept_since_reset = -1;
   end
 
   assign core_rst     = core_align[1];
@@ -437,6 +462,8 @@ module rtr_model #(
     bit          overrun;
     bit          clamped;
     bit          window_end;
+    bit          window_drop;
+    bit          loss;
     int          lock_sum;
     logic        lock_next;
     int          skew_next [2];
@@ -701,6 +728,8 @@ module rtr_model #(
     integ_next = integ;
     skew_next  = skew;
     lock_next  = lock;
+    window_end = 0;
+    lock_sum   = 0;
 
     if (any_valid[EXTRA]) begin
       pterm      <= (te_joint * 256) >>> loop_ctrl[3:0];
@@ -733,6 +762,11 @@ module rtr_model #(
     end
     lock <= lock_next;
 
+    // ---- lock loss -------------------------------------------------------
+
+    window_drop = window_end && lock_sum > int'(lock_thr[31:16]) && !(lock_sum < int'(lock_thr[15:0]));
+    loss        = lock && rg && !read_start && !core_rst && (overrun || window_drop);
+
     // ---- set load --------------------------------------------------------
 
     load_pending <= sel_q;
@@ -786,11 +820,12 @@ module rtr_model #(
       ADDR_LOOP_CTRL : read_value = {20'b0, loop_ctrl};
       ADDR_LOCK_CTRL : read_value = {28'b0, lock_ctrl};
       ADDR_LOCK_THR  : read_value = lock_thr;
-      ADDR_STATUS    : read_value = {26'b0, rg, held_single, 2'(nco_w), overrun_seen, lock};
+      ADDR_STATUS    : read_value = {25'b0, lock_lost, rg, held_single, 2'(nco_w), overrun_seen, lock};
       ADDR_FREQ      : read_value = 32'(integ);
       ADDR_SKEW_A    : read_value = 32'(skew[0]);
       ADDR_SKEW_B    : read_value = 32'(skew[1]);
       ADDR_PHASE     : read_value = {9'b0, nco_one, 2'(nco_w), 20'(nco_phi)};
+      ADDR_LOCK_LOSS : read_value = {24'b0, loss_count};
       default        : read_value = 32'b0;
     endcase
 
@@ -840,6 +875,31 @@ module rtr_model #(
       overrun_seen <= 0;
     end
 
+    // A loss beats the flag's clear and follows the count's clear.
+    if (loss) begin
+      lock_lost <= 1;
+    end else if (access && held_write && held_addr == ADDR_STATUS && held_wdata[6]) begin
+      lock_lost <= 0;
+    end
+    if (access && held_write && held_addr == ADDR_LOCK_LOSS) begin
+      loss_count <= loss ? 8'd1 : 8'd0;
+    end else if (loss && loss_count != 8'd255) begin
+      loss_count <= loss_count + 8'd1;
+    end
+
+    // bench probes
+    if (loss) begin
+      loss_events++;
+      loss_cycle <= core_cycle;
+      if (overrun) overrun_losses++;
+      if (overrun && window_drop) double_losses++;
+    end
+    if (access) begin
+      access_cycle       <= core_cycle;
+      access_since_reset <= core_since_reset;
+    end
+    core_since_reset <= core_rst ? 0 : core_since_reset + 1;
+
     // ---- checks ----------------------------------------------------------
 
     // Symbol spacing is exactly one sample plus the NCO step between the
@@ -931,6 +991,8 @@ module rtr_model #(
       lock_ctrl        <= 4'h6;
       lock_thr         <= 32'h0300_0180;
       overrun_seen     <= 0;
+      lock_lost        <= 0;
+      loss_count       <= 0;
       load_pending     <= 0;
       exp_afe_a_gain   <= '0;
       exp_afe_a_offset <= '0;
@@ -956,6 +1018,8 @@ module rtr_model #(
     ack_meta  <= core_ack;
     ack_sync  <= ack_meta;
 
+    cfg_since_reset <= cfg_rst ? 0 : cfg_since_reset + 1;
+
     if (cfg_rst) begin
       req_level     <= 0;
       exp_cfg_ack   <= 0;
@@ -994,6 +1058,8 @@ module rtr_model #(
       held_wdata   <= cfg_wdata;
       held_high    <= staging;
       held_high_ok <= staging_ok;
+
+      accept_since_reset <= cfg_since_reset;
     end
   end
 
