--- a/tb/recanati_tr_tb.sv
+++ b/tb/recanati_tr_tb.sv
@@ -48,6 +48,10 @@
   localparam int MEET_LEAD    = 40;
   localparam int SPLIT_SPAN   = 256;
 
+  // LOOP_CTRL values of release 2.2
+  localparam logic [31:0] LOOP_DEFAULT  = 32'h0000_0331;
+  localparam logic [31:0] LOOP_HOLD     = 32'h0000_1331;
+
   // ------------------------------------------------------------------------
   // Ports of the design and of the reference
   // ------------------------------------------------------------------------
@@ -1121,6 +1125,157 @@
     end
 
     checked_read("skew tracked", 1'b0, 1500, 300);
+
+    $display("skew: skew hold");
+    skew_hold_cases();
+  endtask
+
+  // ------------------------------------------------------------------------
+  // Run: skew, skew hold
+  // ------------------------------------------------------------------------
+
+  task automatic expect_skews(input int skew_a, input int skew_b, input string what);
+    int got_a;
+    int got_b;
+    read_skews(got_a, got_b);
+    if (got_a != skew_a || got_b != skew_b) begin
+      fail($sformatf("%s: skews %0d %0d, expected %0d %0d", what, got_a, got_b, skew_a, skew_b));
+    end
+  endtask
+
+  // One read from the priors of set 150 with or without the hold. The
+  // skews are read early in it, before lock, and after it.
+  task automatic hold_acquire(input bit hold, output int early_a, output int late_a, output int late_b);
+    int early_b;
+
+    reg_write(LOOP_CTRL, hold ? LOOP_HOLD : LOOP_DEFAULT);
+    load_set(150, 1'b0);
+    start_read(1'b0);
+    core_wait(150);
+    read_skews(early_a, early_b);
+    if (sd_lock !== 1'b0) begin
+      fail("skew hold: lock before the first window end");
+    end
+    wait_lock(1'b1, "skew hold: lock");
+    core_wait(300);
+    stop_read();
+    core_wait(20);
+    read_skews(late_a, late_b);
+    $display("skew hold: hold %0d, skews %0d %0d before lock, %0d %0d after the read", hold, early_a, early_b,
+             late_a, late_b);
+    if (late_a + late_b != 2 * SKEW_STEPS) begin
+      fail($sformatf("skew hold: sum of skews %0d", late_a + late_b));
+    end
+  endtask
+
+  task automatic skew_hold_cases();
+    int          skew_a;
+    int          skew_b;
+    int          held_a;
+    int          held_b;
+    int          early_a;
+    int          late_a;
+    int          late_b;
+    int          free_late_a;
+    int          free_late_b;
+    logic [31:0] value;
+
+    // bit 12 among the reserved bits
+    expect_register(LOOP_CTRL, 32'hffff_ffff, LOOP_DEFAULT, "skew hold: LOOP_CTRL at reset");
+    reg_write(LOOP_CTRL, 32'h0010_1331);
+    expect_register(LOOP_CTRL, 32'hffff_ffff, LOOP_HOLD, "skew hold: write with bits 12 and 20");
+    reg_write(LOOP_CTRL, 32'hffff_efff);
+    expect_register(LOOP_CTRL, 32'hffff_ffff, 32'h0000_0fff, "skew hold: write of ones but bit 12");
+    reg_write(LOOP_CTRL, 32'hffff_ffff);
+    expect_register(LOOP_CTRL, 32'hffff_ffff, 32'h0000_1fff, "skew hold: write of ones");
+
+    // Priors of +3 and -1 phase steps against arrivals that pull the
+    // skews about 13,000 apart, so that a free skew loop moves at once.
+    channel.arrival = '{-0.15, 0.25};
+    write_channel_set(150, 1'b0, 3, -1, 0);
+    write_channel_set(151, 1'b0, -5, 6, 0);
+
+    // a read that never locks
+    reg_write(LOCK_THR, LOCK_NEVER);
+    for (int hold = 1; hold >= 0; hold--) begin
+      reg_write(LOOP_CTRL, hold ? LOOP_HOLD : LOOP_DEFAULT);
+      load_set(150, 1'b0);
+      start_read(1'b0);
+      core_wait(300);
+      read_skews(skew_a, skew_b);
+      reg_read(PHASE, value);
+      core_wait(200);
+      stop_read();
+      core_wait(20);
+      read_skews(held_a, held_b);
+      $display("skew hold: hold %0d without lock, skews %0d %0d mid-read, %0d %0d after", hold, skew_a, skew_b,
+               held_a, held_b);
+      if (hold && (skew_a != 3 * SKEW_STEPS || skew_b != -SKEW_STEPS ||
+                   held_a != 3 * SKEW_STEPS || held_b != -SKEW_STEPS)) begin
+        fail("skew hold: skews moved in a read without lock");
+      end
+      if (!hold && (held_a - 3 * SKEW_STEPS < SKEW_STEPS && 3 * SKEW_STEPS - held_a < SKEW_STEPS)) begin
+        fail("skew hold: free skews moved less than one phase step, so the hold has nothing to show");
+      end
+      if (held_a + held_b != 2 * SKEW_STEPS) begin
+        fail($sformatf("skew hold: sum of skews %0d", held_a + held_b));
+      end
+    end
+
+    // Acquisition with one 256-cycle window, which raises lock at its end.
+    // The held skews wait for it, and then move.
+    reg_write(LOCK_CTRL, 32'h8);
+    reg_write(LOCK_THR, LOCK_ALWAYS);
+    hold_acquire(1'b1, early_a, late_a, late_b);
+    if (early_a != 3 * SKEW_STEPS) begin
+      fail($sformatf("skew hold: skew A %0d before lock with the hold", early_a));
+    end
+    if (late_a == 3 * SKEW_STEPS) begin
+      fail("skew hold: skew A held after lock");
+    end
+    hold_acquire(1'b0, early_a, free_late_a, free_late_b);
+    if (early_a == 3 * SKEW_STEPS) begin
+      fail("skew hold: free skew A still at its prior before lock");
+    end
+    if (late_a == free_late_a && late_b == free_late_b) begin
+      fail("skew hold: held and free acquisitions end at the same skews");
+    end
+
+    // written in mid-read without lock: the skews stop, then move again
+    reg_write(LOCK_THR, LOCK_NEVER);
+    reg_write(LOOP_CTRL, LOOP_DEFAULT);
+    load_set(150, 1'b0);
+    start_read(1'b0);
+    core_wait(100);
+    reg_write(LOOP_CTRL, LOOP_HOLD);
+    read_skews(held_a, held_b);
+    core_wait(100);
+    expect_skews(held_a, held_b, "skew hold: set in mid-read");
+    reg_write(LOOP_CTRL, LOOP_DEFAULT);
+    core_wait(100);
+    read_skews(skew_a, skew_b);
+    if (skew_a == held_a) begin
+      fail("skew hold: skews still held after the hold was cleared in mid-read");
+    end
+
+    // set loads beat the hold, in mid-read and in idle
+    reg_write(LOOP_CTRL, LOOP_HOLD);
+    load_set(151, 1'b0);
+    core_wait(4);
+    expect_skews(-5 * SKEW_STEPS, 6 * SKEW_STEPS, "skew hold: set load in mid-read");
+    core_wait(100);
+    expect_skews(-5 * SKEW_STEPS, 6 * SKEW_STEPS, "skew hold: held after the load");
+    stop_read();
+    core_wait(20);
+    load_set(150, 1'b0);
+    core_wait(4);
+    expect_skews(3 * SKEW_STEPS, -SKEW_STEPS, "skew hold: set load in idle");
+
+    // a core reset clears the held skews and the hold
+    core_reset_pulse(8);
+    core_wait(4);
+    expect_skews(0, 0, "skew hold: core reset");
+    expect_register(LOOP_CTRL, 32'hffff_ffff, LOOP_DEFAULT, "skew hold: LOOP_CTRL after core reset");
   endtask
 
   // ------------------------------------------------------------------------
