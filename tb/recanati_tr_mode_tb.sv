// ==========================================================================
// recanati_tr_mode_tb.sv : reader mode changes and skew hold testbench
// ==========================================================================

`timescale 1ns/1ps

module recanati_tr_mode_tb;

  import rtr_readback_pkg::*;

  // ------------------------------------------------------------------------
  // Register map and run limits
  // ------------------------------------------------------------------------

  localparam logic [11:0] LOOP_CTRL = 12'h800;
  localparam logic [11:0] LOCK_CTRL = 12'h801;
  localparam logic [11:0] LOCK_THR  = 12'h802;
  localparam logic [11:0] STATUS    = 12'h803;
  localparam logic [11:0] FREQ      = 12'h804;
  localparam logic [11:0] SKEW_A    = 12'h805;
  localparam logic [11:0] SKEW_B    = 12'h806;
  localparam logic [11:0] PHASE     = 12'h807;

  localparam logic [31:0] LOOP_DEFAULT = 32'h0000_0331;
  localparam logic [31:0] LOOP_HOLD    = 32'h0000_1331;
  localparam logic [31:0] LOCK_ALWAYS  = 32'hffff_ffff;
  localparam logic [31:0] LOCK_NEVER   = 32'h0000_0000;
  localparam logic [31:0] HELD_SINGLE  = 32'h0000_0010;

  localparam int REPORT_LIMIT = 10;
  localparam int ACK_TIMEOUT  = 400;
  localparam int LOCK_TIMEOUT = 600;
  localparam int SKEW_STEPS   = 1024;

  // ------------------------------------------------------------------------
  // Ports of the design and of the reference
  // ------------------------------------------------------------------------

  logic        clk_core;
  logic        clk_cfg;
  logic        core_rst_n;
  logic        cfg_rst_n;
  logic [11:0] adc_a_data;
  logic [11:0] adc_b_data;
  logic        fmt_read_gate;
  logic        fmt_select;
  logic [3:0]  fmt_head;
  logic [4:0]  fmt_zone;
  logic        fmt_single;
  logic        cfg_req;
  logic        cfg_write;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic        scan_en;
  logic [7:0]  scan_in;

  logic [5:0]  afe_a_gain;
  logic [5:0]  afe_a_offset;
  logic [5:0]  afe_b_gain;
  logic [5:0]  afe_b_offset;
  logic [15:0] sd_sample;
  logic [5:0]  sd_decision;
  logic [1:0]  sd_valid;
  logic        sd_lock;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic [7:0]  scan_out;

  logic [5:0]  exp_afe_a_gain;
  logic [5:0]  exp_afe_a_offset;
  logic [5:0]  exp_afe_b_gain;
  logic [5:0]  exp_afe_b_offset;
  logic [15:0] exp_sd_sample;
  logic [5:0]  exp_sd_decision;
  logic [1:0]  exp_sd_valid;
  logic        exp_sd_lock;
  logic        exp_cfg_ack;
  logic [31:0] exp_cfg_rdata;
  logic [7:0]  exp_scan_out;
  logic        exp_defined;
  logic [1:0]  obs_lookback_a;
  logic [1:0]  obs_lookback_b;
  logic [1:0]  obs_w;
  logic        obs_one;
  logic [19:0] obs_phi;
  logic [17:0] obs_skew_a;
  logic [17:0] obs_skew_b;
  logic [23:0] obs_integ;
  logic [31:0] obs_symbols;

  recanati_tr dut (
    .clk_core      (clk_core),
    .clk_cfg       (clk_cfg),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .adc_a_data    (adc_a_data),
    .adc_b_data    (adc_b_data),
    .afe_a_gain    (afe_a_gain),
    .afe_a_offset  (afe_a_offset),
    .afe_b_gain    (afe_b_gain),
    .afe_b_offset  (afe_b_offset),
    .sd_sample     (sd_sample),
    .sd_decision   (sd_decision),
    .sd_valid      (sd_valid),
    .sd_lock       (sd_lock),
    .fmt_read_gate (fmt_read_gate),
    .fmt_select    (fmt_select),
    .fmt_head      (fmt_head),
    .fmt_zone      (fmt_zone),
    .fmt_single    (fmt_single),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  rtr_model u_reference (
    .clk_core         (clk_core),
    .clk_cfg          (clk_cfg),
    .core_rst_n       (core_rst_n),
    .cfg_rst_n        (cfg_rst_n),
    .adc_a_data       (adc_a_data),
    .adc_b_data       (adc_b_data),
    .fmt_read_gate    (fmt_read_gate),
    .fmt_select       (fmt_select),
    .fmt_head         (fmt_head),
    .fmt_zone         (fmt_zone),
    .fmt_single       (fmt_single),
    .cfg_req          (cfg_req),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .exp_afe_a_gain   (exp_afe_a_gain),
    .exp_afe_a_offset (exp_afe_a_offset),
    .exp_afe_b_gain   (exp_afe_b_gain),
    .exp_afe_b_offset (exp_afe_b_offset),
    .exp_sd_sample    (exp_sd_sample),
    .exp_sd_decision  (exp_sd_decision),
    .exp_sd_valid     (exp_sd_valid),
    .exp_sd_lock      (exp_sd_lock),
    .exp_cfg_ack      (exp_cfg_ack),
    .exp_cfg_rdata    (exp_cfg_rdata),
    .exp_scan_out     (exp_scan_out),
    .exp_defined      (exp_defined),
    .obs_lookback_a   (obs_lookback_a),
    .obs_lookback_b   (obs_lookback_b),
    .obs_w            (obs_w),
    .obs_one          (obs_one),
    .obs_phi          (obs_phi),
    .obs_skew_a       (obs_skew_a),
    .obs_skew_b       (obs_skew_b),
    .obs_integ        (obs_integ),
    .obs_symbols      (obs_symbols)
  );

  // ------------------------------------------------------------------------
  // Run settings
  // ------------------------------------------------------------------------

  string       test_name;
  real         period_ns;
  int unsigned seed;
  readback     channel;
  port_program program_steps;
  int          core_period_ps;
  int          core_high_ps;
  int          core_low_ps;
  real         core_drive_ns;

  initial begin
    test_name = "";
    period_ns = 0.909;
    seed      = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));

    core_period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    core_high_ps   = core_period_ps / 2;
    core_low_ps    = core_period_ps - core_high_ps;
    core_drive_ns  = core_high_ps / 2000.0;

    channel       = new(seed);
    program_steps = new();
  end

  // ------------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------------

  longint core_cycle = 0;

  initial begin
    clk_core = 1'b0;
    #0.001;
    forever begin
      #(core_low_ps / 1000.0);
      clk_core = 1'b1;
      core_cycle++;
      #(core_high_ps / 1000.0);
      clk_core = 1'b0;
    end
  end

  // clk_cfg runs on a 5 ns grid of odd phase. An edge that would land within
  // 3 ps of a clk_core edge is moved by 7 ps, so that the synchronizers of
  // the design and of the reference cannot disagree.
  function automatic longint clear_of_core(input longint time_ps);
    longint offset;
    offset = (time_ps - 1) % core_period_ps;
    if (offset <= 3 || offset >= core_period_ps - 3 ||
        (offset >= core_low_ps - 3 && offset <= core_low_ps + 3)) begin
      return time_ps + 7;
    end
    return time_ps;
  endfunction

  initial begin
    longint grid_ps;
    longint edge_ps;
    longint now_ps;
    clk_cfg = 1'b0;
    grid_ps = 1739;
    now_ps  = 0;
    forever begin
      edge_ps = clear_of_core(grid_ps);
      #((edge_ps - now_ps) / 1000.0);
      now_ps  = edge_ps;
      clk_cfg = 1'b1;
      edge_ps = clear_of_core(grid_ps + 2500);
      #((edge_ps - now_ps) / 1000.0);
      now_ps  = edge_ps;
      clk_cfg = 1'b0;
      grid_ps += 5000;
    end
  end

  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge clk_core);
    #(core_drive_ns);
  endtask

  // ------------------------------------------------------------------------
  // Failure reporting
  // ------------------------------------------------------------------------

  string step          = "power-up";
  int    failures      = 0;
  string first_failure = "";
  int    step_failures [string];

  function automatic void fail(input string reason);
    failures++;
    step_failures[step]++;
    if (failures == 1) begin
      first_failure = reason;
    end
    if (failures <= REPORT_LIMIT) begin
      $display("ERROR %0.3f ns core cycle %0d: %s", $realtime, core_cycle, reason);
    end
  endfunction

  // ------------------------------------------------------------------------
  // Port comparison
  // ------------------------------------------------------------------------

  // Between own_from and own_to both lanes must be valid, and their samples
  // are judged against own_early (before own_split) or own_late in place
  // of the reference. With sample_free set, sd_sample and sd_decision are
  // not compared, and with rdata_free set, cfg_rdata is not.
  bit     core_check_on = 0;
  bit     cfg_check_on  = 0;
  bit     sample_free   = 0;
  bit     rdata_free    = 0;
  longint own_from      = -1;
  longint own_split     = -1;
  longint own_to        = -2;
  int     own_early;
  int     own_late;
  int     own_checked   = 0;
  int     own_apart     = 0;

  function automatic int slice(input int sample);
    if (sample < -48) return -2;
    if (sample < -16) return -1;
    if (sample < 16) return 0;
    if (sample < 48) return 1;
    return 2;
  endfunction

  function automatic void compare(input string port, input logic [63:0] got, input logic [63:0] expected);
    if (got !== expected) begin
      fail($sformatf("%s: %s is %h, expected %h", step, port, got, expected));
    end
  endfunction

  always @(negedge clk_core) begin
    int own;
    if (core_check_on) begin
      compare("afe_a_gain",   64'(afe_a_gain),   64'(exp_afe_a_gain));
      compare("afe_a_offset", 64'(afe_a_offset), 64'(exp_afe_a_offset));
      compare("afe_b_gain",   64'(afe_b_gain),   64'(exp_afe_b_gain));
      compare("afe_b_offset", 64'(afe_b_offset), 64'(exp_afe_b_offset));
      compare("sd_valid",     64'(sd_valid),     64'(exp_sd_valid));
      compare("sd_lock",      64'(sd_lock),      64'(exp_sd_lock));
      if (core_cycle >= own_from && core_cycle <= own_to) begin
        own = (core_cycle < own_split) ? own_early : own_late;
        compare("sd_valid in a judged cycle", 64'(sd_valid), 64'(2'b11));
        for (int lane = 0; lane < 2; lane++) begin
          compare($sformatf("sd_sample lane %0d", lane), 64'(sd_sample[8*lane +: 8]), 64'(8'(own)));
          compare($sformatf("sd_decision lane %0d", lane), 64'(sd_decision[3*lane +: 3]), 64'(3'(slice(own))));
          if (exp_sd_sample[8*lane +: 8] !== 8'(own)) begin
            own_apart++;
          end
          own_checked++;
        end
      end else if (!sample_free) begin
        compare("sd_sample",   64'(sd_sample),   64'(exp_sd_sample));
        compare("sd_decision", 64'(sd_decision), 64'(exp_sd_decision));
      end
    end
  end

  always @(negedge clk_cfg) begin
    if (cfg_check_on) begin
      compare("cfg_ack", 64'(cfg_ack), 64'(exp_cfg_ack));
      if (exp_defined === 1'b1 && !rdata_free) begin
        compare("cfg_rdata", 64'(cfg_rdata), 64'(exp_cfg_rdata));
      end
    end
  end

  // ------------------------------------------------------------------------
  // Register port
  // ------------------------------------------------------------------------

  // Requests rise at a falling clk_cfg edge, clear of the edge that samples
  // them. One process serves them all.
  bit          request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [31:0] request_result;
  int          request_count = 0;
  int          served_count  = 0;

  initial begin : register_port_server
    int waited;
    forever begin
      wait (served_count != request_count);
      @(negedge clk_cfg);
      while (cfg_ack !== 1'b0) begin
        @(negedge clk_cfg);
      end
      cfg_req   = 1'b1;
      cfg_write = request_write;
      cfg_addr  = request_address;
      cfg_wdata = request_data;
      waited    = 0;
      do begin
        @(negedge clk_cfg);
        waited++;
      end while (cfg_ack !== 1'b1 && waited < ACK_TIMEOUT);
      request_result = cfg_rdata;
      if (cfg_ack !== 1'b1) begin
        fail($sformatf("no cfg_ack for address %h", request_address));
        request_result = 'x;
      end
      @(posedge clk_cfg);
      #1.0;
      cfg_req   = 1'b0;
      cfg_write = 1'b0;
      cfg_wdata = '0;
      served_count++;
    end
  end

  task automatic cfg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] result);
    request_write   = write;
    request_address = address;
    request_data    = data;
    request_count++;
    wait (served_count == request_count);
    result = request_result;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    cfg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    cfg_access(1'b0, address, 32'h0, data);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                                 input string what);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, value, expected, mask));
    end
  endtask

  task automatic run_steps();
    port_step    entry;
    logic [31:0] last_read;
    logic [31:0] result;
    while (program_steps.steps.size() > 0) begin
      entry = program_steps.steps.pop_front();
      cfg_access(entry.write, entry.address, entry.low_from_read ? last_read : entry.data, result);
      if (!entry.write) begin
        last_read = result;
      end
    end
  endtask

  task automatic read_skews(output int skew_a, output int skew_b);
    logic [31:0] value;
    reg_read(SKEW_A, value);
    skew_a = $signed(value[17:0]);
    reg_read(SKEW_B, value);
    skew_b = $signed(value[17:0]);
  endtask

  task automatic expect_skews(input int skew_a, input int skew_b, input string what);
    int got_a;
    int got_b;
    read_skews(got_a, got_b);
    if (got_a != skew_a || got_b != skew_b) begin
      fail($sformatf("%s: skews %0d %0d, expected %0d %0d", what, got_a, got_b, skew_a, skew_b));
    end
  endtask

  // ------------------------------------------------------------------------
  // Sets
  // ------------------------------------------------------------------------

  task automatic write_set(input int set, input logic [7:0] taps_a[12], input logic [7:0] taps_b[12],
                           input logic [31:0] prior_a, input logic [31:0] prior_b);
    program_steps.set_data(set, taps_a, taps_b, prior_a, prior_b);
    run_steps();
  endtask

  // Half the gain on each reader in dual mode, all of it on reader A in
  // single mode.
  task automatic write_channel_set(input int set, input bit single, input int skew_a, input int skew_b);
    logic [7:0] taps_a[12];
    logic [7:0] taps_b[12];
    real        gain;
    gain = 256.0 / channel.amplitude;
    channel.equalizer(0, single ? gain : gain / 2.0, taps_a);
    channel.equalizer(1, gain / 2.0, taps_b);
    write_set(set, taps_a, taps_b, prior(set % 64, 63 - set % 64, skew_a, 0),
              prior((set + 17) % 64, (set + 40) % 64, skew_b, 0));
  endtask

  task automatic load_set(input int set, input bit single);
    core_wait(1);
    fmt_select = 1'b1;
    fmt_head   = set[8:5];
    fmt_zone   = set[4:0];
    fmt_single = single;
    core_wait(1);
    fmt_select = 1'b0;
  endtask

  // ------------------------------------------------------------------------
  // Sample stream and read gate
  // ------------------------------------------------------------------------

  // With flat_on set, every sample of reader r is flat_sample[r]. From
  // the pair presented in cycle switch_cycle on, reader B's becomes
  // switch_sample.
  bit         stream_on    = 0;
  bit         flat_on      = 0;
  logic [5:0] flat_sample  [2];
  longint     switch_cycle = -1;
  logic [5:0] switch_sample;

  always @(posedge clk_core) begin
    #(core_drive_ns);
    if (stream_on) begin
      channel.next_pair(adc_a_data, adc_b_data);
      if (switch_cycle >= 0 && core_cycle >= switch_cycle) begin
        flat_sample[1] = switch_sample;
        switch_cycle   = -1;
      end
      if (flat_on) begin
        adc_a_data = {2{flat_sample[0]}};
        adc_b_data = {2{flat_sample[1]}};
      end
    end
  end

  // first_cycle is c0 of the last read started, last_cycle its cN
  longint first_cycle = -1;
  longint last_cycle  = -1;

  task automatic start_read(input bit single);
    core_wait(1);
    fmt_single    = single;
    fmt_read_gate = 1'b1;
    first_cycle   = core_cycle + 1;
  endtask

  task automatic stop_read();
    core_wait(1);
    fmt_read_gate = 1'b0;
    last_cycle    = core_cycle;
  endtask

  task automatic read_for(input bit single, input int cycles);
    start_read(single);
    core_wait(cycles);
    stop_read();
  endtask

  // The next read starts after exactly gap cycles with rg = 0.
  task automatic read_after(input int gap, input bit single);
    core_wait(gap);
    fmt_single    = single;
    fmt_read_gate = 1'b1;
    first_cycle   = core_cycle + 1;
    if (first_cycle != last_cycle + gap + 1) begin
      fail($sformatf("%s: read gate low for %0d cycles, planned %0d", step, first_cycle - last_cycle - 1, gap));
    end
  endtask

  task automatic wait_lock(input logic level, input string what);
    int waited;
    waited = 0;
    while (sd_lock !== level && waited <= LOCK_TIMEOUT) begin
      core_wait(1);
      waited++;
    end
    if (sd_lock !== level) begin
      fail($sformatf("%s: sd_lock not %b after %0d cycles", what, level, waited));
    end
  endtask

  task automatic core_reset_pulse(input int cycles);
    @(posedge clk_core);
    #(core_drive_ns / 2.0);
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge clk_core);
    #(core_drive_ns / 2.0);
    core_rst_n = 1'b1;
  endtask

  // ------------------------------------------------------------------------
  // Power-up
  // ------------------------------------------------------------------------

  task automatic power_on();
    core_rst_n    = 1'b1;
    cfg_rst_n     = 1'b1;
    adc_a_data    = '0;
    adc_b_data    = '0;
    fmt_read_gate = 1'b0;
    fmt_select    = 1'b0;
    fmt_head      = '0;
    fmt_zone      = '0;
    fmt_single    = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;
    cfg_req       = 1'b0;
    cfg_write     = 1'b0;
    cfg_addr      = '0;
    cfg_wdata     = '0;
    stream_on     = 1'b1;

    #1.3;
    core_rst_n = 1'b0;
    cfg_rst_n  = 1'b0;

    // Both synchronizers and their aligning flops must have passed the
    // reset before the outputs are judged.
    fork
      begin
        repeat (6) @(posedge clk_core);
        core_check_on = 1'b1;
      end
      begin
        repeat (6) @(posedge clk_cfg);
        cfg_check_on = 1'b1;
      end
    join

    @(posedge clk_cfg);
    #1.3;
    cfg_rst_n = 1'b1;
    core_wait(4);
    core_rst_n = 1'b1;
    core_wait(8);
  endtask

  // ------------------------------------------------------------------------
  // Set numbers and flat samples
  // ------------------------------------------------------------------------

  localparam int SET_SINGLE = 160;
  localparam int SET_MOVED  = 161;
  localparam int SET_DUAL   = 162;
  localparam int SET_FLAT   = 210;
  localparam int SET_CLOSE  = 220;

  // Flat samples of reader A and of reader B before and after the switch.
  // A tap 0 of 16 gives z = x for a flat x in -7..7 (interpolator gain 4,
  // whatever the phase), so every z stays in -15..15, every decision and
  // timing error is 0, and the loops and lock follow no sample.
  localparam int FLAT_A = 3;
  localparam int FLAT_B = 5;
  localparam int FLAT_C = -6;

  task automatic write_flat_set();
    logic [7:0] taps_a[12];
    logic [7:0] taps_b[12];
    for (int tap = 0; tap < 12; tap++) begin
      taps_a[tap] = (tap == 0) ? 8'd16 : 8'd0;
      taps_b[tap] = (tap == 0) ? 8'd16 : 8'd0;
    end
    write_set(SET_FLAT, taps_a, taps_b, prior(10, 20, 0, 0), prior(30, 40, 0, 0));
  endtask

  // ------------------------------------------------------------------------
  // Run: single_hold
  // ------------------------------------------------------------------------

  // Skews mid-read and at the end of a single-reader read that follows a
  // dual read after gap cycles. With a gap of 3 the dual read's last timing
  // errors are still on their way when the single read starts, so a skew
  // loop that ran in single-reader mode would move the skews at once.
  task automatic hold_single_read(input bit hold, input logic [31:0] thresholds, input int gap);
    int mid_a;
    int mid_b;
    int end_a;
    int end_b;

    step = $sformatf("hold in single read, skew_hold %0d, LOCK_THR %h, gap %0d", hold, thresholds, gap);
    reg_write(LOCK_THR, thresholds);
    reg_write(LOOP_CTRL, hold ? LOOP_HOLD : LOOP_DEFAULT);
    load_set(SET_DUAL, 1'b0);
    read_for(1'b0, 200);
    read_after(gap, 1'b1);
    core_wait(150);
    read_skews(mid_a, mid_b);
    if (thresholds == LOCK_ALWAYS) begin
      wait_lock(1'b1, step);
    end
    core_wait(100);
    if (sd_lock !== (thresholds == LOCK_ALWAYS)) begin
      fail($sformatf("%s: sd_lock %b at the end of the read", step, sd_lock));
    end
    stop_read();
    core_wait(20);
    read_skews(end_a, end_b);
    expect_register(STATUS, HELD_SINGLE, HELD_SINGLE, step);
    if (end_a != mid_a || end_b != mid_b) begin
      fail($sformatf("%s: skews moved from %0d %0d mid-read to %0d %0d", step, mid_a, mid_b, end_a, end_b));
    end
    if (end_a + end_b != 2 * SKEW_STEPS) begin
      fail($sformatf("%s: sum of skews %0d", step, end_a + end_b));
    end
  endtask

  task automatic run_single_hold();
    int skew_a;
    int skew_b;

    // Arrivals that pull the skews about 13,000 apart from priors of +3
    // and -1 phase steps, so that free skew loops move at once.
    channel.arrival = '{-0.15, 0.25};
    write_channel_set(SET_SINGLE, 1'b1, 3, -1);
    write_channel_set(SET_MOVED, 1'b1, -5, 6);
    write_channel_set(SET_DUAL, 1'b0, 3, -1);
    reg_write(LOCK_CTRL, 32'h6);

    // free skews in a dual read, for contrast
    step = "free dual read";
    load_set(SET_DUAL, 1'b0);
    read_for(1'b0, 300);
    core_wait(20);
    read_skews(skew_a, skew_b);
    if (skew_a - 3 * SKEW_STEPS < SKEW_STEPS && 3 * SKEW_STEPS - skew_a < SKEW_STEPS) begin
      fail($sformatf("%s: skew A %0d moved less than one phase step", step, skew_a));
    end

    // skew_hold set and clear, lock 0 and 1
    for (int gap = 3; gap <= 12; gap += 9) begin
      hold_single_read(1'b1, LOCK_NEVER, gap);
      hold_single_read(1'b1, LOCK_ALWAYS, gap);
      hold_single_read(1'b0, LOCK_NEVER, gap);
      hold_single_read(1'b0, LOCK_ALWAYS, gap);
    end

    // skew_hold and fmt_single written in mid-read
    step = "skew_hold and fmt_single changed in a single read";
    reg_write(LOCK_THR, LOCK_ALWAYS);
    reg_write(LOOP_CTRL, LOOP_DEFAULT);
    load_set(SET_DUAL, 1'b0);
    read_for(1'b0, 200);
    read_after(3, 1'b1);
    wait_lock(1'b1, step);
    read_skews(skew_a, skew_b);
    reg_write(LOOP_CTRL, LOOP_HOLD);
    core_wait(40);
    fmt_single = 1'b0;
    core_wait(60);
    expect_register(STATUS, HELD_SINGLE, HELD_SINGLE, step);
    fmt_single = 1'b1;
    reg_write(LOOP_CTRL, LOOP_DEFAULT);
    core_wait(60);
    fmt_single = 1'b0;
    expect_skews(skew_a, skew_b, step);
    stop_read();
    core_wait(20);
    expect_skews(skew_a, skew_b, step);
    expect_register(STATUS, HELD_SINGLE, HELD_SINGLE, step);

    // set loads beat the hold, lock 0 and 1, mid-read and in idle
    step = "set load in a single read with skew_hold";
    reg_write(LOCK_THR, LOCK_NEVER);
    reg_write(LOOP_CTRL, LOOP_HOLD);
    load_set(SET_SINGLE, 1'b1);
    start_read(1'b1);
    core_wait(100);
    load_set(SET_MOVED, 1'b1);
    core_wait(4);
    expect_skews(-5 * SKEW_STEPS, 6 * SKEW_STEPS, step);
    reg_write(LOCK_THR, LOCK_ALWAYS);
    wait_lock(1'b1, step);
    load_set(SET_SINGLE, 1'b1);
    core_wait(4);
    expect_skews(3 * SKEW_STEPS, -SKEW_STEPS, step);
    stop_read();
    core_wait(20);
    load_set(SET_MOVED, 1'b1);
    core_wait(4);
    expect_skews(-5 * SKEW_STEPS, 6 * SKEW_STEPS, step);
    reg_write(LOCK_THR, LOCK_NEVER);
    read_for(1'b1, 20);
    core_wait(20);
    load_set(SET_SINGLE, 1'b1);
    core_wait(4);
    expect_skews(3 * SKEW_STEPS, -SKEW_STEPS, step);

    // a core reset in a single read clears the skews and skew_hold
    step = "core reset in a single read with skew_hold";
    load_set(SET_MOVED, 1'b1);
    start_read(1'b1);
    core_wait(100);
    core_reset_pulse(8);
    core_wait(4);
    expect_skews(0, 0, step);
    expect_register(LOOP_CTRL, 32'hffff_ffff, LOOP_DEFAULT, step);

    // Read gate stays high through the reset, so a new single-reader read
    // starts as soon as the reset ends.
    expect_register(STATUS, HELD_SINGLE, HELD_SINGLE, step);
    stop_read();
    core_wait(20);
  endtask

  // ------------------------------------------------------------------------
  // Run: mode_hold
  // ------------------------------------------------------------------------

  // Reads in changing reader modes with the minimum gap of 12 cycles, so
  // that no register access fits between them.
  task automatic run_mode_hold();
    int skew_a;
    int skew_b;
    int locked_a;
    int locked_b;
    int moved_a;
    int moved_b;

    channel.arrival = '{-0.15, 0.25};
    write_channel_set(SET_SINGLE, 1'b1, 3, -1);
    write_channel_set(SET_DUAL, 1'b0, 3, -1);
    reg_write(LOCK_CTRL, 32'h7);

    // without lock the hold keeps the priors through dual, single, dual
    step = "held through dual, single and dual reads without lock";
    reg_write(LOCK_THR, LOCK_NEVER);
    reg_write(LOOP_CTRL, LOOP_HOLD);
    load_set(SET_DUAL, 1'b0);
    start_read(1'b0);
    core_wait(200);
    expect_skews(3 * SKEW_STEPS, -SKEW_STEPS, step);
    stop_read();
    read_after(12, 1'b1);
    core_wait(200);
    expect_skews(3 * SKEW_STEPS, -SKEW_STEPS, step);
    stop_read();
    read_after(12, 1'b0);
    core_wait(200);
    expect_skews(3 * SKEW_STEPS, -SKEW_STEPS, step);
    stop_read();
    core_wait(20);
    expect_skews(3 * SKEW_STEPS, -SKEW_STEPS, step);

    // A dual read locks and its skews move. The single read after it
    // holds them with and without lock. The next dual read starts with
    // lock 1 from the single read in c0, then holds until its own lock.
    step = "held across a single read between two locked dual reads";
    reg_write(LOCK_THR, LOCK_ALWAYS);
    load_set(SET_DUAL, 1'b0);
    start_read(1'b0);
    core_wait(20);
    expect_skews(3 * SKEW_STEPS, -SKEW_STEPS, step);
    if (sd_lock !== 1'b0) begin
      fail($sformatf("%s: lock before the first window end of the dual read", step));
    end
    wait_lock(1'b1, step);
    core_wait(200);
    stop_read();
    read_after(12, 1'b1);
    core_wait(20);
    read_skews(locked_a, locked_b);
    if (locked_a == 3 * SKEW_STEPS) begin
      fail($sformatf("%s: skew A still at its prior after lock in the dual read", step));
    end
    wait_lock(1'b1, step);
    core_wait(150);
    expect_skews(locked_a, locked_b, step);
    stop_read();
    read_after(12, 1'b0);
    core_wait(1);
    if (sd_lock !== 1'b1) begin
      fail($sformatf("%s: lock of the single read not shown in c0 of the dual read", step));
    end
    core_wait(20);
    expect_skews(locked_a, locked_b, step);
    if (sd_lock !== 1'b0) begin
      fail($sformatf("%s: lock before the first window end of the second dual read", step));
    end
    wait_lock(1'b1, step);
    core_wait(300);
    stop_read();
    core_wait(20);
    read_skews(skew_a, skew_b);
    if (skew_a == locked_a) begin
      fail($sformatf("%s: skew A still held after lock in the second dual read", step));
    end
    if (skew_a + skew_b != 2 * SKEW_STEPS) begin
      fail($sformatf("%s: sum of skews %0d", step, skew_a + skew_b));
    end

    // hold cleared: a single read still holds, the dual read after it
    // moves the skews before lock
    step = "hold cleared, single then dual read";
    reg_write(LOCK_THR, LOCK_NEVER);
    reg_write(LOOP_CTRL, LOOP_DEFAULT);
    load_set(SET_SINGLE, 1'b1);
    start_read(1'b1);
    core_wait(200);
    expect_skews(3 * SKEW_STEPS, -SKEW_STEPS, step);
    stop_read();
    read_after(12, 1'b0);
    core_wait(200);
    read_skews(moved_a, moved_b);
    if (moved_a - 3 * SKEW_STEPS < SKEW_STEPS && 3 * SKEW_STEPS - moved_a < SKEW_STEPS) begin
      fail($sformatf("%s: skew A %0d moved less than one phase step in the dual read", step, moved_a));
    end
    stop_read();
    core_wait(20);
  endtask

  // ------------------------------------------------------------------------
  // Run: close_single, dual read then single-reader read
  // ------------------------------------------------------------------------

  task automatic registers_after(input string what);
    logic [31:0] value;
    reg_read(PHASE, value);
    reg_read(FREQ, value);
    reg_read(SKEW_A, value);
    reg_read(SKEW_B, value);
    reg_read(STATUS, value);
    if (value[4] !== u_reference.held_single) begin
      fail($sformatf("%s: STATUS %h, held_single of the last read expected", what, value));
    end
  endtask

  // Judges the last 12 output cycles of a read of 61 cycles that has just
  // started. Outputs from c0 + 3 of the next read, which starts after gap
  // cycles, take the value late and the earlier ones the value early.
  task automatic judge_tail(input int gap, input int early, input int late);
    longint final_cycle;
    final_cycle = first_cycle + 60;
    own_from    = final_cycle - 4;
    own_to      = final_cycle + 7;
    own_split   = final_cycle + gap + 4;
    own_early   = early;
    own_late    = late;
    own_apart   = 0;
  endtask

  // Flat samples: the last 4 - gap pairs of the dual read are summed
  // without reader B, the earlier ones with it.
  task automatic flat_to_single(input int gap);
    step = $sformatf("flat samples, dual then single, gap %0d", gap);
    flat_sample = '{6'(FLAT_A), 6'(FLAT_B)};
    load_set(SET_FLAT, 1'b0);
    start_read(1'b0);
    judge_tail(gap, FLAT_A + FLAT_B, FLAT_A);
    core_wait(60);
    stop_read();
    read_after(gap, 1'b1);
    core_wait(60);
    stop_read();
    core_wait(30);
    if (own_apart != 0) begin
      fail($sformatf("%s: the reference differs from the stated samples in %0d lanes", step, own_apart));
    end
    registers_after(step);
  endtask

  task automatic run_close_single();
    int judged;

    reg_write(LOCK_CTRL, 32'h5);
    reg_write(LOCK_THR, LOCK_ALWAYS);
    write_flat_set();
    flat_on = 1'b1;
    for (int gap = 1; gap <= 3; gap++) begin
      flat_to_single(gap);
    end
    flat_on  = 1'b0;
    own_from = -1;
    own_to   = -2;
    judged   = own_checked;
    if (judged != 2 * 12 * 3) begin
      fail($sformatf("flat samples, dual then single: %0d lanes judged, expected 72", judged));
    end

    // channel samples, every gap up to the minimum, compared with the
    // reference in every cycle
    channel.arrival = '{0.2, -0.2};
    write_channel_set(SET_CLOSE, 1'b0, 2, -1);
    for (int gap = 1; gap <= 12; gap++) begin
      step = $sformatf("dual then single, gap %0d", gap);
      load_set(SET_CLOSE, 1'b0);
      read_for(1'b0, 150);
      read_after(gap, 1'b1);
      core_wait(150);
      stop_read();
      core_wait(30);
      registers_after(step);
    end
  endtask

  // ------------------------------------------------------------------------
  // Run: close_dual, single-reader read then dual read
  // ------------------------------------------------------------------------

  // Flat samples: reader B holds FLAT_B up to c0 of the single read and
  // FLAT_C after it. The last 4 - gap pairs of the single read are summed
  // with reader B's partial sums of FLAT_B, which its pipeline held since
  // that c0. The reference takes reader B's samples of the single read,
  // so it differs in exactly those lanes.
  task automatic flat_to_dual(input int gap);
    step = $sformatf("flat samples, single then dual, gap %0d", gap);
    flat_sample = '{6'(FLAT_A), 6'(FLAT_B)};
    load_set(SET_FLAT, 1'b0);
    read_for(1'b0, 40);
    core_wait(20);
    start_read(1'b1);
    switch_sample = 6'(FLAT_C);
    switch_cycle  = first_cycle + 1;
    judge_tail(gap, FLAT_A, FLAT_A + FLAT_B);
    core_wait(60);
    stop_read();
    read_after(gap, 1'b0);
    core_wait(60);
    stop_read();
    core_wait(30);
    if (own_apart != 2 * (4 - gap)) begin
      fail($sformatf("%s: the reference differs from the stated samples in %0d lanes, expected %0d", step,
                     own_apart, 2 * (4 - gap)));
    end
    registers_after(step);
  endtask

  task automatic run_close_dual();
    int skew_a;
    int skew_b;
    int judged;

    reg_write(LOCK_CTRL, 32'h5);
    reg_write(LOCK_THR, LOCK_ALWAYS);
    write_flat_set();
    flat_on = 1'b1;
    for (int gap = 1; gap <= 3; gap++) begin
      flat_to_dual(gap);
    end
    flat_on  = 1'b0;
    own_from = -1;
    own_to   = -2;
    judged   = own_checked;
    if (judged != 2 * 12 * 3) begin
      fail($sformatf("flat samples, single then dual: %0d lanes judged, expected 72", judged));
    end

    // Channel samples from a gap of 4. Up to a gap of 6 the skews take the
    // single read's last pairs with reader terms that are not defined, so
    // from then on the skews, and the samples and registers that follow
    // them, are judged by their sum only, until the next set load.
    channel.arrival = '{0.2, -0.2};
    write_channel_set(SET_CLOSE, 1'b0, 2, -1);
    for (int gap = 4; gap <= 12; gap++) begin
      step = $sformatf("single then dual, gap %0d", gap);
      load_set(SET_CLOSE, 1'b1);
      read_for(1'b1, 150);
      read_after(gap, 1'b0);
      core_wait(20);
      if (gap <= 6) begin
        sample_free = 1'b1;
      end
      core_wait(130);
      stop_read();
      core_wait(30);
      if (gap <= 6) begin
        rdata_free = 1'b1;
        read_skews(skew_a, skew_b);
        if (skew_a + skew_b != SKEW_STEPS) begin
          fail($sformatf("%s: sum of skews %0d", step, skew_a + skew_b));
        end
        expect_register(STATUS, 32'h31, 32'h01, step);
        rdata_free  = 1'b0;
        sample_free = 1'b0;
      end else begin
        registers_after(step);
      end
    end
  endtask

  // ------------------------------------------------------------------------
  // Run: tap_range, taps over the full 8-bit range
  // ------------------------------------------------------------------------

  localparam int          SET_CODES   = 300;
  localparam int          SET_RANDOM  = 320;
  localparam int          CODE_SETS   = 8;
  localparam int          RANDOM_SETS = 8;
  localparam int unsigned TAP_SEED    = 32'h2b8e_51c3;
  localparam int          RANGE_READ  = 100;
  localparam int          RANGE_GAP   = 20;
  localparam int          RANGE_LANES = 140;
  localparam real         RANGE_SCALE = 700.0;

  // Byte j repeats the three bits of j, so the triple of every Booth digit
  // is a rotation of j and the eight bytes give each digit every code.
  // Digit 0 has the implied 0 as its low bit, so it takes 0, 1, -1 and -2
  // only.
  function automatic logic [7:0] code_byte(input int j);
    logic [2:0] bits;
    bits = 3'(j);
    return {bits, bits, bits[2:1]};
  endfunction

  // Valid lanes of the reference, and those at the rails of sat8
  bit range_count_on = 0;
  int range_lanes    = 0;
  int range_total    = 0;
  int range_railed   = 0;
  int range_largest  = 0;

  always @(negedge clk_core) begin
    int value;
    if (range_count_on) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (exp_sd_valid[lane] === 1'b1) begin
          value = $signed(exp_sd_sample[8*lane +: 8]);
          range_lanes++;
          range_total++;
          if (value == 127 || value == -128) begin
            range_railed++;
          end
          if (value < 0) begin
            value = -value;
          end
          if (value > range_largest) begin
            range_largest = value;
          end
        end
      end
    end
  end

  // The sample amplitude of each set is scaled to the sum of its tap
  // magnitudes, so that z stays off the rails of sat8, where a tap code
  // error could no longer be seen.
  task automatic range_read(input int set, input logic [7:0] taps_a[12], input logic [7:0] taps_b[12]);
    int magnitude;

    magnitude = 0;
    for (int tap = 0; tap < 12; tap++) begin
      magnitude += ($signed(taps_a[tap]) < 0) ? -$signed(taps_a[tap]) : $signed(taps_a[tap]);
      magnitude += ($signed(taps_b[tap]) < 0) ? -$signed(taps_b[tap]) : $signed(taps_b[tap]);
    end
    channel.amplitude = RANGE_SCALE / magnitude;

    write_set(set, taps_a, taps_b, prior(set % 64, 63 - set % 64, set % 5 - 2, 0),
              prior((set + 17) % 64, (set + 40) % 64, 2 - set % 5, 0));
    load_set(set, 1'b0);
    range_lanes    = 0;
    range_count_on = 1'b1;
    read_for(1'b0, RANGE_READ);
    core_wait(RANGE_GAP);
    range_count_on = 1'b0;
    if (range_lanes < RANGE_LANES) begin
      fail($sformatf("%s: %0d valid lanes, expected at least %0d", step, range_lanes, RANGE_LANES));
    end
  endtask

  task automatic run_tap_range();
    logic [7:0] taps_a[12];
    logic [7:0] taps_b[12];
    xorshift    tap_source;
    int         lowest;
    int         highest;

    channel.noise_sigma   = 0.25;
    channel.arrival       = '{0.2, -0.2};
    channel.frequency_ppm = 300.0;

    // every code of every digit
    for (int s = 0; s < CODE_SETS; s++) begin
      step = $sformatf("tap codes, set %0d", s);
      for (int tap = 0; tap < 12; tap++) begin
        taps_a[tap] = code_byte(s + tap);
        taps_b[tap] = code_byte(s + tap + 3);
      end
      range_read(SET_CODES + s, taps_a, taps_b);
    end

    // random taps, -128 to 127
    tap_source = new(TAP_SEED);
    lowest     = 0;
    highest    = 0;
    for (int s = 0; s < RANDOM_SETS; s++) begin
      step = $sformatf("random taps, set %0d", s);
      for (int tap = 0; tap < 12; tap++) begin
        taps_a[tap] = 8'(tap_source.next());
        taps_b[tap] = 8'(tap_source.next());
        lowest      = ($signed(taps_a[tap]) < lowest) ? $signed(taps_a[tap]) : lowest;
        lowest      = ($signed(taps_b[tap]) < lowest) ? $signed(taps_b[tap]) : lowest;
        highest     = ($signed(taps_a[tap]) > highest) ? $signed(taps_a[tap]) : highest;
        highest     = ($signed(taps_b[tap]) > highest) ? $signed(taps_b[tap]) : highest;
      end
      range_read(SET_RANDOM + s, taps_a, taps_b);
    end

    step = "tap range";
    $display("tap_range: random taps from %0d to %0d, %0d valid lanes, largest z magnitude %0d", lowest,
             highest, range_total, range_largest);
    if (range_railed != 0) begin
      fail($sformatf("%s: the reference's z reached the rails of sat8 in %0d lanes", step, range_railed));
    end
  endtask

  // ------------------------------------------------------------------------
  // Run selection and watchdog
  // ------------------------------------------------------------------------

  function automatic void finish_run();
    $display("%s: %0d lanes judged against the bench's own values", test_name, own_checked);
    foreach (step_failures[name]) begin
      $display("failed step: %s, %0d failures", name, step_failures[name]);
    end
    if (failures > 0) begin
      $display("BENCH FAIL %s: %0d failures, first: %s", test_name, failures, first_failure);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endfunction

  initial begin
    #0;
    #(40000.0);
    fail($sformatf("watchdog: %s still running after 40 us", test_name));
    finish_run();
  end

  initial begin
    #0;
    power_on();
    case (test_name)
      "single_hold":  run_single_hold();
      "mode_hold":    run_mode_hold();
      "close_single": run_close_single();
      "close_dual":   run_close_dual();
      "tap_range":    run_tap_range();
      default:   fail($sformatf("unknown test %s", test_name));
    endcase
    core_wait(20);
    finish_run();
  end

endmodule
