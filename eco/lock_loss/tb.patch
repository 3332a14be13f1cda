diff --git a/tb/recanati_tr_tb.sv b/tb/recanati_tr_tb.sv
index 451097b..b5115b9 100644
--- a/tb/recanati_tr_tb.sv
+++ b/tb/recanati_tr_tb.sv
@@ -21,6 +21,7 @@ module recanati_tr_tb;
   localparam logic [11:0] SKEW_B    = 12'h806;
   localparam logic [11:0] PHASE     = 12'h807;
   localparam logic [11:0] STAGE     = 12'h808;
+  localparam logic [11:0] LOCK_LOSS = 12'h809;
 
   localparam int SRAM_T0 = 0;
   localparam int SRAM_T1 = 1;
@@ -35,6 +36,18 @@ module recanati_tr_tb;
   localparam int SKEW_STEPS      = 1024;
   localparam int SKEW_ONE_SAMPLE = 32768;
 
+  // LOCK_THR values: the reset value, lock set at every window end,
+  // cleared at every one, held with every sum above thr_off, or kept
+  localparam logic [31:0] LOCK_DEFAULT = 32'h0300_0180;
+  localparam logic [31:0] LOCK_ALWAYS  = 32'hffff_ffff;
+  localparam logic [31:0] LOCK_NEVER   = 32'h0000_0000;
+  localparam logic [31:0] LOCK_HOLD    = 32'h0000_ffff;
+  localparam logic [31:0] LOCK_KEEP    = 32'hffff_0000;
+
+  localparam int LOCK_TIMEOUT = 400;
+  localparam int MEET_LEAD    = 40;
+  localparam int SPLIT_SPAN   = 256;
+
   // ------------------------------------------------------------------------
   // Ports of the design and of the reference
   // ------------------------------------------------------------------------
@@ -1517,6 +1530,719 @@ module recanati_tr_tb;
     end
   endtask
 
