--- a/tb/recanati_tr_tb.sv
+++ b/tb/recanati_tr_tb.sv
@@ -48,6 +48,11 @@
   localparam int MEET_LEAD    = 40;
   localparam int SPLIT_SPAN   = 256;
 
+  // LOOP_CTRL values and the STATUS bit of release 2.2
+  localparam logic [31:0] LOOP_DEFAULT  = 32'h0000_0331;
+  localparam logic [31:0] LOOP_HOLD     = 32'h0000_1331;
+  localparam logic [31:0] UNLOCKED_READ = 32'h0000_0080;
+
   // ------------------------------------------------------------------------
   // Ports of the design and of the reference
   // ------------------------------------------------------------------------
@@ -1121,6 +1126,157 @@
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
@@ -1170,6 +1326,8 @@
     expect_register(STATUS, 32'h2, 32'h2, "freq: overrun status kept against a clearing write");
     stop_read();
     core_wait(30);
+    cfg_access(1'b0, STATUS, 32'hffff_ffff, value);
+    expect_register(STATUS, 32'h2, 32'h2, "freq: overrun kept by a read with write data of ones");
     reg_write(STATUS, 32'h2);
     expect_register(STATUS, 32'h2, 32'h0, "freq: overrun cleared");
     if (!lock_seen) begin
@@ -2328,10 +2486,422 @@
   endtask
 
   // ------------------------------------------------------------------------
+  // Unlocked-read helper process
+  // ------------------------------------------------------------------------
+
+  // Read gate edges and the release of a held fmt_select at planned core
+  // cycles. The lock_loss run has no fork, so an access placed at a read's
+  // end needs this process beside it.
+  localparam int GATE_EVENTS = 4;
+
+  longint gate_cycle    [GATE_EVENTS];
+  logic   gate_level    [GATE_EVENTS];
+  logic   gate_lock     [GATE_EVENTS];
+  bit     gate_window   [GATE_EVENTS];
+  int     gate_events   = 0;
+  longint release_cycle = -1;
+
+  initial begin : gate_timer
+    int next;
+    forever begin
+      wait (gate_events > 0 || release_cycle >= 0);
+      next = 0;
+      while (next < gate_events || release_cycle >= 0) begin
+        if (next < gate_events && core_cycle == gate_cycle[next]) begin
+          gate_lock[next]   = u_reference.lock;
+          gate_window[next] = window_now();
+          fmt_read_gate     = gate_level[next];
+          next++;
+        end
+        if (release_cycle >= 0 && core_cycle == release_cycle) begin
+          if (u_reference.req_sync !== 1'b1) begin
+            fail("gate timer: the request had not reached the core");
+          end
+          fmt_select    = 1'b0;
+          release_cycle = -1;
+        end
+        if ((next < gate_events && core_cycle > gate_cycle[next]) ||
+            (release_cycle >= 0 && core_cycle > release_cycle)) begin
+          fail("gate timer: a planned cycle had passed");
+          next          = gate_events;
+          release_cycle = -1;
+          fmt_select    = 1'b0;
+        end
+        core_wait(1);
+      end
+      gate_events = 0;
+    end
+  end
+
+  function automatic void plan_gate(input int index, input longint cycle, input logic level);
+    gate_cycle[index] = cycle;
+    gate_level[index] = level;
+  endfunction
+
+  // The access is carried out in cycle at: fmt_select is held until the
+  // cycle before, as in access_at_loss.
+  task automatic access_in_cycle(input longint at, input bit write, input logic [11:0] address,
+                                 input logic [31:0] data, output logic [31:0] result, input string what);
+    fmt_select    = 1'b1;
+    release_cycle = at - 1;
+    cfg_access(write, address, data, result);
+    wait (gate_events == 0);
+    if (u_reference.access_cycle != at) begin
+      fail($sformatf("%s: access in cycle %0d, planned in %0d", what, u_reference.access_cycle, at));
+    end
+  endtask
+
+  // A read of the given length whose first cycle c0 is MEET_LEAD cycles
+  // ahead, and a STATUS access in cycle c0 + length + offset.
+  task automatic short_read(input int length, input int offset, input bit write, input logic [31:0] data,
+                            output logic [31:0] result, input string what);
+    longint first;
+    first = core_cycle + MEET_LEAD;
+    plan_gate(0, first - 1, 1'b1);
+    plan_gate(1, first + length - 1, 1'b0);
+    gate_events = 2;
+    access_in_cycle(first + length + offset, write, STATUS, data, result, what);
+  endtask
+
+  // The read in progress ends with its last cycle cN MEET_LEAD cycles ahead,
+  // or at the window end that many cycles ahead, and a STATUS access is
+  // carried out in cycle cN + offset.
+  task automatic end_read(input int offset, input bit write, input logic [31:0] data, output logic [31:0] result,
+                          input string what);
+    longint last;
+    last = core_cycle + MEET_LEAD;
+    plan_gate(0, last, 1'b0);
+    gate_events = 1;
+    access_in_cycle(last + offset, write, STATUS, data, result, what);
+  endtask
+
+  task automatic expect_unlocked(input bit flag, input string what);
+    expect_register(STATUS, UNLOCKED_READ, flag ? UNLOCKED_READ : 32'h0, what);
+  endtask
+
+  task automatic expect_status(input logic [31:0] value, input logic [31:0] mask, input logic [31:0] expected,
+                               input string what);
+    if ((value & mask) !== (expected & mask)) begin
+      fail($sformatf("%s: STATUS reads %h, expected %h under mask %h", what, value, expected, mask));
+    end
+  endtask
+
+  // A one-cycle read from the main process. The start term alone flags it.
+  task automatic one_cycle_read(input bit single);
+    core_wait(1);
+    fmt_single    = single;
+    fmt_read_gate = 1'b1;
+    core_wait(1);
+    fmt_read_gate = 1'b0;
+    core_wait(20);
+  endtask
+
+  task automatic locked_read(input bit single, input string what);
+    reg_write(LOCK_THR, LOCK_ALWAYS);
+    start_read(single);
+    core_wait(2);
+    wait_lock(1'b1, what);
+    core_wait(20);
+    stop_read();
+    core_wait(20);
+  endtask
+
+  // ------------------------------------------------------------------------
+  // Run: lock_loss, read ends
+  // ------------------------------------------------------------------------
+
+  task automatic unlocked_ends();
+    logic [31:0] value;
+
+    write_channel_set(680, 1'b0, 0, 0, 0);
+    load_set(680, 1'b0);
+    reg_write(LOCK_CTRL, 32'h7);
+    reg_write(STATUS, 32'h0000_00c2);
+    expect_unlocked(1'b0, "unlocked ends: cleared");
+
+    // lock in the last cycle
+    locked_read(1'b0, "unlocked ends: lock");
+    expect_unlocked(1'b0, "unlocked ends: locked read");
+
+    // one-cycle read after a locked read, read in c2
+    if (sd_lock !== 1'b1) begin
+      fail("unlocked ends: lock not kept after the read");
+    end
+    short_read(1, 1, 1'b0, 32'h0, value, "unlocked ends: one-cycle read");
+    expect_status(value, 32'hb1, 32'h80, "unlocked ends: one-cycle read, one cycle after the set");
+    reg_write(STATUS, UNLOCKED_READ);
+    expect_unlocked(1'b0, "unlocked ends: cleared after the one-cycle read");
+
+    // two-cycle read after a locked read, read in c2 at the set
+    locked_read(1'b0, "unlocked ends: lock");
+    short_read(2, 0, 1'b0, 32'h0, value, "unlocked ends: two-cycle read");
+    expect_status(value, 32'hb1, 32'h00, "unlocked ends: two-cycle read, at the set");
+    expect_unlocked(1'b1, "unlocked ends: two-cycle read");
+
+    // two-cycle read whose c0 meets a window end with lock high
+    reg_write(STATUS, UNLOCKED_READ);
+    start_read(1'b0);
+    core_wait(2);
+    wait_lock(1'b1, "unlocked ends: lock");
+    wait_window(6, "unlocked ends: window end at a read start");
+    fmt_read_gate = 1'b0;
+    core_wait(5);
+    fmt_read_gate = 1'b1;
+    core_wait(1);
+    if (u_reference.rg !== 1'b1 || u_reference.rg_prev !== 1'b0 || u_reference.lock !== 1'b1 || !window_now()) begin
+      fail("unlocked ends: no window end with lock high at the read start");
+    end
+    fmt_read_gate = 1'b0;
+    core_wait(20);
+    expect_unlocked(1'b1, "unlocked ends: two-cycle read after a window end in c0");
+
+    // without lock, read at the set and one cycle after it
+    reg_write(STATUS, UNLOCKED_READ);
+    reg_write(LOCK_THR, LOCK_NEVER);
+    start_read(1'b0);
+    core_wait(150);
+    end_read(1, 1'b0, 32'h0, value, "unlocked ends: read in cN+1");
+    expect_status(value, 32'hb1, 32'h00, "unlocked ends: read at the set");
+    expect_unlocked(1'b1, "unlocked ends: unlocked read");
+    reg_write(STATUS, UNLOCKED_READ);
+    start_read(1'b0);
+    core_wait(150);
+    end_read(2, 1'b0, 32'h0, value, "unlocked ends: read in cN+2");
+    expect_status(value, 32'hb1, 32'h80, "unlocked ends: read one cycle after the set");
+
+    // set and clear at one edge, then clears by other writes
+    reg_write(STATUS, UNLOCKED_READ);
+    start_read(1'b0);
+    core_wait(150);
+    end_read(1, 1'b1, UNLOCKED_READ, value, "unlocked ends: clear in cN+1");
+    expect_unlocked(1'b1, "unlocked ends: set against a clear");
+    reg_write(STATUS, 32'hffff_ff7f);
+    reg_write(LOCK_LOSS, 32'hffff_ffff);
+    reg_write(12'h883, 32'hffff_ffff);
+    store_write(SRAM_T0, 9, {junk(), junk()});
+    cfg_access(1'b0, STATUS, 32'hffff_ffff, value);
+    expect_unlocked(1'b1, "unlocked ends: writes without STATUS bit 7, a read with write data of ones");
+    reg_write(STATUS, UNLOCKED_READ);
+    expect_unlocked(1'b0, "unlocked ends: cleared");
+
+    // Window ends in cN: lock falls there and the read is not flagged,
+    // lock rises there and it is.
+    reg_write(STATUS, 32'h0000_00c0);
+    start_read(1'b0);
+    arm_loss("unlocked ends: lock");
+    wait_window(MEET_LEAD, "unlocked ends: falling window end");
+    if (sd_lock !== 1'b1) begin
+      fail("unlocked ends: lock low before the falling window end");
+    end
+    end_read(1, 1'b0, 32'h0, value, "unlocked ends: lock falls in cN");
+    if (gate_lock[0] !== 1'b1 || !gate_window[0]) begin
+      fail("unlocked ends: no window end with lock high in cN");
+    end
+    expect_status(value, 32'hf1, 32'h40, "unlocked ends: after lock fell in cN");
+    core_wait(4);
+    expect_unlocked(1'b0, "unlocked ends: lock fell in cN");
+    reg_write(STATUS, 32'h0000_0040);
+    core_wait(20);
+
+    start_read(1'b0);
+    reg_write(LOCK_THR, LOCK_ALWAYS);
+    wait_window(MEET_LEAD, "unlocked ends: rising window end");
+    if (sd_lock !== 1'b0 || u_reference.lock_thr !== LOCK_ALWAYS) begin
+      fail("unlocked ends: lock high or LOCK_ALWAYS not in force before the rising window end");
+    end
+    end_read(1, 1'b0, 32'h0, value, "unlocked ends: lock rises in cN");
+    if (gate_lock[0] !== 1'b0 || !gate_window[0]) begin
+      fail("unlocked ends: no window end with lock low in cN");
+    end
+    expect_status(value, 32'hb1, 32'h01, "unlocked ends: after lock rose in cN");
+    core_wait(4);
+    expect_unlocked(1'b1, "unlocked ends: lock rose in cN");
+  endtask
+
+  // ------------------------------------------------------------------------
+  // Run: lock_loss, reads one cycle apart
+  // ------------------------------------------------------------------------
+
+  // Read gate is low for one cycle only, below the interface's minimum of
+  // 12. The flag follows its rule for any gap.
+  task automatic unlocked_gap();
+    longint      last;
+    logic [31:0] value;
+
+    // without lock, then with lock: the first read's flag is set at the
+    // edge that starts the second read
+    reg_write(STATUS, UNLOCKED_READ);
+    reg_write(LOCK_THR, LOCK_NEVER);
+    start_read(1'b0);
+    core_wait(150);
+    last = core_cycle + MEET_LEAD;
+    plan_gate(0, last, 1'b0);
+    plan_gate(1, last + 1, 1'b1);
+    gate_events = 2;
+    access_in_cycle(last + 2, 1'b0, STATUS, 32'h0, value, "unlocked gap: read in the next c0");
+    expect_status(value, 32'ha1, 32'ha0, "unlocked gap: read in the next c0");
+    reg_write(STATUS, UNLOCKED_READ);
+    reg_write(LOCK_THR, LOCK_ALWAYS);
+    wait_lock(1'b1, "unlocked gap: lock");
+    stop_read();
+    core_wait(20);
+    expect_unlocked(1'b0, "unlocked gap: second read locked");
+
+    // with lock, then a one-cycle read: only the second is flagged
+    start_read(1'b0);
+    core_wait(2);
+    wait_lock(1'b1, "unlocked gap: lock");
+    last = core_cycle + MEET_LEAD;
+    plan_gate(0, last, 1'b0);
+    plan_gate(1, last + 1, 1'b1);
+    plan_gate(2, last + 2, 1'b0);
+    gate_events = 3;
+    access_in_cycle(last + 3, 1'b0, STATUS, 32'h0, value, "unlocked gap: read at the second read's set");
+    if (gate_lock[0] !== 1'b1 || gate_lock[2] !== 1'b1) begin
+      fail("unlocked gap: lock low in the last cycle of either read");
+    end
+    expect_status(value, 32'hb1, 32'h00, "unlocked gap: read at the second read's set");
+    expect_unlocked(1'b1, "unlocked gap: one-cycle read after one cycle of gap");
+  endtask
+
+  // ------------------------------------------------------------------------
+  // Run: lock_loss, unlocked read in single-reader mode
+  // ------------------------------------------------------------------------
+
+  task automatic unlocked_single();
+    logic [31:0] value;
+
+    channel.noise_only[1] = 1'b1;
+    write_channel_set(690, 1'b1, 0, 0, 0);
+    load_set(690, 1'b1);
+    reg_write(STATUS, UNLOCKED_READ);
+    reg_write(LOCK_THR, LOCK_NEVER);
+    start_read(1'b1);
+    core_wait(150);
+    end_read(1, 1'b0, 32'h0, value, "unlocked single: read in cN+1");
+    expect_status(value, 32'hb1, 32'h10, "unlocked single: read at the set");
+    expect_unlocked(1'b1, "unlocked single: unlocked read");
+    reg_write(STATUS, UNLOCKED_READ);
+
+    locked_read(1'b1, "unlocked single: lock");
+    expect_unlocked(1'b0, "unlocked single: locked read");
+    short_read(1, 1, 1'b0, 32'h0, value, "unlocked single: one-cycle read");
+    expect_status(value, 32'hb1, 32'h90, "unlocked single: one-cycle read, one cycle after the set");
+    reg_write(STATUS, UNLOCKED_READ);
+    channel.noise_only[1] = 1'b0;
+    load_set(680, 1'b0);
+  endtask
+
+  // ------------------------------------------------------------------------
+  // Run: lock_loss, unlocked read and skew hold across resets
+  // ------------------------------------------------------------------------
+
+  task automatic unlocked_resets();
+    int          waited;
+    logic [31:0] value;
+
+    // A core reset in mid-read with the flag and the hold set. The read
+    // that it ends sets nothing, and the one after it locks.
+    reg_write(LOCK_THR, LOCK_NEVER);
+    one_cycle_read(1'b0);
+    expect_unlocked(1'b1, "unlocked resets: flag before the reset");
+    reg_write(LOOP_CTRL, LOOP_HOLD);
+    start_read(1'b0);
+    core_wait(100);
+    core_pulse_cycles = 16;
+    wait (core_rst_n === 1'b0);
+    reg_read(STATUS, value);
+    wait (core_pulse_cycles == 0);
+    if (u_reference.access_since_reset != 0 || value[7] !== 1'b0) begin
+      fail($sformatf("unlocked resets: STATUS %h read %0d cycles after the core reset", value,
+                     u_reference.access_since_reset));
+    end
+    expect_register(LOOP_CTRL, 32'hffff_ffff, LOOP_DEFAULT, "unlocked resets: LOOP_CTRL after the core reset");
+    reg_write(LOCK_THR, LOCK_ALWAYS);
+    wait_lock(1'b1, "unlocked resets: lock after the reset");
+    stop_read();
+    core_wait(20);
+    expect_unlocked(1'b0, "unlocked resets: read ended by the reset");
+
+    // Core reset first asserted in cN (late 0) and in cN+1 (late 1) of a
+    // read without lock. Both clear the flag and set nothing.
+    for (int late = 0; late < 2; late++) begin
+      one_cycle_read(1'b0);
+      reg_write(LOCK_THR, LOCK_NEVER);
+      start_read(1'b0);
+      core_wait(60);
+      core_pulse_cycles = 8;
+      waited = 0;
+      while (waited < 8 && !(late == 0 ? u_reference.core_rst === 1'b1 :
+                                         u_reference.core_align[0] === 1'b1 && u_reference.core_rst === 1'b0)) begin
+        core_wait(1);
+        waited++;
+      end
+      if (u_reference.rg !== 1'b1 || u_reference.lock !== 1'b0 || u_reference.core_rst !== (late == 0)) begin
+        fail($sformatf("unlocked resets: reset %0d cycles after the last read cycle not placed", late));
+      end
+      fmt_read_gate = 1'b0;
+      reg_read(STATUS, value);
+      wait (core_pulse_cycles == 0);
+      core_wait(4);
+      if (value[7] !== 1'b0) begin
+        fail($sformatf("unlocked resets: STATUS %h after a reset %0d cycles after cN", value, late));
+      end
+      expect_unlocked(1'b0, "unlocked resets: nothing set after the reset");
+    end
+
+    // a LOOP_CTRL write in the first cycle after a core reset
+    core_pulse_cycles = 8;
+    wait (core_rst_n === 1'b0);
+    reg_write(LOOP_CTRL, LOOP_HOLD);
+    wait (core_pulse_cycles == 0);
+    if (u_reference.access_since_reset != 0) begin
+      fail($sformatf("unlocked resets: LOOP_CTRL written %0d cycles after the core reset",
+                     u_reference.access_since_reset));
+    end
+    expect_register(LOOP_CTRL, 32'hffff_ffff, LOOP_HOLD, "unlocked resets: LOOP_CTRL written after the core reset");
+
+    // Configuration resets keep the flag and the hold. Accesses in the
+    // first cycle after each one, and a clear cut by one.
+    one_cycle_read(1'b0);
+    cfg_reset_after(-1);
+    wait (cfg_rst_n === 1'b0);
+    reg_read(STATUS, value);
+    wait (cfg_pulse_delay < -1);
+    if (u_reference.accept_since_reset != 0 || value[7] !== 1'b1) begin
+      fail($sformatf("unlocked resets: STATUS %h accepted %0d cycles after the configuration reset", value,
+                     u_reference.accept_since_reset));
+    end
+    cfg_reset_after(-1);
+    wait (cfg_rst_n === 1'b0);
+    reg_read(LOOP_CTRL, value);
+    wait (cfg_pulse_delay < -1);
+    if (u_reference.accept_since_reset != 0 || value !== LOOP_HOLD) begin
+      fail($sformatf("unlocked resets: LOOP_CTRL %h accepted %0d cycles after the configuration reset", value,
+                     u_reference.accept_since_reset));
+    end
+    cfg_reset_after(-1);
+    wait (cfg_rst_n === 1'b0);
+    reg_write(LOOP_CTRL, LOOP_DEFAULT);
+    wait (cfg_pulse_delay < -1);
+    if (u_reference.accept_since_reset != 0) begin
+      fail($sformatf("unlocked resets: LOOP_CTRL write accepted %0d cycles after the configuration reset",
+                     u_reference.accept_since_reset));
+    end
+    expect_register(LOOP_CTRL, 32'hffff_ffff, LOOP_DEFAULT, "unlocked resets: LOOP_CTRL after the configuration reset");
+    expect_unlocked(1'b1, "unlocked resets: flag kept by the configuration resets");
+    cfg_reset_after(1);
+    reg_write(STATUS, UNLOCKED_READ);
+    wait (cfg_pulse_delay < -1);
+    expect_unlocked(1'b0, "unlocked resets: clear cut by a configuration reset");
+  endtask
+
+  // ------------------------------------------------------------------------
   // Run: lock_loss
   // ------------------------------------------------------------------------
 
   task automatic run_lock_loss();
+    expect_register(STATUS, UNLOCKED_READ, 32'h0, "lock_loss: unlocked_read at reset");
     $display("lock_loss: window update");
     loss_window();
     $display("lock_loss: falls that do not count");
@@ -2348,6 +2918,14 @@
     loss_core_reset();
     $display("lock_loss: configuration reset");
     loss_cfg_reset();
+    $display("lock_loss: read ends");
+    unlocked_ends();
+    $display("lock_loss: reads one cycle apart");
+    unlocked_gap();
+    $display("lock_loss: unlocked read in single-reader mode");
+    unlocked_single();
+    $display("lock_loss: unlocked read and skew hold across resets");
+    unlocked_resets();
   endtask
 
   function automatic void finish_run();
