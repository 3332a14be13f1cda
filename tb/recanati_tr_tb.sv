// ==========================================================================
// recanati_tr_tb.sv : self-checking top-level testbench of Recanati-TR
// ==========================================================================

`timescale 1ns/1ps

module recanati_tr_tb;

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
  localparam logic [11:0] STAGE     = 12'h808;

  localparam int SRAM_T0 = 0;
  localparam int SRAM_T1 = 1;
  localparam int SRAM_T2 = 2;
  localparam int SRAM_P0 = 6;
  localparam int SRAM_P1 = 7;

  localparam int COPIES          = 5;
  localparam int FIRST_DELAY     = 12;
  localparam int REPORT_LIMIT    = 10;
  localparam int ACK_TIMEOUT     = 400;
  localparam int SKEW_STEPS      = 1024;
  localparam int SKEW_ONE_SAMPLE = 32768;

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
  // Reference copies with longer loop delays
  // ------------------------------------------------------------------------

  // The copies get their clocks only in the latency run, so that the other
  // runs do not pay for them.
  bit          copies_on = 0;
  logic        copy_clk_core;
  logic        copy_clk_cfg;
  logic [15:0] copy_sd_sample   [COPIES];
  logic [5:0]  copy_sd_decision [COPIES];
  logic [1:0]  copy_sd_valid    [COPIES];
  logic        copy_sd_lock     [COPIES];
  bit          copy_differs     [COPIES] = '{default: 1'b0};

  assign copy_clk_core = clk_core & copies_on;
  assign copy_clk_cfg  = clk_cfg & copies_on;

  for (genvar k = 0; k < COPIES; k++) begin : g_copy
    logic [5:0]  unused_afe [4];
    logic        unused_ack;
    logic [31:0] unused_rdata;
    logic [7:0]  unused_scan;
    logic        unused_defined;
    logic [1:0]  unused_lookback [2];
    logic [1:0]  unused_w;
    logic        unused_one;
    logic [19:0] unused_phi;
    logic [17:0] unused_skew [2];
    logic [23:0] unused_integ;
    logic [31:0] unused_symbols;

    rtr_model #(
      .LOOP_DELAY (FIRST_DELAY + k)
    ) u_copy (
      .clk_core         (copy_clk_core),
      .clk_cfg          (copy_clk_cfg),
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
      .exp_afe_a_gain   (unused_afe[0]),
      .exp_afe_a_offset (unused_afe[1]),
      .exp_afe_b_gain   (unused_afe[2]),
      .exp_afe_b_offset (unused_afe[3]),
      .exp_sd_sample    (copy_sd_sample[k]),
      .exp_sd_decision  (copy_sd_decision[k]),
      .exp_sd_valid     (copy_sd_valid[k]),
      .exp_sd_lock      (copy_sd_lock[k]),
      .exp_cfg_ack      (unused_ack),
      .exp_cfg_rdata    (unused_rdata),
      .exp_scan_out     (unused_scan),
      .exp_defined      (unused_defined),
      .obs_lookback_a   (unused_lookback[0]),
      .obs_lookback_b   (unused_lookback[1]),
      .obs_w            (unused_w),
      .obs_one          (unused_one),
      .obs_phi          (unused_phi),
      .obs_skew_a       (unused_skew[0]),
      .obs_skew_b       (unused_skew[1]),
      .obs_integ        (unused_integ),
      .obs_symbols      (unused_symbols)
    );
  end

  // ------------------------------------------------------------------------
  // Run settings
  // ------------------------------------------------------------------------

  string           test_name;
  real             period_ns;
  int unsigned     seed;
  readback         channel;
  decision_checker decision_check;
  port_program     program_steps;
  int              core_high_ps;
  int              core_low_ps;
  int              core_period_ps;
  real             core_drive_ns;
  real             cfg_drive_ns;

  initial begin
    test_name = "workload";
    period_ns = 0.909;
    seed      = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));

    core_period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    core_high_ps   = core_period_ps / 2;
    core_low_ps    = core_period_ps - core_high_ps;
    core_drive_ns  = core_high_ps / 2000.0;
    cfg_drive_ns   = 1.0;
    copies_on      = (test_name == "latency");

    channel        = new(seed);
    decision_check = new(channel);
    program_steps  = new();
  end

  // ------------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------------

  longint core_cycle = 0;
  longint cfg_cycle  = 0;

  initial begin
    clk_core   = 1'b0;
    core_cycle = 0;
    #0.001;
    forever begin
      #(core_low_ps / 1000.0);
      clk_core = 1'b1;
      core_cycle++;
      #(core_high_ps / 1000.0);
      clk_core = 1'b0;
    end
  end

  // The cfg edges follow a 5 ns grid with an odd phase, and each edge that
  // would land within a few ps of a clk_core edge is moved by 7 ps. Edges
  // that coincide would leave the synchronizers of the design and of the
  // reference free to disagree.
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
    clk_cfg   = 1'b0;
    cfg_cycle = 0;
    grid_ps   = 1739;
    now_ps    = 0;
    forever begin
      edge_ps = clear_of_core(grid_ps);
      #((edge_ps - now_ps) / 1000.0);
      now_ps  = edge_ps;
      clk_cfg = 1'b1;
      cfg_cycle++;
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

  task automatic cfg_wait(input int cycles);
    repeat (cycles) @(posedge clk_cfg);
    #(cfg_drive_ns);
  endtask

  // ------------------------------------------------------------------------
  // Failure reporting
  // ------------------------------------------------------------------------

  int    mismatches    = 0;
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
  // Scoreboard
  // ------------------------------------------------------------------------

  bit     core_check_on  = 0;
  bit     cfg_check_on   = 0;
  longint core_compared  = 0;
  longint cfg_compared   = 0;
  longint rdata_compared = 0;

  function automatic void compare(input string port, input longint cycle, input logic [63:0] got,
                                  input logic [63:0] expected);
    if (got !== expected) begin
      mismatches++;
      if (mismatches <= REPORT_LIMIT) begin
        $display("MISMATCH %0t ns cycle %0d port %s got %h expected %h", $time, cycle, port, got, expected);
      end
      if (mismatches == 1) begin
        first_failure = $sformatf("%s at cycle %0d", port, cycle);
      end
    end
  endfunction

  always @(negedge clk_core) begin
    if (core_check_on) begin
      compare("afe_a_gain",   core_cycle, 64'(afe_a_gain),   64'(exp_afe_a_gain));
      compare("afe_a_offset", core_cycle, 64'(afe_a_offset), 64'(exp_afe_a_offset));
      compare("afe_b_gain",   core_cycle, 64'(afe_b_gain),   64'(exp_afe_b_gain));
      compare("afe_b_offset", core_cycle, 64'(afe_b_offset), 64'(exp_afe_b_offset));
      compare("sd_sample",    core_cycle, 64'(sd_sample),    64'(exp_sd_sample));
      compare("sd_decision",  core_cycle, 64'(sd_decision),  64'(exp_sd_decision));
      compare("sd_valid",     core_cycle, 64'(sd_valid),     64'(exp_sd_valid));
      compare("sd_lock",      core_cycle, 64'(sd_lock),      64'(exp_sd_lock));
      core_compared++;
    end
  end

  always @(negedge clk_cfg) begin
    if (cfg_check_on) begin
      compare("cfg_ack", cfg_cycle, 64'(cfg_ack), 64'(exp_cfg_ack));
      cfg_compared++;
      if (exp_defined === 1'b1) begin
        compare("cfg_rdata", cfg_cycle, 64'(cfg_rdata), 64'(exp_cfg_rdata));
        rdata_compared++;
      end
    end
  end

  always @(negedge copy_clk_core) begin
    if (core_check_on) begin
      for (int k = 0; k < COPIES; k++) begin
        if (sd_sample !== copy_sd_sample[k] || sd_decision !== copy_sd_decision[k] ||
            sd_valid !== copy_sd_valid[k] || sd_lock !== copy_sd_lock[k]) begin
          copy_differs[k] = 1'b1;
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Register port protocol
  // ------------------------------------------------------------------------

  // Four-phase order: cfg_ack rises only on a held request, falls at the
  // first edge after the request falls, and cfg_rdata is zero while cfg_ack
  // is low. A configuration reset may drop cfg_ack at any time.
  logic req_at_edge;
  logic ack_before;
  int   ack_count = 0;

  always @(posedge clk_cfg) begin
    req_at_edge <= cfg_req;
  end

  always @(negedge clk_cfg) begin
    if (cfg_check_on && cfg_rst_n === 1'b1) begin
      if (cfg_ack !== 1'b1 && cfg_rdata !== 32'h0) begin
        fail($sformatf("cfg_rdata %h while cfg_ack is low", cfg_rdata));
      end
      if (cfg_ack === 1'b1 && ack_before !== 1'b1) begin
        ack_count++;
        if (req_at_edge !== 1'b1) begin
          fail("cfg_ack rose without a held request");
        end
      end
      if (cfg_ack === 1'b1 && ack_before === 1'b1 && req_at_edge === 1'b0 && cfg_req === 1'b0) begin
        fail("cfg_ack stayed high after cfg_req fell");
      end
      if (cfg_ack === 1'b0 && ack_before === 1'b1 && req_at_edge !== 1'b0) begin
        fail("cfg_ack fell while cfg_req was high");
      end
    end
    ack_before = cfg_ack;
  end

  // ------------------------------------------------------------------------
  // Register port accesses
  // ------------------------------------------------------------------------

  int unsigned junk_state = 32'h2545_f491;

  function automatic logic [31:0] junk();
    junk_state ^= junk_state << 13;
    junk_state ^= junk_state >> 17;
    junk_state ^= junk_state << 5;
    return junk_state;
  endfunction

  // Address, direction and data change to junk while no request is held,
  // to show that the port keeps its own copy.
  function automatic void idle_request();
    logic [31:0] value;
    value     = junk();
    cfg_req   = 1'b0;
    cfg_write = value[31];
    cfg_addr  = value[11:0];
    cfg_wdata = junk();
  endfunction

  // Accesses go through one server process, so that the handshake is
  // compiled once and not at every call.
  bit          port_busy     = 0;
  bit          request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [31:0] request_result;
  int          request_count = 0;
  int          served_count  = 0;

  task automatic cfg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] result);
    wait (!port_busy);
    port_busy       = 1'b1;
    request_write   = write;
    request_address = address;
    request_data    = data;
    request_count++;
    wait (served_count == request_count);
    result    = request_result;
    port_busy = 1'b0;
  endtask

  realtime cfg_falling_time = -1.0;

  always @(negedge clk_cfg) begin
    cfg_falling_time = $realtime;
  end

  // Requests rise at a falling clk_cfg edge, clear of the edge that samples
  // them. An access cut short by a configuration reset is repeated after it.
  initial begin : register_port_server
    int waited;
    bit done;
    forever begin
      wait (served_count != request_count);
      done = 1'b0;
      while (!done) begin
        if ($realtime != cfg_falling_time) begin
          @(negedge clk_cfg);
        end
        while (cfg_ack !== 1'b0 || cfg_rst_n !== 1'b1) begin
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
        end while (cfg_ack !== 1'b1 && cfg_rst_n === 1'b1 && waited < ACK_TIMEOUT);
        if (cfg_ack === 1'b1) begin
          request_result = cfg_rdata;
          cfg_wait(1);
          idle_request();
          waited = 0;
          while (cfg_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
            @(negedge clk_cfg);
            waited++;
          end
          if (waited >= ACK_TIMEOUT) begin
            fail("cfg_ack did not fall");
          end
          done = 1'b1;
        end else if (waited >= ACK_TIMEOUT) begin
          fail($sformatf("no cfg_ack for address %h", request_address));
          request_result = 'x;
          cfg_wait(1);
          idle_request();
          done = 1'b1;
        end else begin
          cfg_wait(1);
          idle_request();
        end
      end
      served_count++;
    end
  end

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    cfg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    cfg_access(1'b0, address, 32'h0, data);
  endtask

  task automatic store_write(input int sram, input int word, input logic [63:0] value);
    reg_write(STAGE, value[63:32]);
    reg_write(store_address(sram, word), value[31:0]);
  endtask

  task automatic store_read(input int sram, input int word, output logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    reg_read(store_address(sram, word), low);
    reg_read(STAGE, high);
    value = {high, low};
  endtask

  task automatic run_steps();
    port_step    step;
    logic [31:0] last_read;
    logic [31:0] result;
    while (program_steps.steps.size() > 0) begin
      step = program_steps.steps.pop_front();
      cfg_access(step.write, step.address, step.low_from_read ? last_read : step.data, result);
      if (!step.write) begin
        last_read = result;
      end
    end
  endtask

  task automatic store_write_half(input int sram, input int word, input bit half, input logic [31:0] value);
    program_steps.half_write(sram, word, half, value);
    run_steps();
  endtask

  // ------------------------------------------------------------------------
  // Sets
  // ------------------------------------------------------------------------

  task automatic write_set(input int set, input logic [7:0] taps_a[12], input logic [7:0] taps_b[12],
                           input logic [31:0] prior_a, input logic [31:0] prior_b);
    program_steps.set_data(set, taps_a, taps_b, prior_a, prior_b);
    run_steps();
  endtask

  // Taps for the channel: half the gain on each reader in dual mode, all of
  // it on reader A in single mode. A gain of 64 gives z = 16 per target unit
  // at amplitude 4.
  task automatic write_channel_set(input int set, input bit single, input int skew_a, input int skew_b,
                                   input int frequency);
    logic [7:0] taps_a[12];
    logic [7:0] taps_b[12];
    real        gain;
    gain = 256.0 / channel.amplitude;
    if (single) begin
      channel.equalizer(0, gain, taps_a);
      channel.equalizer(1, gain / 2.0, taps_b);
    end else begin
      channel.equalizer(0, gain / 2.0, taps_a);
      channel.equalizer(1, gain / 2.0, taps_b);
    end
    write_set(set, taps_a, taps_b, prior(set % 64, 63 - set % 64, skew_a, frequency),
              prior((set + 17) % 64, (set + 40) % 64, skew_b, frequency));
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

  // set loads on consecutive cycles
  task automatic load_two(input int first, input int second);
    core_wait(1);
    fmt_select = 1'b1;
    fmt_head   = first[8:5];
    fmt_zone   = first[4:0];
    fmt_single = 1'b0;
    core_wait(1);
    fmt_head   = second[8:5];
    fmt_zone   = second[4:0];
    core_wait(1);
    fmt_select = 1'b0;
  endtask

  // ------------------------------------------------------------------------
  // Sample stream and read gate
  // ------------------------------------------------------------------------

  bit     stream_on        = 0;
  longint read_start_cycle = 0;
  longint read_end_cycle   = 0;

  always @(posedge clk_core) begin
    #(core_drive_ns);
    if (stream_on) begin
      channel.next_pair(adc_a_data, adc_b_data);
    end
  end

  task automatic start_read(input bit single);
    core_wait(1);
    fmt_single       = single;
    fmt_read_gate    = 1'b1;
    read_start_cycle = core_cycle + 1;
  endtask

  task automatic stop_read();
    core_wait(1);
    fmt_read_gate  = 1'b0;
    read_end_cycle = core_cycle;
  endtask

  task automatic read_for(input bit single, input int cycles);
    start_read(single);
    core_wait(cycles);
    stop_read();
  endtask

  // ------------------------------------------------------------------------
  // Output counters and decision capture
  // ------------------------------------------------------------------------

  longint valid_lanes          = 0;
  longint empty_lanes          = 0;
  longint first_valid_cycle    = -1;
  bit     lock_seen            = 0;
  bit     capture_on           = 0;
  bit     integrator_high_seen = 0;
  bit     integrator_low_seen  = 0;
  bit     sample_clipped_seen  = 0;
  bit     skew_limit_seen      = 0;
  int     lookback_most        = 0;

  function automatic int lane_decision(input int lane);
    logic [2:0] code;
    code = sd_decision[3*lane +: 3];
    return $signed(code);
  endfunction

  always @(negedge clk_core) begin
    if (core_check_on) begin
      if (sd_valid != 2'b00 && first_valid_cycle < 0) begin
        first_valid_cycle = core_cycle;
      end
      valid_lanes += sd_valid[0] + sd_valid[1];
      if (sd_valid == 2'b10) begin
        empty_lanes++;
      end
      if (sd_lock === 1'b1) begin
        lock_seen = 1'b1;
      end
      if (capture_on) begin
        for (int lane = 0; lane < 2; lane++) begin
          if (sd_valid[lane]) begin
            decision_check.decisions.push_back(lane_decision(lane));
          end
        end
      end
      if (obs_integ === 24'h7f_ffff) begin
        integrator_high_seen = 1'b1;
      end
      if (obs_integ === 24'h80_0000) begin
        integrator_low_seen = 1'b1;
      end
      if (fmt_read_gate && (obs_skew_a === 18'h0_ffff || obs_skew_a === 18'h3_0000)) begin
        skew_limit_seen = 1'b1;
      end
      for (int lane = 0; lane < 2; lane++) begin
        if (sd_valid[lane] && (sd_sample[8*lane +: 8] === 8'h7f || sd_sample[8*lane +: 8] === 8'h80)) begin
          sample_clipped_seen = 1'b1;
        end
      end
      if (obs_lookback_a > lookback_most) begin
        lookback_most = obs_lookback_a;
      end
      if (obs_lookback_b > lookback_most) begin
        lookback_most = obs_lookback_b;
      end
    end
  end

  function automatic void clear_counters();
    valid_lanes       = 0;
    empty_lanes       = 0;
    first_valid_cycle = -1;
    lock_seen         = 1'b0;
  endfunction

  function automatic void start_capture();
    decision_check.start();
    capture_on = 1'b1;
  endfunction

  // ------------------------------------------------------------------------
  // Decisions against the transmitted symbols
  // ------------------------------------------------------------------------

  function automatic void check_captured(input string what);
    capture_on = 1'b0;
    decision_check.check();
    if (decision_check.decisions.size() < ALIGN_LENGTH + 16) begin
      fail($sformatf("%s: only %0d decisions", what, decision_check.decisions.size()));
    end else if (!decision_check.aligned) begin
      fail($sformatf("%s: decisions do not match the transmitted symbols at any offset", what));
    end else begin
      $display("%s: %0d decisions checked, %0d errors, %0d inserted, %0d deleted", what,
               decision_check.decisions.size(), decision_check.errors, decision_check.inserted, decision_check.deleted);
      if (decision_check.errors != 0 || decision_check.inserted != 0 || decision_check.deleted != 0) begin
        fail($sformatf("%s: %0d decision errors, %0d insertions, %0d deletions", what,
                       decision_check.errors, decision_check.inserted, decision_check.deleted));
      end
    end
  endfunction

  // ------------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------------

  task automatic core_reset_pulse(input int cycles);
    @(posedge clk_core);
    #(core_drive_ns / 2.0);
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge clk_core);
    #(core_drive_ns / 2.0);
    core_rst_n = 1'b1;
  endtask

  task automatic cfg_reset_pulse(input int cycles);
    #0.3;
    cfg_rst_n = 1'b0;
    cfg_wait(cycles);
    #0.3;
    cfg_rst_n = 1'b1;
  endtask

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
    idle_request();
    clear_counters();
    stream_on     = 1'b1;

    #1.3;
    core_rst_n = 1'b0;
    cfg_rst_n  = 1'b0;

    // Both synchronizers and their two aligning flops must have passed
    // the reset before the outputs are judged.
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

    cfg_wait(2);
    #0.3;
    cfg_rst_n = 1'b1;
    core_wait(4);
    core_rst_n = 1'b1;
    core_wait(8);
  endtask

  // ------------------------------------------------------------------------
  // Common run steps
  // ------------------------------------------------------------------------

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                                 input string what);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, value, expected, mask));
    end
  endtask

  function automatic int skew_value(input logic [31:0] value);
    return $signed(value[17:0]);
  endfunction

  task automatic read_skews(output int skew_a, output int skew_b);
    logic [31:0] value;
    reg_read(SKEW_A, value);
    skew_a = skew_value(value);
    reg_read(SKEW_B, value);
    skew_b = skew_value(value);
  endtask

  // Frequency prior in units of 16 x 2^-20 sample per symbol.
  function automatic int prior_frequency(input real ppm);
    return $rtoi($floor(ppm * 1.0e-6 * 1048576.0 / 16.0 + 0.5));
  endfunction

  function automatic real prior_ppm(input int frequency);
    return frequency * 16.0 / 1048576.0 * 1.0e6;
  endfunction

  // A checked read: decisions after the settling cycles are compared with
  // the transmitted symbols.
  task automatic checked_read(input string what, input bit single, input int cycles, input int settle);
    clear_counters();
    start_read(single);
    core_wait(settle);
    start_capture();
    core_wait(cycles - settle);
    stop_read();
    core_wait(30);
    check_captured(what);
  endtask

  // ------------------------------------------------------------------------
  // Run: workload
  // ------------------------------------------------------------------------

  task automatic run_workload();
    longint pairs;
    longint taps;
    real    per_cycle;

    write_channel_set(37, 1'b0, 0, 0, 0);
    load_set(37, 1'b0);
    core_wait(4);
    if (afe_a_gain !== 6'd37 || afe_a_offset !== 6'd26 || afe_b_gain !== 6'd54 || afe_b_offset !== 6'd13) begin
      fail("workload: afe outputs do not show the priors of set 37");
    end

    clear_counters();
    start_read(1'b0);
    $display("FIGURE workload_from_ns %0d", $time);
    core_wait(400);
    start_capture();
    core_wait(3600);
    if (sd_lock !== 1'b1) begin
      fail("workload: no lock at the end of the read");
    end
    stop_read();
    $display("FIGURE workload_to_ns %0d", $time);
    core_wait(40);
    check_captured("workload");

    // valid lanes against the pairs in stage 0 after the fill time
    taps  = first_valid_cycle - read_start_cycle - 13;
    pairs = read_end_cycle - first_valid_cycle + 8;
    if (first_valid_cycle < 0 || pairs <= 0) begin
      fail("workload: no valid output");
      return;
    end
    per_cycle = real'(valid_lanes) / real'(pairs);
    $display("first valid output %0d cycles after read start, EQ_TAPS %0d", first_valid_cycle - read_start_cycle, taps);
    $display("FIGURE eq_samples_per_cycle %.2f", per_cycle);
    $display("FIGURE cycles %0d", core_cycle);
    if (valid_lanes != 2 * pairs) begin
      fail($sformatf("workload: %0d valid samples out for %0d pairs in", valid_lanes, pairs));
    end
    if (taps < 6 || taps > 12) begin
      fail($sformatf("workload: fill time gives EQ_TAPS %0d", taps));
    end
  endtask

  // ------------------------------------------------------------------------
  // Run: single
  // ------------------------------------------------------------------------

  task automatic run_single();
    int frequency;

    // Reader B carries noise and a wrong frequency prior. A load with
    // fmt_single high at idle must take reader A's prior alone.
    frequency             = prior_frequency(1000.0);
    channel.frequency_ppm = prior_ppm(frequency);
    channel.noise_only[1] = 1'b1;
    write_channel_set(200, 1'b1, 0, 0, frequency);
    store_write_half(SRAM_P1, 100, 1'b0, prior(9, 10, 0, -frequency));
    load_set(200, 1'b1);
    core_wait(4);
    expect_register(FREQ, 32'hff_ffff, 32'(frequency * 4096), "single: integrator after a single load");
    if (afe_b_gain !== 6'd9 || afe_b_offset !== 6'd10) begin
      fail($sformatf("single: afe_b gain %0d offset %0d after the load", afe_b_gain, afe_b_offset));
    end

    clear_counters();
    start_read(1'b1);
    $display("FIGURE single_from_ns %0d", $time);
    core_wait(400);
    start_capture();
    core_wait(2600);
    if (sd_lock !== 1'b1) begin
      fail("single: no lock at the end of the read");
    end
    stop_read();
    $display("FIGURE single_to_ns %0d", $time);
    core_wait(30);
    check_captured("single");
    expect_register(STATUS, 32'h10, 32'h10, "single: held_single");
  endtask

  // ------------------------------------------------------------------------
  // Run: idle
  // ------------------------------------------------------------------------

  task automatic run_idle();
    logic [31:0] value;
    logic [63:0] word;
    logic [7:0]  taps_a[12];
    logic [7:0]  taps_b[12];

    write_channel_set(5, 1'b0, 0, 0, 0);
    write_channel_set(6, 1'b1, 0, 0, 0);
    core_wait(10);
    $display("FIGURE idle_from_ns %0d", $time);

    for (int round = 0; round < 3; round++) begin
      load_set(5, 1'b0);
      core_wait(50);
      load_set(6, 1'b1);
      reg_write(LOCK_CTRL, 32'h5 + round);
      reg_read(STATUS, value);
      store_write(SRAM_T1, 100 + round, {junk(), junk()});
      store_read(SRAM_T1, 100 + round, word);
      load_set(5, 1'b0);
      core_wait(300);
    end
    reg_write(LOCK_CTRL, 32'h6);
    $display("FIGURE idle_to_ns %0d", $time);

    // The taps loaded at idle must be the ones that the next read uses.
    checked_read("idle then read", 1'b0, 1500, 300);

    // Every tap of both readers in use, small enough that z never saturates,
    // so that each product bit reaches sd_sample.
    for (int tap = 0; tap < 12; tap++) begin
      taps_a[tap] = 8'($urandom_range(12) - 6);
      taps_b[tap] = 8'($urandom_range(12) - 6);
    end
    write_set(7, taps_a, taps_b, prior(7, 56, 0, 0), prior(24, 47, 0, 0));
    load_set(7, 1'b0);
    read_for(1'b0, 400);
  endtask

  // ------------------------------------------------------------------------
  // Run: acquire
  // ------------------------------------------------------------------------

  task automatic run_acquire();
    logic [31:0] value;

    channel.arrival       = '{0.45, 0.45};
    channel.frequency_ppm = 300.0;
    write_channel_set(77, 1'b0, 0, 0, 0);
    load_set(77, 1'b0);
    core_wait(4);

    clear_counters();
    start_read(1'b0);
    core_wait(3000);
    start_capture();
    core_wait(1500);
    if (sd_lock !== 1'b1) begin
      fail("acquire: no lock at the end of the read");
    end
    stop_read();
    core_wait(30);
    check_captured("acquire");
    reg_read(FREQ, value);
    $display("acquire: integrator %0d, expected near %0d", $signed(value[23:0]),
             $rtoi(300.0e-6 * 1048576.0 * 256.0));

    // A second read starts from a centred window with lock cleared, and
    // takes a set load in mid-read.
    start_read(1'b0);
    core_wait(3);
    if (sd_lock !== 1'b0) begin
      fail("acquire: lock carried into the next read");
    end
    core_wait(1000);
    load_set(77, 1'b0);
    core_wait(1000);
    stop_read();
    core_wait(30);
  endtask

  // ------------------------------------------------------------------------
  // Run: skew
  // ------------------------------------------------------------------------

  task automatic run_skew();
    int skew_a;
    int skew_b;
    int sum;
    int expected_difference;

    // The priors put the skews at +3 and -1 phase steps, so the sum that
    // must hold is 2 x 1024.
    channel.arrival = '{0.2, -0.2};
    write_channel_set(140, 1'b0, 3, -1, 0);
    load_set(140, 1'b0);
    core_wait(4);
    read_skews(skew_a, skew_b);
    sum = skew_a + skew_b;
    if (skew_a != 3 * SKEW_STEPS || skew_b != -SKEW_STEPS) begin
      fail($sformatf("skew: skews %0d and %0d after the load", skew_a, skew_b));
    end

    for (int segment = 0; segment < 4; segment++) begin
      if (segment == 2) begin
        channel.arrival = '{-0.15, 0.25};
      end
      start_read(1'b0);
      core_wait(1500);
      stop_read();
      core_wait(20);
      read_skews(skew_a, skew_b);
      $display("skew: segment %0d skews %0d %0d", segment, skew_a, skew_b);
      if (skew_a + skew_b != sum) begin
        fail($sformatf("skew: sum of skews %0d, expected %0d", skew_a + skew_b, sum));
      end
    end

    // A later arrival needs less delay, so each skew follows its negated
    // arrival.
    expected_difference = $rtoi((0.25 - (-0.15)) * SKEW_ONE_SAMPLE);
    if (skew_a - skew_b < expected_difference / 2 || skew_a - skew_b > 2 * expected_difference) begin
      fail($sformatf("skew: difference %0d, expected near %0d", skew_a - skew_b, expected_difference));
    end

    checked_read("skew tracked", 1'b0, 1500, 300);
  endtask

  // ------------------------------------------------------------------------
  // Run: freq
  // ------------------------------------------------------------------------

  task automatic run_freq();
    int          frequency;
    logic [31:0] value;

    // symbols slower than samples: empty lane-0 slots, no slips
    frequency             = prior_frequency(2000.0);
    channel.frequency_ppm = prior_ppm(frequency);
    write_channel_set(300, 1'b0, 0, 0, frequency);
    write_channel_set(301, 1'b0, 0, 0, -frequency);
    load_set(300, 1'b0);
    core_wait(4);
    expect_register(FREQ, 32'hff_ffff, 32'(frequency * 4096), "freq: integrator after a dual load");

    clear_counters();
    start_read(1'b0);
    core_wait(300);
    start_capture();
    core_wait(2700);
    stop_read();
    core_wait(30);
    check_captured("freq slow symbols");
    $display("freq: %0d empty lanes", empty_lanes);
    if (empty_lanes < 5) begin
      fail($sformatf("freq: only %0d empty lanes", empty_lanes));
    end
    expect_register(STATUS, 32'h2, 32'h0, "freq: overrun without cause");

    // symbols faster than samples: overrun, lock drops
    channel.frequency_ppm = -prior_ppm(frequency);
    load_set(301, 1'b0);
    core_wait(4);
    clear_counters();
    start_read(1'b0);
    core_wait(1500);
    if (sd_lock !== 1'b0) begin
      fail("freq: lock held through the overrun");
    end
    expect_register(STATUS, 32'h2, 32'h2, "freq: overrun status");
    expect_register(PHASE, 32'h7f_ffff, 32'h1f_ffff, "freq: position held at the upper edge");
    reg_write(STATUS, 32'h2);
    expect_register(STATUS, 32'h2, 32'h2, "freq: overrun status kept against a clearing write");
    stop_read();
    core_wait(30);
    reg_write(STATUS, 32'h2);
    expect_register(STATUS, 32'h2, 32'h0, "freq: overrun cleared");
    if (!lock_seen) begin
      fail("freq: lock was not reached before the overrun");
    end
  endtask

  // ------------------------------------------------------------------------
  // Run: store
  // ------------------------------------------------------------------------

  function automatic logic [63:0] pattern(input int sram, input int word);
    logic [63:0] value;
    value = 64'(sram * 256 + word + 1) * 64'h9e37_79b9_7f4a_7c15;
    return value ^ {sram[7:0], word[7:0], 48'h0};
  endfunction

  task automatic run_store();
    logic [63:0] word;
    logic [31:0] value;
    logic [31:0] neighbour;
    logic [63:0] fresh;

    // Every bit of every word. The sample stream holds still meanwhile,
    // because it would only cost simulation time.
    stream_on = 1'b0;
    for (int sram = 0; sram < 8; sram++) begin
      for (int address = 0; address < 256; address++) begin
        store_write(sram, address, pattern(sram, address));
      end
    end
    for (int sram = 0; sram < 8; sram++) begin
      for (int address = 0; address < 256; address++) begin
        store_read(sram, address, word);
        if (word !== pattern(sram, address)) begin
          fail($sformatf("store: SRAM %0d word %0d reads %h, wrote %h", sram, address, word, pattern(sram, address)));
        end
      end
    end

    stream_on = 1'b1;

    // one set of a two-set prior word, its neighbour unchanged
    store_read(SRAM_P0, 21, word);
    neighbour = word[63:32];
    store_write_half(SRAM_P0, 21, 1'b0, 32'h1234_5678);
    store_read(SRAM_P0, 21, word);
    if (word !== {neighbour, 32'h1234_5678}) begin
      fail($sformatf("store: two-set word reads %h", word));
    end
    fresh = pattern(SRAM_P1, 21);
    store_write_half(SRAM_P1, 21, 1'b1, 32'h0bad_cafe);
    store_read(SRAM_P1, 21, word);
    if (word !== {32'h0bad_cafe, fresh[31:0]}) begin
      fail($sformatf("store: two-set word reads %h", word));
    end

    // set loads against firmware accesses of the same word
    write_channel_set(41, 1'b1, 0, 0, 0);
    write_channel_set(42, 1'b0, 0, 0, 0);
    for (int delay = 0; delay < 48; delay += 1) begin
      fresh = {junk(), junk()};
      fork
        begin
          if (delay % 2 == 0) begin
            store_write_half(SRAM_P0, 21, 1'b0, fresh[31:0]);
          end else begin
            store_read(SRAM_P0, 21, word);
          end
        end
        begin
          core_wait(delay);
          load_two(41, 42);
        end
      join
      core_wait(3);
    end

    // dual, single, dual: reader B must follow every load
    channel.arrival = '{0.1, -0.1};
    write_channel_set(42, 1'b0, 0, 0, 0);
    write_channel_set(43, 1'b1, 0, 0, 0);
    load_set(42, 1'b0);
    checked_read("store dual", 1'b0, 1200, 300);
    load_set(43, 1'b1);
    checked_read("store single", 1'b1, 1200, 300);
    load_set(42, 1'b0);
    checked_read("store dual again", 1'b0, 1200, 300);
    reg_read(STATUS, value);
  endtask

  // ------------------------------------------------------------------------
  // Run: core_reset
  // ------------------------------------------------------------------------

  task automatic run_core_reset();
    logic [63:0] word;
    logic [63:0] value;
    logic [31:0] register_value;

    write_channel_set(60, 1'b0, 0, 0, 0);
    load_set(60, 1'b0);
    start_read(1'b0);
    core_wait(200);

    // reset between the two halves of a staged write
    reg_write(STAGE, 32'hfeed_0001);
    core_reset_pulse(8);
    reg_write(store_address(SRAM_T0, 77), 32'h0000_0077);
    store_read(SRAM_T0, 77, word);
    if (word !== 64'hfeed_0001_0000_0077) begin
      fail($sformatf("core_reset: staged word reads %h", word));
    end

    // reset at each cycle of an in-flight write and read
    for (int delay = 0; delay < 44; delay++) begin
      value = {junk(), junk()};
      reg_write(STAGE, value[63:32]);
      fork
        reg_write(store_address(SRAM_P0, 30), value[31:0]);
        begin
          @(posedge clk_cfg);
          core_wait(delay);
          core_reset_pulse(6);
        end
      join
      store_read(SRAM_P0, 30, word);
      if (word !== value) begin
        fail($sformatf("core_reset: write cut at cycle %0d reads %h, wrote %h", delay, word, value));
      end
      load_set(60, 1'b0);
      core_wait(3);
      if (afe_a_gain !== value[5:0] || afe_a_offset !== value[11:6]) begin
        fail($sformatf("core_reset: set load after a cut write gives gain %h offset %h", afe_a_gain, afe_a_offset));
      end
      fork
        store_read(SRAM_P0, 30, word);
        begin
          @(posedge clk_cfg);
          core_wait(delay);
          core_reset_pulse(6);
        end
      join
      if (word !== value) begin
        fail($sformatf("core_reset: read cut at cycle %0d gives %h, expected %h", delay, word, value));
      end
    end
    write_channel_set(60, 1'b0, 0, 0, 0);

    // a set load during reset is ignored, one after it takes effect
    fork
      core_reset_pulse(10);
      begin
        core_wait(3);
        load_set(61, 1'b0);
      end
    join

    // an access in the first cycle after the reset ends
    fork
      core_reset_pulse(8);
      begin
        wait (core_rst_n === 1'b0);
        wait (core_rst_n === 1'b1);
        reg_read(LOOP_CTRL, register_value);
      end
    join
    if (register_value !== 32'h0000_0331) begin
      fail($sformatf("core_reset: LOOP_CTRL reads %h after reset", register_value));
    end
    stop_read();
    load_set(60, 1'b0);
    core_wait(20);
    checked_read("core_reset then read", 1'b0, 1200, 300);
  endtask

  // ------------------------------------------------------------------------
  // Run: cfg_reset
  // ------------------------------------------------------------------------

  task automatic run_cfg_reset();
    logic [63:0] word;
    logic [63:0] value;
    logic [31:0] register_value;

    write_channel_set(90, 1'b0, 0, 0, 0);
    load_set(90, 1'b0);
    start_read(1'b0);
    core_wait(100);

    // reset at each cfg cycle of an in-flight write and read
    for (int delay = 0; delay < 10; delay++) begin
      value = {junk(), junk()};
      fork
        store_write(SRAM_T2, 12, value);
        begin
          @(posedge clk_cfg);
          @(posedge clk_cfg);
          cfg_wait(delay);
          cfg_reset_pulse(4);
        end
      join
      store_read(SRAM_T2, 12, word);
      if (word !== value) begin
        fail($sformatf("cfg_reset: write cut at cycle %0d reads %h, wrote %h", delay, word, value));
      end
      fork
        store_read(SRAM_T2, 12, word);
        begin
          @(posedge clk_cfg);
          cfg_wait(delay);
          cfg_reset_pulse(4);
        end
      join
      if (word !== value) begin
        fail($sformatf("cfg_reset: read cut at cycle %0d gives %h, expected %h", delay, word, value));
      end
    end

    // an access in the first cycle after the reset ends
    fork
      cfg_reset_pulse(4);
      begin
        wait (cfg_rst_n === 1'b0);
        wait (cfg_rst_n === 1'b1);
        reg_read(LOCK_THR, register_value);
      end
    join
    if (register_value !== 32'h0300_0180) begin
      fail($sformatf("cfg_reset: LOCK_THR reads %h after reset", register_value));
    end
    if (sd_lock !== 1'b1) begin
      fail("cfg_reset: the read lost lock");
    end
    stop_read();
    core_wait(20);
  endtask

  // ------------------------------------------------------------------------
  // Run: latency
  // ------------------------------------------------------------------------

  // Extreme window positions: skews at both ends of their range, and a
  // symbol rate above the sample rate drives the window to W = 1, or below
  // it to W = -1. The copy of the reference whose loop delay equals the
  // design's follows it; the others part from it.
  task automatic run_latency();
    int frequency;
    int matched;
    int figure;

    frequency = prior_frequency(4000.0);

    channel.arrival       = '{-2.0, 2.0};
    channel.frequency_ppm = -prior_ppm(frequency);
    write_channel_set(400, 1'b0, 127, -128, -frequency);
    load_set(400, 1'b0);
    read_for(1'b0, 700);
    core_wait(20);

    channel.frequency_ppm = prior_ppm(frequency);
    write_channel_set(401, 1'b0, 127, -128, frequency);
    load_set(401, 1'b0);
    read_for(1'b0, 700);
    core_wait(20);

    channel.arrival       = '{2.0, -2.0};
    channel.frequency_ppm = -prior_ppm(frequency);
    write_channel_set(402, 1'b0, -128, 127, -frequency);
    load_set(402, 1'b0);
    read_for(1'b0, 700);
    core_wait(20);

    channel.frequency_ppm = prior_ppm(frequency);
    write_channel_set(403, 1'b0, -128, 127, frequency);
    load_set(403, 1'b0);
    read_for(1'b0, 700);
    core_wait(20);

    matched = -1;
    for (int k = 0; k < COPIES; k++) begin
      $display("latency: loop delay %0d %s", FIRST_DELAY + k, copy_differs[k] ? "differs" : "matches");
      if (!copy_differs[k]) begin
        matched = FIRST_DELAY + k;
      end
    end
    if (matched < 0) begin
      fail("latency: no loop delay matches the design");
      return;
    end
    if (matched == FIRST_DELAY + COPIES - 1 && !copy_differs[COPIES - 2]) begin
      fail("latency: the loop was not exercised, neighbouring delays all match");
    end
    figure = matched + lookback_most;
    $display("latency: loop delay %0d, largest look-back %0d", matched, lookback_most);
    $display("FIGURE loop_latency_cycles %0d", figure);
    if (figure > 16) begin
      fail($sformatf("latency: %0d cycles exceeds 16", figure));
    end
    if (lookback_most != 3) begin
      fail($sformatf("latency: largest look-back %0d, the extremes were not reached", lookback_most));
    end
  endtask

  // ------------------------------------------------------------------------
  // Run: saturation
  // ------------------------------------------------------------------------

  task automatic run_saturation();
    logic [7:0]  taps[12];
    logic [31:0] value;
    int          skew_a;
    int          skew_b;

    // full-scale samples, large taps, fast loop shifts
    channel.amplitude   = 14.0;
    channel.noise_sigma = 2.0;
    for (int i = 0; i < 12; i++) begin
      taps[i] = (i % 2 == 0) ? 8'h7f : 8'h80;
    end
    // A lock window of 2^12 cycles lets the error sum reach its limit.
    write_set(500, taps, taps, prior(63, 0, 127, 2047), prior(0, 63, -128, 2047));
    load_set(500, 1'b0);
    reg_write(LOOP_CTRL, 32'h0000_0000);
    reg_write(LOCK_CTRL, 32'h0000_000c);
    read_for(1'b0, 800);
    core_wait(20);
    read_skews(skew_a, skew_b);
    $display("saturation: skews %0d %0d", skew_a, skew_b);
    if (skew_a + skew_b != 65535 - 65536) begin
      fail($sformatf("saturation: sum of skews %0d", skew_a + skew_b));
    end
    reg_read(FREQ, value);
    $display("saturation: integrator %0d", $signed(value[23:0]));

    write_set(501, taps, taps, prior(1, 2, -128, -2048), prior(3, 4, 127, -2048));
    load_set(501, 1'b1);
    read_for(1'b1, 800);
    core_wait(20);
    write_set(501, taps, taps, prior(1, 2, -128, -2048), prior(3, 4, 127, -2048));
    load_set(501, 1'b0);
    read_for(1'b0, 800);
    core_wait(20);
    read_skews(skew_a, skew_b);
    $display("saturation: skews %0d %0d", skew_a, skew_b);
    if (skew_a + skew_b != -65536 + 65535) begin
      fail($sformatf("saturation: sum of skews %0d", skew_a + skew_b));
    end
    if (!integrator_high_seen || !integrator_low_seen) begin
      fail($sformatf("saturation: integrator limits reached high %0d low %0d", integrator_high_seen,
                     integrator_low_seen));
    end
    if (!sample_clipped_seen) begin
      fail("saturation: no equalized sample at full scale");
    end
    if (!skew_limit_seen) begin
      fail("saturation: skew never at its range during a read");
    end
  endtask

  function automatic void finish_run();
    $display("%s: %0d clk_core and %0d clk_cfg cycles compared, cfg_rdata in %0d, %0d accesses acknowledged",
             test_name, core_compared, cfg_compared, rdata_compared, ack_count);
    if (failures > 0 || mismatches > 0) begin
      $display("BENCH FAIL %s: %0d mismatches, %0d other failures, first: %s",
               test_name, mismatches, failures, first_failure);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endfunction

  // ------------------------------------------------------------------------
  // Run selection and watchdog
  // ------------------------------------------------------------------------

  initial begin
    real limit_us;
    #0;
    case (test_name)
      "store":      limit_us = 500.0;
      "core_reset": limit_us = 30.0;
      "acquire":    limit_us = 20.0;
      "skew":       limit_us = 20.0;
      default:      limit_us = 15.0;
    endcase
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: %s still running after %0.0f us", test_name, limit_us));
    finish_run();
  end

  initial begin
    #0;
    power_on();
    case (test_name)
      "workload":   run_workload();
      "single":     run_single();
      "idle":       run_idle();
      "acquire":    run_acquire();
      "skew":       run_skew();
      "freq":       run_freq();
      "store":      run_store();
      "core_reset": run_core_reset();
      "cfg_reset":  run_cfg_reset();
      "latency":    run_latency();
      "saturation": run_saturation();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    core_wait(20);
    finish_run();
  end

endmodule
