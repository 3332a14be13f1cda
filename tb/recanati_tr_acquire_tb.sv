// ==========================================================================
// recanati_tr_acquire_tb.sv : start-phase acquisition, lock window and overrun reset testbench
// ==========================================================================

`timescale 1ns/1ps

module recanati_tr_acquire_tb;

  import rtr_readback_pkg::*;

  // ------------------------------------------------------------------------
  // Register map and run limits
  // ------------------------------------------------------------------------

  localparam logic [11:0] LOCK_CTRL = 12'h801;
  localparam logic [11:0] LOCK_THR  = 12'h802;
  localparam logic [11:0] STATUS    = 12'h803;
  localparam logic [11:0] PHASE     = 12'h807;
  localparam logic [11:0] LOCK_LOSS = 12'h809;

  localparam int SET_SINGLE = 40;
  localparam int SET_DUAL   = 42;
  localparam int SET_FLAT   = 44;
  localparam int SET_FAST   = 46;

  localparam int  REPORT_LIMIT  = 80;
  localparam int  ACK_LIMIT     = 400;
  localparam int  READ_CYCLES   = 6000;
  localparam int  CAPTURE_FROM  = 3000;
  localparam int  LOCK_BOUND    = 3000;
  localparam int  DRAIN_CYCLES  = 30;
  localparam real PHASE_FIRST   = -0.5;
  localparam real POSITION_SPAN = 0.1;
  localparam int  WINDOW_BOUND  = 40;
  localparam int  WINDOW_WAIT   = 2000;
  localparam int  OVERRUN_BOUND = 3000;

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

  string           test_name;
  real             period_ns;
  int unsigned     seed;
  int              phase_steps = 21;
  readback         channel;
  decision_checker decision_check;
  port_program     program_steps;
  int              core_period_ps;
  int              core_high_ps;
  int              core_low_ps;
  real             core_drive_ns;

  initial begin
    test_name = "";
    period_ns = 0.909;
    seed      = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("phases=%d", phase_steps));

    core_period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    core_high_ps   = core_period_ps / 2;
    core_low_ps    = core_period_ps - core_high_ps;
    core_drive_ns  = core_high_ps / 2000.0;

    channel        = new(seed);
    decision_check = new(channel);
    program_steps  = new();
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

  // clk_core rises at phase core_low_ps of its period and falls at phase 0.
  // A clk_cfg edge within 3 ps of either is moved 7 ps later, because the
  // design and the reference could otherwise take a request one cycle apart.
  function automatic longint away_from_core(input longint planned_ps);
    longint phase;
    phase = (planned_ps - 1) % core_period_ps;
    if (phase <= 3 || phase >= core_period_ps - 3 || (phase >= core_low_ps - 3 && phase <= core_low_ps + 3)) begin
      return planned_ps + 7;
    end
    return planned_ps;
  endfunction

  initial begin
    longint rise_ps;
    longint now_ps;
    longint edge_ps;
    clk_cfg = 1'b0;
    now_ps  = 0;
    rise_ps = 2113;
    forever begin
      edge_ps = away_from_core(rise_ps);
      #((edge_ps - now_ps) / 1000.0);
      now_ps  = edge_ps;
      clk_cfg = 1'b1;
      edge_ps = away_from_core(rise_ps + 2500);
      #((edge_ps - now_ps) / 1000.0);
      now_ps  = edge_ps;
      clk_cfg = 1'b0;
      rise_ps += 5000;
    end
  end

  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge clk_core);
    #(core_drive_ns);
  endtask

  task automatic wait_until(input longint cycle);
    while (core_cycle < cycle) begin
      core_wait(1);
    end
  endtask

  // ------------------------------------------------------------------------
  // Failure reporting
  // ------------------------------------------------------------------------

  int    failures      = 0;
  string first_failure = "";

  function automatic void fail(input string reason);
    failures++;
    if (failures == 1) begin
      first_failure = reason;
    end
    if (failures <= REPORT_LIMIT) begin
      $display("ERROR %0.3f ns core cycle %0d: %s", $realtime, core_cycle, reason);
    end
  endfunction

  // ------------------------------------------------------------------------
  // Comparison with the reference
  // ------------------------------------------------------------------------

  bit core_check_on = 0;
  bit cfg_check_on  = 0;

  function automatic void compare(input string port, input logic [63:0] got, input logic [63:0] expected);
    if (got !== expected) begin
      fail($sformatf("%s is %h, the reference gives %h", port, got, expected));
    end
  endfunction

  always @(negedge clk_core) begin
    if (core_check_on) begin
      compare("afe_a_gain",   64'(afe_a_gain),   64'(exp_afe_a_gain));
      compare("afe_a_offset", 64'(afe_a_offset), 64'(exp_afe_a_offset));
      compare("afe_b_gain",   64'(afe_b_gain),   64'(exp_afe_b_gain));
      compare("afe_b_offset", 64'(afe_b_offset), 64'(exp_afe_b_offset));
      compare("sd_sample",    64'(sd_sample),    64'(exp_sd_sample));
      compare("sd_decision",  64'(sd_decision),  64'(exp_sd_decision));
      compare("sd_valid",     64'(sd_valid),     64'(exp_sd_valid));
      compare("sd_lock",      64'(sd_lock),      64'(exp_sd_lock));
    end
  end

  always @(negedge clk_cfg) begin
    if (cfg_check_on) begin
      compare("cfg_ack", 64'(cfg_ack), 64'(exp_cfg_ack));
      if (exp_defined === 1'b1) begin
        compare("cfg_rdata", 64'(cfg_rdata), 64'(exp_cfg_rdata));
      end
    end
  end

  // ------------------------------------------------------------------------
  // Register port
  // ------------------------------------------------------------------------

  bit port_busy = 0;

  task automatic port_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                             output logic [31:0] result);
    int waited;
    wait (!port_busy);
    port_busy = 1'b1;

    @(negedge clk_cfg);
    while (cfg_ack !== 1'b0) begin
      @(negedge clk_cfg);
    end
    cfg_req   = 1'b1;
    cfg_write = write;
    cfg_addr  = address;
    cfg_wdata = data;

    waited = 0;
    do begin
      @(negedge clk_cfg);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < ACK_LIMIT);
    if (cfg_ack === 1'b1) begin
      result = cfg_rdata;
    end else begin
      fail($sformatf("no cfg_ack for address %h", address));
      result = 'x;
    end

    cfg_req   = 1'b0;
    cfg_write = 1'b0;
    cfg_wdata = '0;
    port_busy = 1'b0;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    port_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    port_access(1'b0, address, 32'h0, data);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                                 input string what);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, value, expected, mask));
    end
  endtask

  // ------------------------------------------------------------------------
  // Sets
  // ------------------------------------------------------------------------

  task automatic write_set(input int set, input int tap_a, input int tap_b, input int frequency = 0);
    logic [7:0]  taps_a[12];
    logic [7:0]  taps_b[12];
    port_step    entry;
    logic [31:0] last_read;
    logic [31:0] result;

    foreach (taps_a[i]) begin
      taps_a[i] = (i == 0) ? 8'(tap_a) : 8'd0;
      taps_b[i] = (i == 0) ? 8'(tap_b) : 8'd0;
    end
    program_steps.set_data(set, taps_a, taps_b, prior(0, 0, 0, frequency), prior(0, 0, 0, frequency));

    while (program_steps.steps.size() > 0) begin
      entry = program_steps.steps.pop_front();
      port_access(entry.write, entry.address, entry.low_from_read ? last_read : entry.data, result);
      if (!entry.write) begin
        last_read = result;
      end
    end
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
  // Samples and read gate
  // ------------------------------------------------------------------------

  // With flat_on set both readers present flat_value in every sample, and
  // with pair_on both present pair_value.
  bit          flat_on    = 0;
  logic [5:0]  flat_value = '0;
  bit          pair_on    = 0;
  logic [11:0] pair_value = '0;
  bit          stream_on  = 0;

  always @(posedge clk_core) begin
    #(core_drive_ns);
    if (stream_on) begin
      if (pair_on) begin
        adc_a_data = pair_value;
        adc_b_data = pair_value;
      end else if (flat_on) begin
        adc_a_data = {2{flat_value}};
        adc_b_data = {2{flat_value}};
      end else begin
        channel.next_pair(adc_a_data, adc_b_data);
      end
    end
  end

  // first_cycle is c0 of the read in progress
  longint first_cycle = -1;

  task automatic start_read(input bit single);
    core_wait(1);
    fmt_single    = single;
    fmt_read_gate = 1'b1;
    first_cycle   = core_cycle + 1;
  endtask

  task automatic stop_read();
    core_wait(1);
    fmt_read_gate = 1'b0;
  endtask

  // ------------------------------------------------------------------------
  // Lock, window setting and decision watch
  // ------------------------------------------------------------------------

  // From watch_from on, the first cycle with sd_lock high and the first with
  // it low, and the number of changes after the first cycle.
  longint watch_from   = -1;
  longint lock_high_at = -1;
  longint lock_low_at  = -1;
  int     lock_changes = 0;
  logic   lock_before;

  function automatic void watch_lock(input longint from);
    watch_from   = from;
    lock_high_at = -1;
    lock_low_at  = -1;
    lock_changes = 0;
  endfunction

  always @(negedge clk_core) begin
    if (watch_from >= 0 && core_cycle >= watch_from) begin
      if (sd_lock === 1'b1 && lock_high_at < 0) begin
        lock_high_at = core_cycle;
      end
      if (sd_lock === 1'b0 && lock_low_at < 0) begin
        lock_low_at = core_cycle;
      end
      if (core_cycle > watch_from && sd_lock !== lock_before) begin
        lock_changes++;
      end
      lock_before = sd_lock;
    end
  end

  // The first cycle in which the reference holds a new LOCK_CTRL value,
  // that is the cycle after the one in which the core carried out the write.
  logic [3:0] window_setting = 'x;
  longint     window_changed = -1;

  always @(negedge clk_core) begin
    if (u_reference.lock_ctrl !== window_setting) begin
      window_setting = u_reference.lock_ctrl;
      window_changed = core_cycle;
    end
  end

  bit capture_on = 0;
  int lock_cycles;
  int locked_cycles;

  always @(negedge clk_core) begin
    logic [2:0] code;
    if (capture_on && fmt_read_gate === 1'b1 && (lock_high_at >= 0 || sd_lock === 1'b1)) begin
      lock_cycles++;
      locked_cycles += (sd_lock === 1'b1);
    end
    if (capture_on) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (sd_valid[lane] === 1'b1) begin
          code = sd_decision[3*lane +: 3];
          decision_check.decisions.push_back($signed(code));
        end
      end
    end
  end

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

    #1.7;
    core_rst_n = 1'b0;
    cfg_rst_n  = 1'b0;

    // Outputs are judged once both reset synchronizers hold the reset.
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
  // Runs phase_single and phase_dual, start-phase sweep
  // ------------------------------------------------------------------------

  function automatic string signed_text(input real value);
    return $sformatf("%s%0.3f", value < 0.0 ? "-" : "+", value < 0.0 ? -value : value);
  endfunction

  // The lock settings of the run in progress, for the read labels
  string setting_text = "";

  // One read at start phase tau: select, three idle cycles, 6,000 read
  // cycles, drain, then STATUS and PHASE.
  task automatic phase_read(input int set, input bit single, input real tau, output bit good, output int lock_after);
    logic [31:0] status;
    logic [31:0] phase;
    longint      final_cycle;
    int          window;
    real         position;
    real         offset;
    string       label;
    bit          decided;
    logic        lock_at_end;

    label            = $sformatf("%s%s tau %s", test_name, setting_text, signed_text(tau));
    good             = 1'b1;
    channel.arrival  = '{tau, tau};

    load_set(set, single);
    core_wait(3);
    start_read(single);
    final_cycle = first_cycle + READ_CYCLES - 1;

    // sd_lock shows the previous read in c0
    watch_lock(first_cycle + 1);

    wait_until(first_cycle + CAPTURE_FROM);
    decision_check.start();
    lock_cycles   = 0;
    locked_cycles = 0;
    capture_on    = 1'b1;
    wait_until(final_cycle - 1);
    lock_at_end = sd_lock;
    stop_read();
    core_wait(DRAIN_CYCLES);
    capture_on = 1'b0;

    reg_read(STATUS, status);
    reg_read(PHASE, phase);
    window   = $signed(phase[21:20]);
    position = window + phase[19:0] / 1048576.0;
    offset   = position + tau;
    offset   = offset - $floor(offset + 0.5);

    lock_after = (lock_high_at < 0) ? -1 : int'(lock_high_at - first_cycle);
    decision_check.check();
    decided = decision_check.aligned && decision_check.errors == 0 && decision_check.inserted == 0 &&
              decision_check.deleted == 0;

    $display("%s: lock %s, %s at the end, 1 in %0d of %0d cycles of the second half from lock, %0d decisions checked, %s, position %s, STATUS %h", label,
             lock_after < 0 ? "never" : $sformatf("in read cycle %0d", lock_after), lock_at_end === 1'b1 ? "1" : "0",
             locked_cycles, lock_cycles, decision_check.decisions.size(),
             decision_check.aligned ? $sformatf("%0d errors, %0d inserted, %0d deleted", decision_check.errors,
                                                decision_check.inserted, decision_check.deleted) : "not aligned",
             signed_text(position), status);

    if (lock_after < 0 || lock_after > LOCK_BOUND) begin
      fail($sformatf("%s: no lock within %0d cycles of the read start", label, LOCK_BOUND));
      good = 1'b0;
    end
    // With windows of a few cycles lock can fall for a window in a read
    // that decides every symbol, so lock is judged over the read cycles of
    // the second half from the first lock on. A read that never locks is
    // failed above.
    if (lock_cycles > 0 && locked_cycles * 10 < lock_cycles * 9) begin
      fail($sformatf("%s: sd_lock 1 in %0d of %0d read cycles from read cycle %0d or the first lock, expected at least 90%%",
                     label, locked_cycles, lock_cycles, CAPTURE_FROM));
      good = 1'b0;
    end
    if (!decision_check.aligned) begin
      fail($sformatf("%s: %0d decisions from read cycle %0d match the written symbols at no offset", label,
                     decision_check.decisions.size(), CAPTURE_FROM));
      good = 1'b0;
    end else if (!decided) begin
      fail($sformatf("%s: %0d decision errors, %0d inserted, %0d deleted from read cycle %0d", label,
                     decision_check.errors, decision_check.inserted, decision_check.deleted, CAPTURE_FROM));
      good = 1'b0;
    end
    if (offset > POSITION_SPAN || offset < -POSITION_SPAN) begin
      fail($sformatf("%s: NCO position %s ends %s sample from -tau modulo 1", label, signed_text(position),
                     signed_text(offset)));
      good = 1'b0;
    end
  endtask

  // The clean channel of the acquisition measurement, and the set of the
  // reader mode written
  task automatic channel_and_set(input bit single, output int set);
    channel.amplitude     = 6.0;
    channel.noise_sigma   = 0.3;
    channel.rolloff       = 0.5;
    channel.post_cursor   = '{0.0, 0.0};
    channel.frequency_ppm = 0.0;
    channel.build_pulses();

    if (single) begin
      set = SET_SINGLE;
      write_set(set, 43, 0);
    end else begin
      set = SET_DUAL;
      write_set(set, 21, 21);
    end
  endtask

  task automatic run_phase(input bit single);
    int  set;
    real tau;
    bit  good;
    int  lock_after;
    int  passed;
    int  longest;

    channel_and_set(single, set);

    // Windows of 8 valid cycles (+short_w), with the reset thresholds
    // scaled to them. Window ends soon after a step still hold symbols
    // from before it.
    if (test_name == "phase_short") begin
      int short_w;
      short_w = 3;
      void'($value$plusargs("short_w=%d", short_w));
      reg_write(LOCK_CTRL, 32'(short_w));
      reg_write(LOCK_THR, {16'(12 << short_w), 16'(6 << short_w)});
    end

    passed  = 0;
    longest = 0;
    for (int step = 0; step < phase_steps; step++) begin
      tau = PHASE_FIRST + real'(step) / (phase_steps - 1);
      phase_read(set, single, tau, good, lock_after);
      passed += good;
      if (lock_after > longest) begin
        longest = lock_after;
      end
    end

    $display("%s: %0d of %0d start phases locked and decided every symbol, longest acquisition %0d cycles",
             test_name, passed, phase_steps, longest);
  endtask

  // ------------------------------------------------------------------------
  // Runs off_high_* and short_*, lock settings other than the reset ones
  // ------------------------------------------------------------------------

  // Start phases about the second zero of the detector, half a sample from
  // the symbol instants, where a read needs the acquisition step.
  localparam int  ZERO_PHASES = 7;
  localparam real ZERO_TAU [ZERO_PHASES] = '{-0.50, -0.45, -0.40, -0.35, 0.35, 0.40, 0.45};

  // Reads from the second zero at lock settings under which a read from
  // the symbol instants locks: w = 6 with thr_off of 1,100 and 65,535
  // (off_high_*), and w = 1 to 3 with the reset thresholds scaled to the
  // window (short_*). Each setting reads every phase +reps times, each
  // read with new noise; off_high_* also reads tau = 0.
  task automatic run_settings(input bit single);
    int set;
    int reps;
    bit good;
    int lock_after;
    int passed;
    int reads;
    int longest;
    int windows [$];
    int on_bound [$];
    int off_bound [$];
    real taus [$];

    channel_and_set(single, set);
    reps = 1;
    void'($value$plusargs("reps=%d", reps));

    for (int k = 0; k < ZERO_PHASES; k++) begin
      taus.push_back(ZERO_TAU[k]);
    end
    if (test_name.substr(0, 7) == "off_high") begin
      windows   = '{6, 6};
      on_bound  = '{384, 384};
      off_bound = '{1100, 65535};
      taus.push_back(0.0);
    end else begin
      for (int w = 1; w <= 3; w++) begin
        windows.push_back(w);
        on_bound.push_back(384 >> (6 - w));
        off_bound.push_back(768 >> (6 - w));
      end
    end

    for (int k = 0; k < windows.size(); k++) begin
      reg_write(LOCK_CTRL, 32'(windows[k]));
      reg_write(LOCK_THR, {16'(off_bound[k]), 16'(on_bound[k])});
      setting_text = $sformatf(" w %0d thr_on %0d thr_off %0d", windows[k], on_bound[k], off_bound[k]);
      passed  = 0;
      reads   = 0;
      longest = 0;
      for (int rep = 0; rep < reps; rep++) begin
        foreach (taus[t]) begin
          phase_read(set, single, taus[t], good, lock_after);
          passed += good;
          reads++;
          if (lock_after > longest) begin
            longest = lock_after;
          end
        end
      end
      $display("%s%s: %0d of %0d reads locked and decided every symbol, longest first lock %0d cycles", test_name,
               setting_text, passed, reads, longest);
    end
    setting_text = "";
  endtask

  // ------------------------------------------------------------------------
  // Run window_lowered, LOCK_CTRL lowered before the first window end
  // ------------------------------------------------------------------------

  task automatic run_window_lowered();
    longint taken;

    reg_write(LOCK_CTRL, 32'd15);
    reg_write(LOCK_THR, {16'd65535, 16'd1});
    write_set(SET_FLAT, 127, 127);

    flat_on    = 1'b1;
    flat_value = 6'd0;
    load_set(SET_FLAT, 1'b0);
    core_wait(3);
    start_read(1'b0);
    watch_lock(first_cycle + 1);

    wait_until(first_cycle + 300);
    window_changed = -1;
    reg_write(LOCK_CTRL, 32'd3);
    taken = window_changed;
    if (taken < 0) begin
      fail("LOCK_CTRL = 3 acknowledged but not taken by the reference");
      taken = core_cycle;
    end
    $display("%s: LOCK_CTRL = 3 written in read cycle 300, effective in read cycle %0d", test_name,
             taken - first_cycle);

    while (lock_high_at < 0 && core_cycle < taken + WINDOW_WAIT) begin
      core_wait(1);
    end

    if (lock_high_at >= 0 && lock_high_at < taken) begin
      fail($sformatf("lock in read cycle %0d, before the lowered window took effect", lock_high_at - first_cycle));
    end else if (lock_high_at < 0) begin
      fail($sformatf("no lock within %0d cycles of the lowered window taking effect in read cycle %0d", WINDOW_WAIT,
                     taken - first_cycle));
    end else begin
      $display("%s: lock in read cycle %0d, %0d cycles after the write took effect", test_name,
               lock_high_at - first_cycle, lock_high_at - taken);
      if (lock_high_at - taken > WINDOW_BOUND) begin
        fail($sformatf("lock %0d cycles after the lowered window took effect, expected at most %0d",
                       lock_high_at - taken, WINDOW_BOUND));
      end
    end

    core_wait(100);
    stop_read();
    core_wait(DRAIN_CYCLES);
    expect_register(LOCK_CTRL, 32'hffff_ffff, 32'd3, "LOCK_CTRL read back");
    expect_register(STATUS, 32'h41, 32'h01, "STATUS after the read");
  endtask

  // ------------------------------------------------------------------------
  // Run loss_lowered, LOCK_CTRL lowered in a long window after lock
  // ------------------------------------------------------------------------

  // Flat samples of 0 give z = 0 and SE = 0, so every window locks at
  // thr_on = 1. Flat samples of 1 with tap 127 give z = 8, d = 0 and SE = 16
  // a cycle with TE_J = 0, so the NCO stays at phase 0 and every window of 8
  // valid cycles sums to 128, above thr_off = 64.
  task automatic run_loss_lowered();
    longint long_from;
    longint error_from;
    longint taken;

    reg_write(LOCK_CTRL, 32'd3);
    reg_write(LOCK_THR, {16'd64, 16'd1});
    write_set(SET_FLAT, 127, 127);

    flat_on    = 1'b1;
    flat_value = 6'd0;
    load_set(SET_FLAT, 1'b0);
    core_wait(3);
    start_read(1'b0);
    watch_lock(first_cycle + 1);
    while (lock_high_at < 0 && core_cycle < first_cycle + 200) begin
      core_wait(1);
    end
    if (lock_high_at < 0) begin
      fail("no lock on zero samples within 200 cycles of the read start");
    end

    // long window from the window in progress on
    window_changed = -1;
    reg_write(LOCK_CTRL, 32'd15);
    long_from = window_changed;
    $display("%s: lock in read cycle %0d, LOCK_CTRL = 15 effective in read cycle %0d", test_name,
             lock_high_at - first_cycle, long_from - first_cycle);
    core_wait(20);
    flat_value = 6'd1;
    error_from = core_cycle + 1;
    core_wait(100);

    // Lock must still hold here. A window of 8 would have ended above
    // thr_off already, so this shows that the long window is in progress.
    watch_lock(core_cycle);
    window_changed = -1;
    reg_write(LOCK_CTRL, 32'd3);
    taken = window_changed;
    if (taken < 0) begin
      fail("LOCK_CTRL = 3 acknowledged but not taken by the reference");
      taken = core_cycle;
    end
    $display("%s: error samples from read cycle %0d, LOCK_CTRL = 3 effective in read cycle %0d", test_name,
             error_from - first_cycle, taken - first_cycle);

    while (lock_low_at < 0 && core_cycle < taken + WINDOW_WAIT) begin
      core_wait(1);
    end

    if (lock_low_at >= 0 && lock_low_at <= taken) begin
      fail($sformatf("lock fell in read cycle %0d, before the lowered window took effect",
                     lock_low_at - first_cycle));
    end else if (lock_low_at < 0) begin
      fail($sformatf("lock still 1 %0d cycles after the lowered window took effect in read cycle %0d", WINDOW_WAIT,
                     taken - first_cycle));
    end else begin
      $display("%s: lock fell in read cycle %0d, %0d cycles after the write took effect", test_name,
               lock_low_at - first_cycle, lock_low_at - taken);
      if (lock_low_at - taken > WINDOW_BOUND) begin
        fail($sformatf("lock fell %0d cycles after the lowered window took effect, expected at most %0d",
                       lock_low_at - taken, WINDOW_BOUND));
      end
    end

    core_wait(100);
    stop_read();
    core_wait(DRAIN_CYCLES);
    if (lock_low_at >= 0 && lock_changes != 1) begin
      fail($sformatf("sd_lock changed %0d times after the write, expected one fall", lock_changes));
    end
    expect_register(STATUS, 32'h41, 32'h40, "STATUS after the loss");
    expect_register(LOCK_LOSS, 32'hffff_ffff, 32'd1, "LOCK_LOSS after the loss");
  endtask

  // ------------------------------------------------------------------------
  // Run step_latency, NCO moves through Pterm and through a step
  // ------------------------------------------------------------------------

  // The reference's ADC input register and NCO, watched from read cycle 100
  bit     latency_watch = 0;
  longint pair_seen_at  = -1;
  longint nco_moved_at  = -1;
  int     moved_window  = 0;
  int     moved_phase   = 0;

  always @(negedge clk_core) begin
    if (latency_watch) begin
      if (u_reference.pairs[0][0] != '0) begin
        pair_seen_at = core_cycle;
      end
      if (nco_moved_at < 0 && (u_reference.nco_w != 0 || u_reference.nco_phi != 0)) begin
        nco_moved_at = core_cycle;
        moved_window = u_reference.nco_w;
        moved_phase  = u_reference.nco_phi;
      end
    end
  end

  // One single-reader read of zero samples with nonzero pairs in read
  // cycle 100 and after; cycles is from the last of them in the ADC input
  // register to the first cycle with the NCO moved.
  task automatic latency_read(input logic [31:0] thresholds, input logic [11:0] pair, input int count,
                              output int cycles);
    reg_write(LOCK_THR, thresholds);
    load_set(SET_SINGLE, 1'b1);
    core_wait(3);
    start_read(1'b1);
    wait_until(first_cycle + 100);
    pair_seen_at  = -1;
    nco_moved_at  = -1;
    latency_watch = 1'b1;
    pair_value    = pair;
    pair_on       = 1'b1;
    core_wait(count);
    pair_on       = 1'b0;
    core_wait(60);
    latency_watch = 1'b0;
    stop_read();
    core_wait(DRAIN_CYCLES);
    if (pair_seen_at < 0 || nco_moved_at < 0) begin
      fail($sformatf("thresholds %h: no pair seen or no NCO move", thresholds));
      cycles = -1;
    end else begin
      cycles = int'(nco_moved_at - pair_seen_at);
    end
  endtask

  // The reference's step window, watched from the read start: the cycles
  // whose edge ended a window (its count back to 0 from 63), and the first
  // cycle whose edge added a nonzero slicer error to its sum.
  bit     step_watch    = 0;
  longint acq_ends [$];
  longint acq_added_at  = -1;
  int     acq_count_was = 0;

  always @(negedge clk_core) begin
    if (step_watch) begin
      if (u_reference.acq_count == 0 && acq_count_was == 63) begin
        acq_ends.push_back(core_cycle);
      end
      if (acq_added_at < 0 && u_reference.acq_acc != 0) begin
        acq_added_at = core_cycle;
      end
      acq_count_was = u_reference.acq_count;
    end
  end

  // Flat samples of 1 with taps of 127 give SE = 16 a cycle with TE_J = 0
  // (see loss_lowered), so every step window sums to 1,024, above its bound
  // of 768, and the NCO moves only by the step at the end of the second
  // window. The lock settings (one-cycle windows, thr_on = 0, thr_off =
  // 65535) never change the lock flag and must not matter. A first read of
  // zero samples with one such pair in read cycle 100 gives the depth from
  // the ADC input register to the step window's sum, and so the cycle in
  // which the pair that ended the second window was in that register. The
  // step path may be one cycle longer than the Pterm path, whose loop
  // latency is 12 cycles plus the look-back, so that both stay within 16.
  task automatic step_read(input bit from_start, output int depth, output int cycles);
    reg_write(LOCK_CTRL, 32'd0);
    reg_write(LOCK_THR, {16'hffff, 16'h0000});
    load_set(SET_FLAT, 1'b0);
    flat_on    = 1'b1;
    flat_value = from_start ? 6'd1 : 6'd0;
    core_wait(3);
    acq_ends.delete();
    acq_added_at  = -1;
    acq_count_was = 0;
    start_read(1'b0);
    wait_until(first_cycle);
    pair_seen_at  = -1;
    nco_moved_at  = -1;
    latency_watch = 1'b1;
    step_watch    = 1'b1;
    if (!from_start) begin
      wait_until(first_cycle + 100);
      pair_value = {6'd1, 6'd1};
      pair_on    = 1'b1;
      core_wait(1);
      pair_on    = 1'b0;
    end
    wait_until(first_cycle + 400);
    latency_watch = 1'b0;
    step_watch    = 1'b0;
    stop_read();
    core_wait(DRAIN_CYCLES);
    flat_on = 1'b0;
    depth   = -1;
    cycles  = -1;
    if (!from_start) begin
      if (pair_seen_at < 0 || acq_added_at < 0) begin
        fail("zero samples with one pair of 1: no pair seen or no slicer error added to the step window");
      end else begin
        depth = int'(acq_added_at - pair_seen_at);
      end
    end else if (acq_ends.size() < 2 || nco_moved_at < 0) begin
      fail($sformatf("samples of 1: %0d step window ends and %s NCO move within 400 read cycles", acq_ends.size(),
                     nco_moved_at < 0 ? "no" : "an"));
    end else begin
      cycles = int'(nco_moved_at - acq_ends[1]);
    end
  endtask

  task automatic run_step_latency();
    int through_pterm;
    int depth;
    int after_end;
    int through_step;

    reg_write(LOCK_CTRL, 32'd0);
    write_set(SET_SINGLE, 43, 0);
    write_set(SET_FLAT, 127, 127);
    flat_on    = 1'b1;
    flat_value = 6'd0;

    // The first move of the NCO from W = 0, phi = 0 tells the step, which
    // lands exactly at W = -1, phi = 2^19, from a proportional term.
    latency_read({16'hffff, 16'h0000}, {6'd3, 6'd6}, 1, through_pterm);
    if (moved_window == -1 && moved_phase == 1 << 19) begin
      fail("a step in the read of one pair");
    end

    step_read(1'b0, depth, after_end);
    step_read(1'b1, after_end, after_end);
    if (moved_window != -1 || moved_phase != 1 << 19) begin
      fail($sformatf("first NCO move to W %0d phi %0d, expected a step to W -1 phi %0d", moved_window,
                     moved_phase, 1 << 19));
    end
    through_step = (depth < 0 || after_end < 0) ? -1 : depth + after_end;

    $display("%s: NCO moved %0d cycles after the pair through Pterm and %0d through the step (window sum %0d cycles after the pair, NCO %0d after the window end)",
             test_name, through_pterm, through_step, depth, after_end);
    if (through_pterm < 0 || through_step != through_pterm + 1) begin
      fail($sformatf("step path %0d cycles against %0d through Pterm, expected one more", through_step,
                     through_pterm));
    end
  endtask

  // ------------------------------------------------------------------------
  // Run overrun_reset, the overrun flag across core resets
  // ------------------------------------------------------------------------

  // core_rst_n low for the given number of clk_core edges, driven as the
  // bench drives its other inputs
  task automatic core_reset_pulse(input int cycles);
    core_wait(1);
    core_rst_n = 1'b0;
    core_wait(cycles);
    core_rst_n = 1'b1;
  endtask

  // A single-reader read until the reference sets its overrun flag, and
  // 100 cycles more with the position held at its upper edge.
  task automatic overrun_read(input string what);
    int waited;
    load_set(SET_FAST, 1'b1);
    core_wait(3);
    start_read(1'b1);
    waited = 0;
    while (u_reference.overrun_seen !== 1'b1 && waited < OVERRUN_BOUND) begin
      core_wait(1);
      waited++;
    end
    if (u_reference.overrun_seen !== 1'b1) begin
      fail($sformatf("%s: no overrun within %0d read cycles", what, OVERRUN_BOUND));
    end else begin
      $display("%s: first overrun in read cycle %0d", what, core_cycle - first_cycle);
    end
    core_wait(100);
  endtask

  task automatic status_check(input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(STATUS, value);
    $display("%s: STATUS %h", what, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s: STATUS reads %h, expected %h under mask %h", what, value, expected, mask));
    end
  endtask

  // Symbols 2,000 ppm faster than samples, with the integrator prior at the
  // same offset, take the window position to its upper edge, which sets
  // STATUS bit 1 (Recanati-TR specification, section 4.3). A core reset
  // returns it to 0 (Recanati-TR interface specification, section 4), after
  // the read and in mid-read with an overrun at every edge. Besides these
  // reads, every cfg_rdata is compared with the reference.
  task automatic run_overrun_reset();
    int  frequency;
    real ppm;
    int  set;

    status_check(32'hff, 32'h0, "overrun_reset: STATUS after power-up");
    channel_and_set(1'b1, set);
    frequency             = $rtoi($floor(2000.0e-6 * 1048576.0 / 16.0 + 0.5));
    ppm                   = frequency * 16.0 / 1048576.0 * 1.0e6;
    channel.frequency_ppm = -ppm;
    write_set(SET_FAST, 43, 0, -frequency);

    // reset in idle, after the read
    overrun_read("overrun_reset: reset after the read");
    stop_read();
    core_wait(DRAIN_CYCLES);
    status_check(32'h2, 32'h2, "overrun_reset: overrun set before the reset after the read");
    core_reset_pulse(8);
    status_check(32'hff, 32'h0, "overrun_reset: STATUS after the reset after the read");

    // reset in mid-read; the read gate falls while the core is in reset
    overrun_read("overrun_reset: reset in mid-read");
    status_check(32'h2, 32'h2, "overrun_reset: overrun set before the reset in mid-read");
    fork
      core_reset_pulse(8);
      begin
        core_wait(3);
        stop_read();
      end
    join
    core_wait(DRAIN_CYCLES);
    status_check(32'hff, 32'h0, "overrun_reset: STATUS after the reset in mid-read");
    channel.frequency_ppm = 0.0;
  endtask

  // ------------------------------------------------------------------------
  // Run selection and watchdog
  // ------------------------------------------------------------------------

  function automatic void finish_run();
    if (failures > 0) begin
      $display("BENCH FAIL %s: %0d failures, first: %s", test_name, failures, first_failure);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endfunction

  // A read takes about 6,300 cycles, and the window runs about 3,000.
  initial begin
    longint limit;
    int     reps;
    #0;
    reps = 1;
    void'($value$plusargs("reps=%d", reps));
    if (test_name.substr(0, 4) == "phase") begin
      limit = 20000 + 7000 * phase_steps;
    end else if (test_name.substr(0, 7) == "off_high") begin
      limit = 20000 + 7000 * 2 * (ZERO_PHASES + 1) * reps;
    end else if (test_name.substr(0, 4) == "short") begin
      limit = 20000 + 7000 * 3 * ZERO_PHASES * reps;
    end else begin
      limit = 20000;
    end
    #(limit * core_period_ps / 1000.0);
    fail($sformatf("watchdog: %s still running after %0d cycles", test_name, limit));
    finish_run();
  end

  initial begin
    #0;
    power_on();
    case (test_name)
      "phase_single":   run_phase(1'b1);
      "phase_short":    run_phase(1'b1);
      "phase_dual":     run_phase(1'b0);
      "off_high_single": run_settings(1'b1);
      "off_high_dual":  run_settings(1'b0);
      "short_single":   run_settings(1'b1);
      "short_dual":     run_settings(1'b0);
      "window_lowered": run_window_lowered();
      "step_latency":   run_step_latency();
      "loss_lowered":   run_loss_lowered();
      "overrun_reset":  run_overrun_reset();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase
    core_wait(20);
    finish_run();
  end

endmodule