+  // ------------------------------------------------------------------------
+  // Lock-loss helper processes
+  // ------------------------------------------------------------------------
+
+  // The simulator's build splits long functions and can then lose the
+  // join of a fork, so the lock_loss run has no fork. Steps that must run
+  // beside its accesses are processes of their own, started by a flag.
+  bit    select_held       = 0;
+  string select_what       = "";
+  int    core_pulse_cycles = 0;
+  int    cfg_pulse_delay   = -2;
+
+  // fmt_select drops one cycle before the window end, for access_at_loss
+  initial begin : select_release
+    forever begin
+      wait (select_held);
+      wait_window(1, select_what);
+      if (u_reference.req_sync !== 1'b1) begin
+        fail($sformatf("%s: the request had not reached the core", select_what));
+      end
+      fmt_select  = 1'b0;
+      select_held = 1'b0;
+    end
+  end
+
+  initial begin : core_pulse
+    forever begin
+      wait (core_pulse_cycles > 0);
+      core_reset_pulse(core_pulse_cycles);
+      core_pulse_cycles = 0;
+    end
+  end
+
+  // A delay of -1 starts the pulse at once, and N starts it N clk_cfg
+  // cycles after the next edge. The delay returns to -2 when it ends.
+  initial begin : cfg_pulse
+    forever begin
+      wait (cfg_pulse_delay >= -1);
+      if (cfg_pulse_delay >= 0) begin
+        @(posedge clk_cfg);
+        cfg_wait(cfg_pulse_delay);
+      end
+      cfg_reset_pulse(4);
+      cfg_pulse_delay = -2;
+    end
+  end
+
+  function automatic void cfg_reset_after(input int delay);
+    cfg_pulse_delay = delay;
+  endfunction
+
+  // ------------------------------------------------------------------------
+  // Lock-loss steps
+  // ------------------------------------------------------------------------
+
+  task automatic expect_loss(input bit flag, input int count, input string what);
+    logic [31:0] value;
+    reg_read(STATUS, value);
+    if (value[6] !== flag) begin
+      fail($sformatf("%s: STATUS %h, lock_lost expected %0d", what, value, flag));
+    end
+    reg_read(LOCK_LOSS, value);
+    if (value !== 32'(count)) begin
+      fail($sformatf("%s: LOCK_LOSS reads %h, expected %0d", what, value, count));
+    end
+  endtask
+
+  // a set of its own, the window length, default thresholds, both cleared
+  task automatic loss_setup(input int set, input bit single, input int window, input string what);
+    write_channel_set(set, single, 0, 0, 0);
+    load_set(set, single);
+    reg_write(LOCK_CTRL, 32'(window));
+    reg_write(LOCK_THR, LOCK_DEFAULT);
+    reg_write(STATUS, 32'h0000_0042);
+    reg_write(LOCK_LOSS, 32'h0);
+    expect_loss(1'b0, 0, what);
+  endtask
+
+  task automatic wait_lock(input logic level, input string what);
+    int waited;
+    waited = 0;
+    while (sd_lock !== level) begin
+      core_wait(1);
+      waited++;
+      if (waited > LOCK_TIMEOUT) begin
+        fail($sformatf("%s: sd_lock not %b after %0d cycles", what, level, waited));
+        return;
+      end
+    end
+  endtask
+
+  task automatic lock_on(input string what);
+    reg_write(LOCK_THR, LOCK_ALWAYS);
+    wait_lock(1'b1, what);
+  endtask
+
+  task automatic lose_lock(input string what);
+    reg_write(LOCK_THR, LOCK_NEVER);
+    wait_lock(1'b0, what);
+  endtask
+
+  // lock high, and LOCK_NEVER in force early in the next window
+  task automatic arm_loss(input string what);
+    lock_on(what);
+    reg_write(LOCK_THR, LOCK_NEVER);
+  endtask
+
+  // Cycles from the current one to the next window end, read from the
+  // reference. Every cycle of a read at the nominal rate after the fill
+  // time has a valid symbol, so the window count rises by one a cycle.
+  function automatic int window_ahead();
+    return (1 << u_reference.lock_ctrl) - 1 - u_reference.lock_count;
+  endfunction
+
+  function automatic bit window_now();
+    return window_ahead() == 0 && u_reference.any_valid[0];
+  endfunction
+
+  task automatic wait_window(input int ahead, input string what);
+    int waited;
+    waited = 0;
+    while (window_ahead() != ahead || !u_reference.any_valid[0]) begin
+      core_wait(1);
+      waited++;
+      if (waited > LOCK_TIMEOUT) begin
+        fail($sformatf("%s: no window end %0d cycles ahead", what, ahead));
+        return;
+      end
+    end
+  endtask
+
+  // An access in the cycle whose closing edge is the loss. Set loads from
+  // a held fmt_select keep sel_q high, and the access waits for the first
+  // cycle with sel_q low. Dropping fmt_select one cycle before the window
+  // end therefore places the access exactly there. arm_loss comes first.
+  task automatic access_at_loss(input bit write, input logic [11:0] address, input logic [31:0] data,
+                                output logic [31:0] result, input string what);
+    wait_window(MEET_LEAD, what);
+    if (sd_lock !== 1'b1) begin
+      fail($sformatf("%s: lock low before the window end", what));
+    end
+    fmt_select  = 1'b1;
+    select_what = what;
+    select_held = 1'b1;
+    cfg_access(write, address, data, result);
+    if (select_held) begin
+      fail($sformatf("%s: fmt_select still held after the access", what));
+    end
+    if (u_reference.access_cycle != u_reference.loss_cycle) begin
+      fail($sformatf("%s: access in cycle %0d, loss in cycle %0d", what, u_reference.access_cycle,
+                     u_reference.loss_cycle));
+    end
+  endtask
+
+  // The smallest error sum SE that at least half of the valid cycles stay
+  // below, taken from the reference.
+  task automatic error_split(output int split);
+    int histogram[512];
+    int taken;
+    int below;
+    taken = 0;
+    foreach (histogram[k]) histogram[k] = 0;
+    while (taken < SPLIT_SPAN) begin
+      core_wait(1);
+      if (u_reference.any_valid[0]) begin
+        histogram[u_reference.se[0] > 511 ? 511 : u_reference.se[0]]++;
+        taken++;
+      end
+    end
+    split = 1;
+    below = histogram[0];
+    while (below < SPLIT_SPAN / 2) begin
+      below += histogram[split];
+      split++;
+    end
+  endtask
+
+  // With one-cycle windows, thr_on = split and thr_off = split - 1 set
+  // lock in about half of the cycles and clear it in the rest. LOCK_CTRL
+  // must be 0 before the read starts, because a window count already past
+  // zero would first run to its wrap.
+  function automatic logic [31:0] split_thresholds(input int split);
+    return {16'(split - 1), 16'(split)};
+  endfunction
+
+  task automatic toggle_lock(output int split);
+    error_split(split);
+    reg_write(LOCK_THR, split_thresholds(split));
+  endtask
+
+  // ------------------------------------------------------------------------
+  // Run: lock_loss, window update
+  // ------------------------------------------------------------------------
+
+  task automatic loss_window();
+    int events;
+
+    expect_loss(1'b0, 0, "loss window: reset values");
+    write_channel_set(600, 1'b0, 0, 0, 0);
+    load_set(600, 1'b0);
+    events = u_reference.loss_events;
+    start_read(1'b0);
+    wait_lock(1'b1, "loss window: acquisition");
+
+    // Sums above thr_off with thr_on above them, then thresholds that
+    // never change lock: lock stays.
+    reg_write(LOCK_THR, LOCK_HOLD);
+    core_wait(4 * 64);
+    reg_write(LOCK_THR, LOCK_KEEP);
+    core_wait(4 * 64);
+    if (sd_lock !== 1'b1) begin
+      fail("loss window: lock fell with thresholds that keep it");
+    end
+    expect_loss(1'b0, 0, "loss window: lock held");
+
+    // one loss, then window ends with lock already low
+    lose_lock("loss window: first loss");
+    core_wait(4 * 64);
+    expect_loss(1'b1, 1, "loss window: one loss");
+    for (int round = 0; round < 2; round++) begin
+      lock_on("loss window: lock again");
+      lose_lock("loss window: next loss");
+    end
+    expect_loss(1'b1, 3, "loss window: three losses");
+
+    // writes that clear neither
+    reg_write(STATUS, 32'h0000_0002);
+    reg_write(STATUS, 32'hffff_ffbf);
+    store_write(SRAM_T0, 9, {junk(), junk()});
+    reg_write(12'h80a, 32'hffff_ffff);
+    reg_write(12'hc09, 32'hffff_ffff);
+    reg_write(12'h819, 32'hffff_ffff);
+    expect_loss(1'b1, 3, "loss window: other writes");
+    expect_register(12'h80a, 32'hffff_ffff, 32'h0, "loss window: unmapped 0x80a");
+    expect_register(12'hc09, 32'hffff_ffff, 32'h0, "loss window: unmapped 0xc09");
+    expect_register(12'h819, 32'hffff_ffff, 32'h0, "loss window: unmapped 0x819");
+
+    // each clear alone
+    reg_write(STATUS, 32'h0000_0040);
+    expect_loss(1'b0, 3, "loss window: flag cleared");
+    reg_write(LOCK_LOSS, 32'h0000_0000);
+    expect_loss(1'b0, 0, "loss window: count cleared by a write of zero");
+
+    // clears in idle, with the loop root gate closed
+    lock_on("loss window: lock before idle");
+    lose_lock("loss window: loss before idle");
+    stop_read();
+    core_wait(40);
+    expect_loss(1'b1, 1, "loss window: idle");
+    reg_write(STATUS, 32'h0000_0040);
+    reg_write(LOCK_LOSS, 32'hffff_ffff);
+    expect_loss(1'b0, 0, "loss window: cleared in idle");
+
+    if (u_reference.loss_events - events != 4) begin
+      fail($sformatf("loss window: %0d losses in the reference, 4 intended", u_reference.loss_events - events));
+    end
+  endtask
+
+  // ------------------------------------------------------------------------
+  // Run: lock_loss, falls that do not count
+  // ------------------------------------------------------------------------
+
+  task automatic loss_exempt();
+    loss_setup(620, 1'b0, 7, "loss exempt: setup");
+    reg_write(LOCK_THR, LOCK_ALWAYS);
+
+    // lock high from one read into the next read's start
+    read_for(1'b0, 500);
+    core_wait(20);
+    if (sd_lock !== 1'b1) begin
+      fail("loss exempt: lock not high after the first read");
+    end
+    start_read(1'b0);
+    core_wait(1);
+    if (u_reference.rg !== 1'b1 || u_reference.rg_prev !== 1'b0 || u_reference.lock !== 1'b1) begin
+      fail("loss exempt: the read start did not meet a high lock");
+    end
+    core_wait(1);
+    if (sd_lock !== 1'b0) begin
+      fail("loss exempt: lock not cleared by the read start");
+    end
+    expect_loss(1'b0, 0, "loss exempt: read start");
+
+    // Read gate is low for five cycles only, below the interface's minimum
+    // of 12, so that a window end of the drain falls on the next read's
+    // start edge. The ordering table gives that case.
+    wait_lock(1'b1, "loss exempt: lock");
+    reg_write(LOCK_THR, LOCK_NEVER);
+    wait_window(6, "loss exempt: window end at a read start");
+    fmt_read_gate = 1'b0;
+    core_wait(5);
+    fmt_read_gate = 1'b1;
+    core_wait(1);
+    if (u_reference.rg !== 1'b1 || u_reference.rg_prev !== 1'b0 || u_reference.lock !== 1'b1 || !window_now()) begin
+      fail("loss exempt: no window end with lock high at the read start");
+    end
+    core_wait(1);
+    if (sd_lock !== 1'b0) begin
+      fail("loss exempt: lock not cleared at the read start");
+    end
+    expect_loss(1'b0, 0, "loss exempt: window end at a read start");
+
+    // window ends in the last cycle with rg high, counted, and in the
+    // first cycle with rg low, not counted
+    arm_loss("loss exempt: lock");
+    wait_window(0, "loss exempt: last cycle with rg high");
+    fmt_read_gate = 1'b0;
+    if (u_reference.rg !== 1'b1 || u_reference.lock !== 1'b1) begin
+      fail("loss exempt: window end not in the last read cycle");
+    end
+    core_wait(20);
+    expect_loss(1'b1, 1, "loss exempt: last cycle with rg high");
+    reg_write(STATUS, 32'h0000_0040);
+    reg_write(LOCK_LOSS, 32'h0);
+    start_read(1'b0);
+    arm_loss("loss exempt: lock");
+    wait_window(1, "loss exempt: first cycle with rg low");
+    fmt_read_gate = 1'b0;
+    core_wait(1);
+    if (u_reference.rg !== 1'b0 || u_reference.lock !== 1'b1 || !window_now()) begin
+      fail("loss exempt: window end not in the first cycle after the read");
+    end
+    core_wait(20);
+    if (sd_lock !== 1'b0) begin
+      fail("loss exempt: lock kept through the drain window end");
+    end
+    expect_loss(1'b0, 0, "loss exempt: first cycle with rg low");
+  endtask
+
+  // ------------------------------------------------------------------------
+  // Run: lock_loss, overrun
+  // ------------------------------------------------------------------------
+
+  task automatic loss_overrun();
+    int frequency;
+    int events;
+    int overruns;
+    int doubles;
+    int split;
+    int waited;
+
+    // Symbols faster than samples drive the window to its upper edge.
+    // LOCK_ALWAYS raises lock at every window end, so only an overrun can
+    // take it away.
+    frequency             = prior_frequency(2000.0);
+    channel.frequency_ppm = -prior_ppm(frequency);
+    write_channel_set(610, 1'b0, 0, 0, -frequency);
+    load_set(610, 1'b0);
+    reg_write(LOCK_CTRL, 32'h6);
+    reg_write(LOCK_THR, LOCK_ALWAYS);
+    reg_write(STATUS, 32'h0000_0042);
+    reg_write(LOCK_LOSS, 32'h0);
+    events   = u_reference.loss_events;
+    overruns = u_reference.overrun_losses;
+
+    start_read(1'b0);
+    waited = 0;
+    while (u_reference.overrun_losses == overruns && waited < 3000) begin
+      core_wait(1);
+      waited++;
+    end
+    if (u_reference.overrun_losses == overruns) begin
+      fail("loss overrun: no overrun met a high lock");
+    end
+    error_split(split);
+    stop_read();
+    core_wait(30);
+    if (u_reference.loss_events - events != u_reference.overrun_losses - overruns) begin
+      fail("loss overrun: a loss by the window update with LOCK_ALWAYS");
+    end
+    expect_register(STATUS, 32'h42, 32'h42, "loss overrun: overrun and lock_lost");
+    expect_register(LOCK_LOSS, 32'hffff_ffff, 32'(u_reference.loss_events - events), "loss overrun: count");
+
+    // each status bit clears alone
+    reg_write(STATUS, 32'h0000_0040);
+    expect_register(STATUS, 32'h42, 32'h02, "loss overrun: lock_lost cleared");
+    reg_write(STATUS, 32'h0000_0002);
+    expect_register(STATUS, 32'h42, 32'h00, "loss overrun: overrun cleared");
+
+    // One-cycle windows through gaps between overruns, until an overrun
+    // and a window-end fall meet at one edge. That edge counts once.
+    reg_write(LOCK_CTRL, 32'h0);
+    reg_write(LOCK_THR, split_thresholds(split));
+    reg_write(LOCK_LOSS, 32'h0);
+    events  = u_reference.loss_events;
+    doubles = u_reference.double_losses;
+    start_read(1'b0);
+    waited = 0;
+    while (u_reference.double_losses == doubles && waited < 3000) begin
+      core_wait(1);
+      waited++;
+    end
+    reg_write(LOCK_THR, LOCK_NEVER);
+    core_wait(4);
+    $display("loss overrun: %0d losses, %0d of them by an overrun and a window end", u_reference.loss_events - events,
+             u_reference.double_losses - doubles);
+    if (u_reference.double_losses == doubles) begin
+      fail("loss overrun: no overrun met a window-end fall");
+    end
+    expect_register(LOCK_LOSS, 32'hffff_ffff, 32'(u_reference.loss_events - events), "loss overrun: one count an edge");
+    stop_read();
+    core_wait(30);
+    channel.frequency_ppm = 0.0;
+  endtask
+
+  // ------------------------------------------------------------------------
+  // Run: lock_loss, requests that meet
+  // ------------------------------------------------------------------------
+
+  task automatic loss_meet();
+    logic [31:0] value;
+
+    loss_setup(630, 1'b0, 7, "loss meet: setup");
+    start_read(1'b0);
+    for (int round = 0; round < 2; round++) begin
+      lock_on("loss meet: lock");
+      lose_lock("loss meet: loss");
+    end
+    reg_write(STATUS, 32'h0000_0040);
+    expect_loss(1'b0, 2, "loss meet: two losses, flag cleared");
+
+    // reads in the loss cycle return the values before it
+    arm_loss("loss meet: lock");
+    access_at_loss(1'b0, STATUS, 32'h0, value, "loss meet: STATUS read");
+    if (value[6] !== 1'b0 || value[0] !== 1'b1) begin
+      fail($sformatf("loss meet: STATUS read in the loss cycle gives %h", value));
+    end
+    expect_loss(1'b1, 3, "loss meet: after the STATUS read");
+
+    arm_loss("loss meet: lock");
+    access_at_loss(1'b0, LOCK_LOSS, 32'h0, value, "loss meet: LOCK_LOSS read");
+    if (value !== 32'd3) begin
+      fail($sformatf("loss meet: LOCK_LOSS read in the loss cycle gives %h", value));
+    end
+    expect_loss(1'b1, 4, "loss meet: after the LOCK_LOSS read");
+
+    // the loss beats the flag's clear
+    arm_loss("loss meet: lock");
+    access_at_loss(1'b1, STATUS, 32'h0000_0040, value, "loss meet: STATUS clear");
+    expect_loss(1'b1, 5, "loss meet: flag clear against a loss");
+
+    // the count's clear goes first, and the loss then counts
+    arm_loss("loss meet: lock");
+    access_at_loss(1'b1, LOCK_LOSS, 32'h0, value, "loss meet: LOCK_LOSS clear");
+    expect_loss(1'b1, 1, "loss meet: count clear against a loss");
+
+    stop_read();
+    core_wait(30);
+  endtask
+
+  // ------------------------------------------------------------------------
+  // Run: lock_loss, single-reader mode
+  // ------------------------------------------------------------------------
+
+  task automatic loss_single();
+    int          split;
+    logic [31:0] value;
+
+    channel.noise_only[1] = 1'b1;
+    loss_setup(650, 1'b1, 7, "loss single: setup");
+    start_read(1'b1);
+    lock_on("loss single: lock");
+    expect_register(STATUS, 32'h10, 32'h10, "loss single: held_single");
+
+    lose_lock("loss single: loss");
+    lock_on("loss single: lock again");
+    lose_lock("loss single: loss");
+    expect_loss(1'b1, 2, "loss single: two losses");
+
+    arm_loss("loss single: lock");
+    access_at_loss(1'b1, LOCK_LOSS, 32'h0, value, "loss single: LOCK_LOSS clear");
+    expect_loss(1'b1, 1, "loss single: count clear against a loss");
+    arm_loss("loss single: lock");
+    access_at_loss(1'b1, STATUS, 32'h0000_0040, value, "loss single: STATUS clear");
+    expect_loss(1'b1, 2, "loss single: flag clear against a loss");
+    reg_write(STATUS, 32'h0000_0040);
+    arm_loss("loss single: lock");
+    access_at_loss(1'b0, STATUS, 32'h0, value, "loss single: STATUS read");
+    if (value[6] !== 1'b0 || value[0] !== 1'b1) begin
+      fail($sformatf("loss single: STATUS read in the loss cycle gives %h", value));
+    end
+    arm_loss("loss single: lock");
+    access_at_loss(1'b0, LOCK_LOSS, 32'h0, value, "loss single: LOCK_LOSS read");
+    if (value !== 32'd3) begin
+      fail($sformatf("loss single: LOCK_LOSS read in the loss cycle gives %h", value));
+    end
+    expect_loss(1'b1, 4, "loss single: four losses");
+    stop_read();
+    core_wait(20);
+
+    // a second read with one-cycle windows
+    reg_write(LOCK_CTRL, 32'h0);
+    start_read(1'b1);
+    core_wait(100);
+    toggle_lock(split);
+    core_wait(300);
+    reg_write(LOCK_THR, LOCK_NEVER);
+    core_wait(4);
+    reg_read(LOCK_LOSS, value);
+    $display("loss single: split %0d, count %0d", split, value);
+    if (value < 20) begin
+      fail($sformatf("loss single: only %0d losses with one-cycle windows", value));
+    end
+    stop_read();
+    core_wait(30);
+    channel.noise_only[1] = 1'b0;
+  endtask
+
+  // ------------------------------------------------------------------------
+  // Run: lock_loss, saturation
+  // ------------------------------------------------------------------------
+
+  task automatic loss_saturate();
+    int          split;
+    int          events;
+    int          waited;
+    logic [31:0] value;
+
+    loss_setup(640, 1'b0, 0, "loss saturate: setup");
+    start_read(1'b0);
+    core_wait(100);
+    events = u_reference.loss_events;
+    toggle_lock(split);
+    waited = 0;
+    while (u_reference.loss_events - events < 270 && waited < 3000) begin
+      core_wait(1);
+      waited++;
+    end
+    $display("loss saturate: split %0d, %0d losses in %0d cycles", split, u_reference.loss_events - events, waited);
+    if (u_reference.loss_events - events < 270) begin
+      fail("loss saturate: fewer than 270 losses");
+    end
+    expect_loss(1'b1, 255, "loss saturate: saturated while losses go on");
+
+    // no more losses, then one at 255 with the flag clear
+    reg_write(LOCK_THR, LOCK_NEVER);
+    core_wait(4);
+    expect_loss(1'b1, 255, "loss saturate: saturated");
+    reg_write(STATUS, 32'h0000_0040);
+    expect_loss(1'b0, 255, "loss saturate: flag cleared at 255");
+    events = u_reference.loss_events;
+    lock_on("loss saturate: lock at 255");
+    lose_lock("loss saturate: loss at 255");
+    if (u_reference.loss_events != events + 1) begin
+      fail("loss saturate: no loss at 255");
+    end
+    expect_loss(1'b1, 255, "loss saturate: loss at 255");
+
+    // a write at 255 clears, and counting resumes
+    reg_write(LOCK_LOSS, 32'h0000_00ff);
+    expect_loss(1'b1, 0, "loss saturate: write at 255");
+    lock_on("loss saturate: lock");
+    lose_lock("loss saturate: loss");
+    expect_loss(1'b1, 1, "loss saturate: count after the write");
+
+    // Sums between thr_off and thr_on keep lock and count nothing, and
+    // with equal thresholds a sum equal to both leaves lock as it is.
+    reg_write(LOCK_THR, {16'(split > 3 ? split - 3 : 0), 16'(split + 2)});
+    core_wait(500);
+    reg_write(LOCK_THR, {16'(split), 16'(split)});
+    core_wait(500);
+    reg_write(LOCK_THR, LOCK_NEVER);
+    core_wait(4);
+    reg_read(LOCK_LOSS, value);
+    $display("loss saturate: %0d losses with thr_on above and equal to thr_off", value);
+    if (value < 20 || value == 255) begin
+      fail($sformatf("loss saturate: %0d losses with thr_on above and equal to thr_off", value));
+    end
+    stop_read();
+    core_wait(30);
+  endtask
+
+  // ------------------------------------------------------------------------
+  // Run: lock_loss, core reset
+  // ------------------------------------------------------------------------
+
+  task automatic loss_core_reset();
+    int          split;
+    logic [31:0] value;
+    logic [11:0] address [2];
+
+    address = '{STATUS, LOCK_LOSS};
+    write_channel_set(660, 1'b0, 0, 0, 0);
+
+    // A core reset in mid-read with lock high, and an access waiting for
+    // it, so that the access runs in the first cycle after the reset.
+    for (int round = 0; round < 2; round++) begin
+      load_set(660, 1'b0);
+      reg_write(LOCK_CTRL, 32'h0);
+      start_read(1'b0);
+      core_wait(100);
+      toggle_lock(split);
+      core_wait(200);
+      reg_write(LOCK_THR, LOCK_ALWAYS);
+      core_wait(4);
+      expect_register(STATUS, 32'h41, 32'h41, "loss core reset: lock and lock_lost before the reset");
+      reg_read(LOCK_LOSS, value);
+      if (value == 0) begin
+        fail("loss core reset: no loss before the reset");
+      end
+      core_pulse_cycles = 16;
+      wait (core_rst_n === 1'b0);
+      reg_read(address[round], value);
+      wait (core_pulse_cycles == 0);
+      if (u_reference.access_since_reset != 0) begin
+        fail($sformatf("loss core reset: access %0d cycles after the reset ended", u_reference.access_since_reset));
+      end
+      if ((round == 0 && value[6] !== 1'b0) || (round == 1 && value !== 32'h0)) begin
+        fail($sformatf("loss core reset: register %h reads %h after the reset", address[round], value));
+      end
+      expect_loss(1'b0, 0, "loss core reset: after the reset");
+      stop_read();
+      core_wait(20);
+    end
+  endtask
+
+  // ------------------------------------------------------------------------
+  // Run: lock_loss, configuration reset
+  // ------------------------------------------------------------------------
+
+  task automatic loss_cfg_reset();
+    int          split;
+    logic [31:0] value;
+
+    loss_setup(670, 1'b0, 0, "loss cfg reset: setup");
+    start_read(1'b0);
+    core_wait(100);
+    for (int round = 0; round < 3; round++) begin
+      lock_on("loss cfg reset: lock");
+      lose_lock("loss cfg reset: loss");
+    end
+    expect_loss(1'b1, 3, "loss cfg reset: three losses");
+
+    // a reset that cuts a read, then an access in the first cycle after
+    // each of two resets
+    cfg_reset_after(1);
+    reg_read(LOCK_LOSS, value);
+    wait (cfg_pulse_delay < -1);
+    if (value !== 32'd3) begin
+      fail($sformatf("loss cfg reset: LOCK_LOSS read cut by the reset gives %h", value));
+    end
+    cfg_reset_after(-1);
+    wait (cfg_rst_n === 1'b0);
+    reg_read(STATUS, value);
+    wait (cfg_pulse_delay < -1);
+    if (u_reference.accept_since_reset != 0 || value[6] !== 1'b1) begin
+      fail($sformatf("loss cfg reset: STATUS %h accepted %0d cycles after the reset", value,
+                     u_reference.accept_since_reset));
+    end
+    cfg_reset_after(-1);
+    wait (cfg_rst_n === 1'b0);
+    reg_read(LOCK_LOSS, value);
+    wait (cfg_pulse_delay < -1);
+    if (u_reference.accept_since_reset != 0 || value !== 32'd3) begin
+      fail($sformatf("loss cfg reset: LOCK_LOSS %h accepted %0d cycles after the reset", value,
+                     u_reference.accept_since_reset));
+    end
+
+    // losses go on in the core through a configuration reset
+    reg_write(LOCK_LOSS, 32'h0);
+    toggle_lock(split);
+    cfg_reset_pulse(8);
+    reg_write(LOCK_THR, LOCK_NEVER);
+    core_wait(4);
+    reg_read(LOCK_LOSS, value);
+    $display("loss cfg reset: %0d losses across the reset", value);
+    if (value < 3) begin
+      fail($sformatf("loss cfg reset: only %0d losses across the reset", value));
+    end
+
+    // Clears cut at each clk_cfg cycle, with losses going on. The port
+    // repeats a cut access, and every value read is compared with the
+    // reference.
+    reg_write(LOCK_THR, split_thresholds(split));
+    for (int delay = 0; delay < 6; delay++) begin
+      cfg_reset_after(delay);
+      if (delay % 2 == 0) begin
+        reg_write(LOCK_LOSS, 32'h0);
+      end else begin
+        reg_write(STATUS, 32'h0000_0040);
+      end
+      wait (cfg_pulse_delay < -1);
+      reg_read(STATUS, value);
+      reg_read(LOCK_LOSS, value);
+    end
+    reg_write(LOCK_THR, LOCK_NEVER);
+    stop_read();
+    core_wait(30);
+  endtask
+
+  // ------------------------------------------------------------------------
+  // Run: lock_loss
+  // ------------------------------------------------------------------------
+
+  task automatic run_lock_loss();
+    $display("lock_loss: window update");
+    loss_window();
+    $display("lock_loss: falls that do not count");
+    loss_exempt();
+    $display("lock_loss: overrun");
+    loss_overrun();
+    $display("lock_loss: requests that meet");
+    loss_meet();
+    $display("lock_loss: single-reader mode");
+    loss_single();
+    $display("lock_loss: saturation");
+    loss_saturate();
+    $display("lock_loss: core reset");
+    loss_core_reset();
+    $display("lock_loss: configuration reset");
+    loss_cfg_reset();
+  endtask
+
   function automatic void finish_run();
     $display("%s: %0d clk_core and %0d clk_cfg cycles compared, cfg_rdata in %0d, %0d accesses acknowledged",
              test_name, core_compared, cfg_compared, rdata_compared, ack_count);
@@ -1541,6 +2267,7 @@ module recanati_tr_tb;
       "core_reset": limit_us = 30.0;
       "acquire":    limit_us = 20.0;
       "skew":       limit_us = 20.0;
+      "lock_loss":  limit_us = 40.0;
       default:      limit_us = 15.0;
     endcase
     #(limit_us * 1000.0);
@@ -1548,6 +2275,17 @@ module recanati_tr_tb;
     finish_run();
   end
 
+  // The lock_loss run has a process of its own, so that the simulator
+  // compiles it apart from the other runs.
+  event lock_loss_start;
+  bit   lock_loss_done = 0;
+
+  initial begin
+    @(lock_loss_start);
+    run_lock_loss();
+    lock_loss_done = 1'b1;
+  end
+
   initial begin
     #0;
     power_on();
@@ -1563,6 +2301,10 @@ module recanati_tr_tb;
       "cfg_reset":  run_cfg_reset();
       "latency":    run_latency();
       "saturation": run_saturation();
+      "lock_loss":  begin
+        -> lock_loss_start;
+        wait (lock_loss_done);
+      end
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
     core_wait(20);
