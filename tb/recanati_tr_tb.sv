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
  localparam logic [11:0] LOCK_LOSS = 12'h809;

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

  // LOCK_THR values: the reset value, lock set at every window end,
  // cleared at every one, held with every sum above thr_off, or kept
  localparam logic [31:0] LOCK_DEFAULT = 32'h0300_0180;
  localparam logic [31:0] LOCK_ALWAYS  = 32'hffff_ffff;
  localparam logic [31:0] LOCK_NEVER   = 32'h0000_0000;
  localparam logic [31:0] LOCK_HOLD    = 32'h0000_ffff;
  localparam logic [31:0] LOCK_KEEP    = 32'hffff_0000;

  localparam int LOCK_TIMEOUT = 400;
  localparam int MEET_LEAD    = 40;
  localparam int SPLIT_SPAN   = 256;

  // LOOP_CTRL values and the STATUS bit of release 2.2
  localparam logic [31:0] LOOP_DEFAULT  = 32'h0000_0331;
  localparam logic [31:0] LOOP_HOLD     = 32'h0000_1331;
  localparam logic [31:0] UNLOCKED_READ = 32'h0000_0080;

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
        $display("MISMATCH %0.3f ns cycle %0d port %s got %h expected %h", $realtime, cycle, port, got, expected);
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

    $display("skew: skew hold");
    skew_hold_cases();
  endtask

  // ------------------------------------------------------------------------
  // Run: skew, skew hold
  // ------------------------------------------------------------------------

  task automatic expect_skews(input int skew_a, input int skew_b, input string what);
    int got_a;
    int got_b;
    read_skews(got_a, got_b);
    if (got_a != skew_a || got_b != skew_b) begin
      fail($sformatf("%s: skews %0d %0d, expected %0d %0d", what, got_a, got_b, skew_a, skew_b));
    end
  endtask

  // One read from the priors of set 150 with or without the hold. The
  // skews are read early in it, before lock, and after it.
  task automatic hold_acquire(input bit hold, output int early_a, output int late_a, output int late_b);
    int early_b;

    reg_write(LOOP_CTRL, hold ? LOOP_HOLD : LOOP_DEFAULT);
    load_set(150, 1'b0);
    start_read(1'b0);
    core_wait(150);
    read_skews(early_a, early_b);
    if (sd_lock !== 1'b0) begin
      fail("skew hold: lock before the first window end");
    end
    wait_lock(1'b1, "skew hold: lock");
    core_wait(300);
    stop_read();
    core_wait(20);
    read_skews(late_a, late_b);
    $display("skew hold: hold %0d, skews %0d %0d before lock, %0d %0d after the read", hold, early_a, early_b,
             late_a, late_b);
    if (late_a + late_b != 2 * SKEW_STEPS) begin
      fail($sformatf("skew hold: sum of skews %0d", late_a + late_b));
    end
  endtask

  task automatic skew_hold_cases();
    int          skew_a;
    int          skew_b;
    int          held_a;
    int          held_b;
    int          early_a;
    int          late_a;
    int          late_b;
    int          free_late_a;
    int          free_late_b;
    logic [31:0] value;

    // bit 12 among the reserved bits
    expect_register(LOOP_CTRL, 32'hffff_ffff, LOOP_DEFAULT, "skew hold: LOOP_CTRL at reset");
    reg_write(LOOP_CTRL, 32'h0010_1331);
    expect_register(LOOP_CTRL, 32'hffff_ffff, LOOP_HOLD, "skew hold: write with bits 12 and 20");
    reg_write(LOOP_CTRL, 32'hffff_efff);
    expect_register(LOOP_CTRL, 32'hffff_ffff, 32'h0000_0fff, "skew hold: write of ones but bit 12");
    reg_write(LOOP_CTRL, 32'hffff_ffff);
    expect_register(LOOP_CTRL, 32'hffff_ffff, 32'h0000_1fff, "skew hold: write of ones");

    // Priors of +3 and -1 phase steps against arrivals that pull the
    // skews about 13,000 apart, so that a free skew loop moves at once.
    channel.arrival = '{-0.15, 0.25};
    write_channel_set(150, 1'b0, 3, -1, 0);
    write_channel_set(151, 1'b0, -5, 6, 0);

    // a read that never locks
    reg_write(LOCK_THR, LOCK_NEVER);
    for (int hold = 1; hold >= 0; hold--) begin
      reg_write(LOOP_CTRL, hold ? LOOP_HOLD : LOOP_DEFAULT);
      load_set(150, 1'b0);
      start_read(1'b0);
      core_wait(300);
      read_skews(skew_a, skew_b);
      reg_read(PHASE, value);
      core_wait(200);
      stop_read();
      core_wait(20);
      read_skews(held_a, held_b);
      $display("skew hold: hold %0d without lock, skews %0d %0d mid-read, %0d %0d after", hold, skew_a, skew_b,
               held_a, held_b);
      if (hold && (skew_a != 3 * SKEW_STEPS || skew_b != -SKEW_STEPS ||
                   held_a != 3 * SKEW_STEPS || held_b != -SKEW_STEPS)) begin
        fail("skew hold: skews moved in a read without lock");
      end
      if (!hold && (held_a - 3 * SKEW_STEPS < SKEW_STEPS && 3 * SKEW_STEPS - held_a < SKEW_STEPS)) begin
        fail("skew hold: free skews moved less than one phase step, so the hold has nothing to show");
      end
      if (held_a + held_b != 2 * SKEW_STEPS) begin
        fail($sformatf("skew hold: sum of skews %0d", held_a + held_b));
      end
    end

    // Acquisition with one 256-cycle window, which raises lock at its end.
    // The held skews wait for it, and then move.
    reg_write(LOCK_CTRL, 32'h8);
    reg_write(LOCK_THR, LOCK_ALWAYS);
    hold_acquire(1'b1, early_a, late_a, late_b);
    if (early_a != 3 * SKEW_STEPS) begin
      fail($sformatf("skew hold: skew A %0d before lock with the hold", early_a));
    end
    if (late_a == 3 * SKEW_STEPS) begin
      fail("skew hold: skew A held after lock");
    end
    hold_acquire(1'b0, early_a, free_late_a, free_late_b);
    if (early_a == 3 * SKEW_STEPS) begin
      fail("skew hold: free skew A still at its prior before lock");
    end
    if (late_a == free_late_a && late_b == free_late_b) begin
      fail("skew hold: held and free acquisitions end at the same skews");
    end

    // written in mid-read without lock: the skews stop, then move again
    reg_write(LOCK_THR, LOCK_NEVER);
    reg_write(LOOP_CTRL, LOOP_DEFAULT);
    load_set(150, 1'b0);
    start_read(1'b0);
    core_wait(100);
    reg_write(LOOP_CTRL, LOOP_HOLD);
    read_skews(held_a, held_b);
    core_wait(100);
    expect_skews(held_a, held_b, "skew hold: set in mid-read");
    reg_write(LOOP_CTRL, LOOP_DEFAULT);
    core_wait(100);
    read_skews(skew_a, skew_b);
    if (skew_a == held_a) begin
      fail("skew hold: skews still held after the hold was cleared in mid-read");
    end

    // set loads beat the hold, in mid-read and in idle
    reg_write(LOOP_CTRL, LOOP_HOLD);
    load_set(151, 1'b0);
    core_wait(4);
    expect_skews(-5 * SKEW_STEPS, 6 * SKEW_STEPS, "skew hold: set load in mid-read");
    core_wait(100);
    expect_skews(-5 * SKEW_STEPS, 6 * SKEW_STEPS, "skew hold: held after the load");
    stop_read();
    core_wait(20);
    load_set(150, 1'b0);
    core_wait(4);
    expect_skews(3 * SKEW_STEPS, -SKEW_STEPS, "skew hold: set load in idle");

    // a core reset clears the held skews and the hold
    core_reset_pulse(8);
    core_wait(4);
    expect_skews(0, 0, "skew hold: core reset");
    expect_register(LOOP_CTRL, 32'hffff_ffff, LOOP_DEFAULT, "skew hold: LOOP_CTRL after core reset");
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
    cfg_access(1'b0, STATUS, 32'hffff_ffff, value);
    expect_register(STATUS, 32'h2, 32'h2, "freq: overrun kept by a read with write data of ones");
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
  // Run: core_reset, reset in the SRAM cycle of a store read
  // ------------------------------------------------------------------------

  // The cycle in which a request reaches the core follows the phase of
  // clk_cfg, which hardly moves at 833 ps, so a sweep of reset delays can
  // miss the SRAM cycle. The reset is asserted instead in the cycle before
  // the access, found from the reference's request synchronizer, and is
  // then synchronized in the SRAM cycle (late 0) or in the cycle after it
  // (late 1), when the read has completed.
  task automatic store_read_reset(input int late, input int cycles);
    logic [63:0] value;
    logic [63:0] word;
    logic [11:0] address;
    longint      cut_cycle;
    bit          found;
    bit          in_sram_cycle;
    bit          ack_in_reset;
    bit          reset_seen;
    bit          done_before_reset;
    int          repeat_since_reset;
    int          waited;

    address = store_address(SRAM_P0, 30);
    value   = {junk(), junk()};
    store_write(SRAM_P0, 30, value);
    found              = 1'b0;
    in_sram_cycle      = 1'b0;
    ack_in_reset       = 1'b0;
    reset_seen         = 1'b0;
    done_before_reset  = 1'b0;
    cut_cycle          = -1;
    repeat_since_reset = -1;
    fork
      store_read(SRAM_P0, 30, word);
      begin
        waited = 0;
        while (!found && waited < ACK_TIMEOUT) begin
          @(posedge clk_core);
          #(core_drive_ns / 2.0);
          waited++;
          found = u_reference.req_meta === 1'b1 && u_reference.req_sync === 1'b0 &&
                  u_reference.held_addr === address && u_reference.held_write === 1'b0;
        end
        if (found) begin
          repeat (late) begin
            @(posedge clk_core);
            #(core_drive_ns / 2.0);
          end
          core_rst_n = 1'b0;
          repeat (cycles) begin
            @(posedge clk_core);
            #(core_drive_ns / 2.0);
            if (u_reference.core_rst === 1'b1 && u_reference.core_busy === 1'b1) begin
              in_sram_cycle = 1'b1;
              cut_cycle     = u_reference.access_cycle;
            end
            if (u_reference.core_rst === 1'b1 && !reset_seen) begin
              reset_seen        = 1'b1;
              done_before_reset = u_reference.core_ack === 1'b1;
            end
            if (cfg_ack === 1'b1) begin
              ack_in_reset = 1'b1;
            end
          end
          core_rst_n = 1'b1;

          // the access that follows the reset
          waited = 0;
          while (in_sram_cycle && u_reference.access_cycle == cut_cycle && waited < ACK_TIMEOUT) begin
            core_wait(1);
            waited++;
          end
          repeat_since_reset = u_reference.access_since_reset;
        end
      end
    join

    // checks
    if (!found) begin
      fail("core_reset: the store read did not reach the core");
    end
    if (word !== value) begin
      fail($sformatf("core_reset: store read with the reset %0d cycles after its SRAM cycle gives %h, expected %h",
                     late, word, value));
    end
    if (late == 0) begin
      if (!in_sram_cycle) begin
        fail("core_reset: the reset missed the SRAM cycle of the store read");
      end
      if (ack_in_reset) begin
        fail("core_reset: store read cut in its SRAM cycle acknowledged during the reset");
      end
      if (repeat_since_reset != 0) begin
        fail($sformatf("core_reset: cut store read repeated %0d cycles after the reset ended", repeat_since_reset));
      end
    end else if (!done_before_reset) begin
      fail("core_reset: the store read had not completed when the reset took effect");
    end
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

    // reset in and just after the SRAM cycle of a store read, long and short
    store_read_reset(0, 32);
    store_read_reset(0, 2);
    store_read_reset(1, 32);
    store_read_reset(1, 2);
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

  // ------------------------------------------------------------------------
  // Lock-loss helper processes
  // ------------------------------------------------------------------------

  // The simulator's build splits long functions and can then lose the
  // join of a fork, so the lock_loss run has no fork. Steps that must run
  // beside its accesses are processes of their own, started by a flag.
  bit    select_held       = 0;
  string select_what       = "";
  int    core_pulse_cycles = 0;
  int    cfg_pulse_delay   = -2;

  // fmt_select drops one cycle before the window end, for access_at_loss
  initial begin : select_release
    forever begin
      wait (select_held);
      wait_window(1, select_what);
      if (u_reference.req_sync !== 1'b1) begin
        fail($sformatf("%s: the request had not reached the core", select_what));
      end
      fmt_select  = 1'b0;
      select_held = 1'b0;
    end
  end

  initial begin : core_pulse
    forever begin
      wait (core_pulse_cycles > 0);
      core_reset_pulse(core_pulse_cycles);
      core_pulse_cycles = 0;
    end
  end

  // A delay of -1 starts the pulse at once, and N starts it N clk_cfg
  // cycles after the next edge. The delay returns to -2 when it ends.
  initial begin : cfg_pulse
    forever begin
      wait (cfg_pulse_delay >= -1);
      if (cfg_pulse_delay >= 0) begin
        @(posedge clk_cfg);
        cfg_wait(cfg_pulse_delay);
      end
      cfg_reset_pulse(4);
      cfg_pulse_delay = -2;
    end
  end

  function automatic void cfg_reset_after(input int delay);
    cfg_pulse_delay = delay;
  endfunction

  // ------------------------------------------------------------------------
  // Lock-loss steps
  // ------------------------------------------------------------------------

  task automatic expect_loss(input bit flag, input int count, input string what);
    logic [31:0] value;
    reg_read(STATUS, value);
    if (value[6] !== flag) begin
      fail($sformatf("%s: STATUS %h, lock_lost expected %0d", what, value, flag));
    end
    reg_read(LOCK_LOSS, value);
    if (value !== 32'(count)) begin
      fail($sformatf("%s: LOCK_LOSS reads %h, expected %0d", what, value, count));
    end
  endtask

  // a set of its own, the window length, default thresholds, both cleared
  task automatic loss_setup(input int set, input bit single, input int window, input string what);
    write_channel_set(set, single, 0, 0, 0);
    load_set(set, single);
    reg_write(LOCK_CTRL, 32'(window));
    reg_write(LOCK_THR, LOCK_DEFAULT);
    reg_write(STATUS, 32'h0000_0042);
    reg_write(LOCK_LOSS, 32'h0);
    expect_loss(1'b0, 0, what);
  endtask

  task automatic wait_lock(input logic level, input string what);
    int waited;
    waited = 0;
    while (sd_lock !== level) begin
      core_wait(1);
      waited++;
      if (waited > LOCK_TIMEOUT) begin
        fail($sformatf("%s: sd_lock not %b after %0d cycles", what, level, waited));
        return;
      end
    end
  endtask

  task automatic lock_on(input string what);
    reg_write(LOCK_THR, LOCK_ALWAYS);
    wait_lock(1'b1, what);
  endtask

  task automatic lose_lock(input string what);
    reg_write(LOCK_THR, LOCK_NEVER);
    wait_lock(1'b0, what);
  endtask

  // lock high, and LOCK_NEVER in force early in the next window
  task automatic arm_loss(input string what);
    lock_on(what);
    reg_write(LOCK_THR, LOCK_NEVER);
  endtask

  // Cycles from the current one to the next window end, read from the
  // reference. Every cycle of a read at the nominal rate after the fill
  // time has a valid symbol, so the window count rises by one a cycle.
  function automatic int window_ahead();
    return (1 << u_reference.lock_ctrl) - 1 - u_reference.lock_count;
  endfunction

  function automatic bit window_now();
    return window_ahead() == 0 && u_reference.any_valid[0];
  endfunction

  task automatic wait_window(input int ahead, input string what);
    int waited;
    waited = 0;
    while (window_ahead() != ahead || !u_reference.any_valid[0]) begin
      core_wait(1);
      waited++;
      if (waited > LOCK_TIMEOUT) begin
        fail($sformatf("%s: no window end %0d cycles ahead", what, ahead));
        return;
      end
    end
  endtask

  // An access in the cycle whose closing edge is the loss. Set loads from
  // a held fmt_select keep sel_q high, and the access waits for the first
  // cycle with sel_q low. Dropping fmt_select one cycle before the window
  // end therefore places the access exactly there. arm_loss comes first.
  task automatic access_at_loss(input bit write, input logic [11:0] address, input logic [31:0] data,
                                output logic [31:0] result, input string what);
    wait_window(MEET_LEAD, what);
    if (sd_lock !== 1'b1) begin
      fail($sformatf("%s: lock low before the window end", what));
    end
    fmt_select  = 1'b1;
    select_what = what;
    select_held = 1'b1;
    cfg_access(write, address, data, result);
    if (select_held) begin
      fail($sformatf("%s: fmt_select still held after the access", what));
    end
    if (u_reference.access_cycle != u_reference.loss_cycle) begin
      fail($sformatf("%s: access in cycle %0d, loss in cycle %0d", what, u_reference.access_cycle,
                     u_reference.loss_cycle));
    end
  endtask

  // The smallest error sum SE that at least half of the valid cycles stay
  // below, taken from the reference.
  task automatic error_split(output int split);
    int histogram[512];
    int taken;
    int below;
    taken = 0;
    foreach (histogram[k]) histogram[k] = 0;
    while (taken < SPLIT_SPAN) begin
      core_wait(1);
      if (u_reference.any_valid[0]) begin
        histogram[u_reference.se[0] > 511 ? 511 : u_reference.se[0]]++;
        taken++;
      end
    end
    split = 1;
    below = histogram[0];
    while (below < SPLIT_SPAN / 2) begin
      below += histogram[split];
      split++;
    end
  endtask

  // With one-cycle windows, thr_on = split and thr_off = split - 1 set
  // lock in about half of the cycles and clear it in the rest. LOCK_CTRL
  // must be 0 before the read starts, because a window count already past
  // zero would first run to its wrap.
  function automatic logic [31:0] split_thresholds(input int split);
    return {16'(split - 1), 16'(split)};
  endfunction

  task automatic toggle_lock(output int split);
    error_split(split);
    reg_write(LOCK_THR, split_thresholds(split));
  endtask

  // ------------------------------------------------------------------------
  // Run: lock_loss, window update
  // ------------------------------------------------------------------------

  task automatic loss_window();
    int events;

    expect_loss(1'b0, 0, "loss window: reset values");
    write_channel_set(600, 1'b0, 0, 0, 0);
    load_set(600, 1'b0);
    events = u_reference.loss_events;
    start_read(1'b0);
    wait_lock(1'b1, "loss window: acquisition");

    // Sums above thr_off with thr_on above them, then thresholds that
    // never change lock: lock stays.
    reg_write(LOCK_THR, LOCK_HOLD);
    core_wait(4 * 64);
    reg_write(LOCK_THR, LOCK_KEEP);
    core_wait(4 * 64);
    if (sd_lock !== 1'b1) begin
      fail("loss window: lock fell with thresholds that keep it");
    end
    expect_loss(1'b0, 0, "loss window: lock held");

    // one loss, then window ends with lock already low
    lose_lock("loss window: first loss");
    core_wait(4 * 64);
    expect_loss(1'b1, 1, "loss window: one loss");
    for (int round = 0; round < 2; round++) begin
      lock_on("loss window: lock again");
      lose_lock("loss window: next loss");
    end
    expect_loss(1'b1, 3, "loss window: three losses");

    // writes that clear neither
    reg_write(STATUS, 32'h0000_0002);
    reg_write(STATUS, 32'hffff_ffbf);
    store_write(SRAM_T0, 9, {junk(), junk()});
    reg_write(12'h80a, 32'hffff_ffff);
    reg_write(12'hc09, 32'hffff_ffff);
    reg_write(12'h819, 32'hffff_ffff);
    expect_loss(1'b1, 3, "loss window: other writes");
    expect_register(12'h80a, 32'hffff_ffff, 32'h0, "loss window: unmapped 0x80a");
    expect_register(12'hc09, 32'hffff_ffff, 32'h0, "loss window: unmapped 0xc09");
    expect_register(12'h819, 32'hffff_ffff, 32'h0, "loss window: unmapped 0x819");

    // each clear alone
    reg_write(STATUS, 32'h0000_0040);
    expect_loss(1'b0, 3, "loss window: flag cleared");
    reg_write(LOCK_LOSS, 32'h0000_0000);
    expect_loss(1'b0, 0, "loss window: count cleared by a write of zero");

    // clears in idle, with the loop root gate closed
    lock_on("loss window: lock before idle");
    lose_lock("loss window: loss before idle");
    stop_read();
    core_wait(40);
    expect_loss(1'b1, 1, "loss window: idle");
    reg_write(STATUS, 32'h0000_0040);
    reg_write(LOCK_LOSS, 32'hffff_ffff);
    expect_loss(1'b0, 0, "loss window: cleared in idle");

    if (u_reference.loss_events - events != 4) begin
      fail($sformatf("loss window: %0d losses in the reference, 4 intended", u_reference.loss_events - events));
    end
  endtask

  // ------------------------------------------------------------------------
  // Run: lock_loss, falls that do not count
  // ------------------------------------------------------------------------

  task automatic loss_exempt();
    loss_setup(620, 1'b0, 7, "loss exempt: setup");
    reg_write(LOCK_THR, LOCK_ALWAYS);

    // lock high from one read into the next read's start
    read_for(1'b0, 500);
    core_wait(20);
    if (sd_lock !== 1'b1) begin
      fail("loss exempt: lock not high after the first read");
    end
    start_read(1'b0);
    core_wait(1);
    if (u_reference.rg !== 1'b1 || u_reference.rg_prev !== 1'b0 || u_reference.lock !== 1'b1) begin
      fail("loss exempt: the read start did not meet a high lock");
    end
    core_wait(1);
    if (sd_lock !== 1'b0) begin
      fail("loss exempt: lock not cleared by the read start");
    end
    expect_loss(1'b0, 0, "loss exempt: read start");

    // Read gate is low for five cycles only, below the interface's minimum
    // of 12, so that a window end of the drain falls on the next read's
    // start edge. The ordering table gives that case.
    wait_lock(1'b1, "loss exempt: lock");
    reg_write(LOCK_THR, LOCK_NEVER);
    wait_window(6, "loss exempt: window end at a read start");
    fmt_read_gate = 1'b0;
    core_wait(5);
    fmt_read_gate = 1'b1;
    core_wait(1);
    if (u_reference.rg !== 1'b1 || u_reference.rg_prev !== 1'b0 || u_reference.lock !== 1'b1 || !window_now()) begin
      fail("loss exempt: no window end with lock high at the read start");
    end
    core_wait(1);
    if (sd_lock !== 1'b0) begin
      fail("loss exempt: lock not cleared at the read start");
    end
    expect_loss(1'b0, 0, "loss exempt: window end at a read start");

    // window ends in the last cycle with rg high, counted, and in the
    // first cycle with rg low, not counted
    arm_loss("loss exempt: lock");
    wait_window(0, "loss exempt: last cycle with rg high");
    fmt_read_gate = 1'b0;
    if (u_reference.rg !== 1'b1 || u_reference.lock !== 1'b1) begin
      fail("loss exempt: window end not in the last read cycle");
    end
    core_wait(20);
    expect_loss(1'b1, 1, "loss exempt: last cycle with rg high");
    reg_write(STATUS, 32'h0000_0040);
    reg_write(LOCK_LOSS, 32'h0);
    start_read(1'b0);
    arm_loss("loss exempt: lock");
    wait_window(1, "loss exempt: first cycle with rg low");
    fmt_read_gate = 1'b0;
    core_wait(1);
    if (u_reference.rg !== 1'b0 || u_reference.lock !== 1'b1 || !window_now()) begin
      fail("loss exempt: window end not in the first cycle after the read");
    end
    core_wait(20);
    if (sd_lock !== 1'b0) begin
      fail("loss exempt: lock kept through the drain window end");
    end
    expect_loss(1'b0, 0, "loss exempt: first cycle with rg low");
  endtask

  // ------------------------------------------------------------------------
  // Run: lock_loss, overrun
  // ------------------------------------------------------------------------

  task automatic loss_overrun();
    int frequency;
    int events;
    int overruns;
    int doubles;
    int split;
    int waited;

    // Symbols faster than samples drive the window to its upper edge.
    // LOCK_ALWAYS raises lock at every window end, so only an overrun can
    // take it away.
    frequency             = prior_frequency(2000.0);
    channel.frequency_ppm = -prior_ppm(frequency);
    write_channel_set(610, 1'b0, 0, 0, -frequency);
    load_set(610, 1'b0);
    reg_write(LOCK_CTRL, 32'h6);
    reg_write(LOCK_THR, LOCK_ALWAYS);
    reg_write(STATUS, 32'h0000_0042);
    reg_write(LOCK_LOSS, 32'h0);
    events   = u_reference.loss_events;
    overruns = u_reference.overrun_losses;

    start_read(1'b0);
    waited = 0;
    while (u_reference.overrun_losses == overruns && waited < 3000) begin
      core_wait(1);
      waited++;
    end
    if (u_reference.overrun_losses == overruns) begin
      fail("loss overrun: no overrun met a high lock");
    end
    error_split(split);
    stop_read();
    core_wait(30);
    if (u_reference.loss_events - events != u_reference.overrun_losses - overruns) begin
      fail("loss overrun: a loss by the window update with LOCK_ALWAYS");
    end
    expect_register(STATUS, 32'h42, 32'h42, "loss overrun: overrun and lock_lost");
    expect_register(LOCK_LOSS, 32'hffff_ffff, 32'(u_reference.loss_events - events), "loss overrun: count");

    // each status bit clears alone
    reg_write(STATUS, 32'h0000_0040);
    expect_register(STATUS, 32'h42, 32'h02, "loss overrun: lock_lost cleared");
    reg_write(STATUS, 32'h0000_0002);
    expect_register(STATUS, 32'h42, 32'h00, "loss overrun: overrun cleared");

    // One-cycle windows through gaps between overruns, until an overrun
    // and a window-end fall meet at one edge. That edge counts once.
    reg_write(LOCK_CTRL, 32'h0);
    reg_write(LOCK_THR, split_thresholds(split));
    reg_write(LOCK_LOSS, 32'h0);
    events  = u_reference.loss_events;
    doubles = u_reference.double_losses;
    start_read(1'b0);
    waited = 0;
    while (u_reference.double_losses == doubles && waited < 3000) begin
      core_wait(1);
      waited++;
    end
    reg_write(LOCK_THR, LOCK_NEVER);
    core_wait(4);
    $display("loss overrun: %0d losses, %0d of them by an overrun and a window end", u_reference.loss_events - events,
             u_reference.double_losses - doubles);
    if (u_reference.double_losses == doubles) begin
      fail("loss overrun: no overrun met a window-end fall");
    end
    expect_register(LOCK_LOSS, 32'hffff_ffff, 32'(u_reference.loss_events - events), "loss overrun: one count an edge");
    stop_read();
    core_wait(30);
    channel.frequency_ppm = 0.0;
  endtask

  // ------------------------------------------------------------------------
  // Run: lock_loss, requests that meet
  // ------------------------------------------------------------------------

  task automatic loss_meet();
    logic [31:0] value;

    loss_setup(630, 1'b0, 7, "loss meet: setup");
    start_read(1'b0);
    for (int round = 0; round < 2; round++) begin
      lock_on("loss meet: lock");
      lose_lock("loss meet: loss");
    end
    reg_write(STATUS, 32'h0000_0040);
    expect_loss(1'b0, 2, "loss meet: two losses, flag cleared");

    // reads in the loss cycle return the values before it
    arm_loss("loss meet: lock");
    access_at_loss(1'b0, STATUS, 32'h0, value, "loss meet: STATUS read");
    if (value[6] !== 1'b0 || value[0] !== 1'b1) begin
      fail($sformatf("loss meet: STATUS read in the loss cycle gives %h", value));
    end
    expect_loss(1'b1, 3, "loss meet: after the STATUS read");

    arm_loss("loss meet: lock");
    access_at_loss(1'b0, LOCK_LOSS, 32'h0, value, "loss meet: LOCK_LOSS read");
    if (value !== 32'd3) begin
      fail($sformatf("loss meet: LOCK_LOSS read in the loss cycle gives %h", value));
    end
    expect_loss(1'b1, 4, "loss meet: after the LOCK_LOSS read");

    // the loss beats the flag's clear
    arm_loss("loss meet: lock");
    access_at_loss(1'b1, STATUS, 32'h0000_0040, value, "loss meet: STATUS clear");
    expect_loss(1'b1, 5, "loss meet: flag clear against a loss");

    // the count's clear goes first, and the loss then counts
    arm_loss("loss meet: lock");
    access_at_loss(1'b1, LOCK_LOSS, 32'h0, value, "loss meet: LOCK_LOSS clear");
    expect_loss(1'b1, 1, "loss meet: count clear against a loss");

    stop_read();
    core_wait(30);
  endtask

  // ------------------------------------------------------------------------
  // Run: lock_loss, single-reader mode
  // ------------------------------------------------------------------------

  task automatic loss_single();
    int          split;
    logic [31:0] value;

    channel.noise_only[1] = 1'b1;
    loss_setup(650, 1'b1, 7, "loss single: setup");
    start_read(1'b1);
    lock_on("loss single: lock");
    expect_register(STATUS, 32'h10, 32'h10, "loss single: held_single");

    lose_lock("loss single: loss");
    lock_on("loss single: lock again");
    lose_lock("loss single: loss");
    expect_loss(1'b1, 2, "loss single: two losses");

    arm_loss("loss single: lock");
    access_at_loss(1'b1, LOCK_LOSS, 32'h0, value, "loss single: LOCK_LOSS clear");
    expect_loss(1'b1, 1, "loss single: count clear against a loss");
    arm_loss("loss single: lock");
    access_at_loss(1'b1, STATUS, 32'h0000_0040, value, "loss single: STATUS clear");
    expect_loss(1'b1, 2, "loss single: flag clear against a loss");
    reg_write(STATUS, 32'h0000_0040);
    arm_loss("loss single: lock");
    access_at_loss(1'b0, STATUS, 32'h0, value, "loss single: STATUS read");
    if (value[6] !== 1'b0 || value[0] !== 1'b1) begin
      fail($sformatf("loss single: STATUS read in the loss cycle gives %h", value));
    end
    arm_loss("loss single: lock");
    access_at_loss(1'b0, LOCK_LOSS, 32'h0, value, "loss single: LOCK_LOSS read");
    if (value !== 32'd3) begin
      fail($sformatf("loss single: LOCK_LOSS read in the loss cycle gives %h", value));
    end
    expect_loss(1'b1, 4, "loss single: four losses");
    stop_read();
    core_wait(20);

    // a second read with one-cycle windows
    reg_write(LOCK_CTRL, 32'h0);
    start_read(1'b1);
    core_wait(100);
    toggle_lock(split);
    core_wait(300);
    reg_write(LOCK_THR, LOCK_NEVER);
    core_wait(4);
    reg_read(LOCK_LOSS, value);
    $display("loss single: split %0d, count %0d", split, value);
    if (value < 20) begin
      fail($sformatf("loss single: only %0d losses with one-cycle windows", value));
    end
    stop_read();
    core_wait(30);
    channel.noise_only[1] = 1'b0;
  endtask

  // ------------------------------------------------------------------------
  // Run: lock_loss, saturation
  // ------------------------------------------------------------------------

  task automatic loss_saturate();
    int          split;
    int          events;
    int          waited;
    logic [31:0] value;

    loss_setup(640, 1'b0, 0, "loss saturate: setup");
    start_read(1'b0);
    core_wait(100);
    events = u_reference.loss_events;
    toggle_lock(split);
    waited = 0;
    while (u_reference.loss_events - events < 270 && waited < 3000) begin
      core_wait(1);
      waited++;
    end
    $display("loss saturate: split %0d, %0d losses in %0d cycles", split, u_reference.loss_events - events, waited);
    if (u_reference.loss_events - events < 270) begin
      fail("loss saturate: fewer than 270 losses");
    end
    expect_loss(1'b1, 255, "loss saturate: saturated while losses go on");

    // no more losses, then one at 255 with the flag clear
    reg_write(LOCK_THR, LOCK_NEVER);
    core_wait(4);
    expect_loss(1'b1, 255, "loss saturate: saturated");
    reg_write(STATUS, 32'h0000_0040);
    expect_loss(1'b0, 255, "loss saturate: flag cleared at 255");
    events = u_reference.loss_events;
    lock_on("loss saturate: lock at 255");
    lose_lock("loss saturate: loss at 255");
    if (u_reference.loss_events != events + 1) begin
      fail("loss saturate: no loss at 255");
    end
    expect_loss(1'b1, 255, "loss saturate: loss at 255");

    // a write at 255 clears, and counting resumes
    reg_write(LOCK_LOSS, 32'h0000_00ff);
    expect_loss(1'b1, 0, "loss saturate: write at 255");
    lock_on("loss saturate: lock");
    lose_lock("loss saturate: loss");
    expect_loss(1'b1, 1, "loss saturate: count after the write");

    // Sums between thr_off and thr_on keep lock and count nothing, and
    // with equal thresholds a sum equal to both leaves lock as it is.
    reg_write(LOCK_THR, {16'(split > 3 ? split - 3 : 0), 16'(split + 2)});
    core_wait(500);
    reg_write(LOCK_THR, {16'(split), 16'(split)});
    core_wait(500);
    reg_write(LOCK_THR, LOCK_NEVER);
    core_wait(4);
    reg_read(LOCK_LOSS, value);
    $display("loss saturate: %0d losses with thr_on above and equal to thr_off", value);
    if (value < 20 || value == 255) begin
      fail($sformatf("loss saturate: %0d losses with thr_on above and equal to thr_off", value));
    end
    stop_read();
    core_wait(30);
  endtask

  // ------------------------------------------------------------------------
  // Run: lock_loss, core reset
  // ------------------------------------------------------------------------

  task automatic loss_core_reset();
    int          split;
    logic [31:0] value;
    logic [11:0] address [2];

    address = '{STATUS, LOCK_LOSS};
    write_channel_set(660, 1'b0, 0, 0, 0);

    // A core reset in mid-read with lock high, and an access waiting for
    // it, so that the access runs in the first cycle after the reset.
    for (int round = 0; round < 2; round++) begin
      load_set(660, 1'b0);
      reg_write(LOCK_CTRL, 32'h0);
      start_read(1'b0);
      core_wait(100);
      toggle_lock(split);
      core_wait(200);
      reg_write(LOCK_THR, LOCK_ALWAYS);
      core_wait(4);
      expect_register(STATUS, 32'h41, 32'h41, "loss core reset: lock and lock_lost before the reset");
      reg_read(LOCK_LOSS, value);
      if (value == 0) begin
        fail("loss core reset: no loss before the reset");
      end
      core_pulse_cycles = 16;
      wait (core_rst_n === 1'b0);
      reg_read(address[round], value);
      wait (core_pulse_cycles == 0);
      if (u_reference.access_since_reset != 0) begin
        fail($sformatf("loss core reset: access %0d cycles after the reset ended", u_reference.access_since_reset));
      end
      if ((round == 0 && value[6] !== 1'b0) || (round == 1 && value !== 32'h0)) begin
        fail($sformatf("loss core reset: register %h reads %h after the reset", address[round], value));
      end
      expect_loss(1'b0, 0, "loss core reset: after the reset");
      stop_read();
      core_wait(20);
    end
  endtask

  // ------------------------------------------------------------------------
  // Run: lock_loss, configuration reset
  // ------------------------------------------------------------------------

  task automatic loss_cfg_reset();
    int          split;
    logic [31:0] value;

    loss_setup(670, 1'b0, 0, "loss cfg reset: setup");
    start_read(1'b0);
    core_wait(100);
    for (int round = 0; round < 3; round++) begin
      lock_on("loss cfg reset: lock");
      lose_lock("loss cfg reset: loss");
    end
    expect_loss(1'b1, 3, "loss cfg reset: three losses");

    // a reset that cuts a read, then an access in the first cycle after
    // each of two resets
    cfg_reset_after(1);
    reg_read(LOCK_LOSS, value);
    wait (cfg_pulse_delay < -1);
    if (value !== 32'd3) begin
      fail($sformatf("loss cfg reset: LOCK_LOSS read cut by the reset gives %h", value));
    end
    cfg_reset_after(-1);
    wait (cfg_rst_n === 1'b0);
    reg_read(STATUS, value);
    wait (cfg_pulse_delay < -1);
    if (u_reference.accept_since_reset != 0 || value[6] !== 1'b1) begin
      fail($sformatf("loss cfg reset: STATUS %h accepted %0d cycles after the reset", value,
                     u_reference.accept_since_reset));
    end
    cfg_reset_after(-1);
    wait (cfg_rst_n === 1'b0);
    reg_read(LOCK_LOSS, value);
    wait (cfg_pulse_delay < -1);
    if (u_reference.accept_since_reset != 0 || value !== 32'd3) begin
      fail($sformatf("loss cfg reset: LOCK_LOSS %h accepted %0d cycles after the reset", value,
                     u_reference.accept_since_reset));
    end

    // losses go on in the core through a configuration reset
    reg_write(LOCK_LOSS, 32'h0);
    toggle_lock(split);
    cfg_reset_pulse(8);
    reg_write(LOCK_THR, LOCK_NEVER);
    core_wait(4);
    reg_read(LOCK_LOSS, value);
    $display("loss cfg reset: %0d losses across the reset", value);
    if (value < 3) begin
      fail($sformatf("loss cfg reset: only %0d losses across the reset", value));
    end

    // Clears cut at each clk_cfg cycle, with losses going on. The port
    // repeats a cut access, and every value read is compared with the
    // reference.
    reg_write(LOCK_THR, split_thresholds(split));
    for (int delay = 0; delay < 6; delay++) begin
      cfg_reset_after(delay);
      if (delay % 2 == 0) begin
        reg_write(LOCK_LOSS, 32'h0);
      end else begin
        reg_write(STATUS, 32'h0000_0040);
      end
      wait (cfg_pulse_delay < -1);
      reg_read(STATUS, value);
      reg_read(LOCK_LOSS, value);
    end
    reg_write(LOCK_THR, LOCK_NEVER);
    stop_read();
    core_wait(30);
  endtask

  // ------------------------------------------------------------------------
  // Unlocked-read helper process
  // ------------------------------------------------------------------------

  // Read gate edges and the release of a held fmt_select at planned core
  // cycles. The lock_loss run has no fork, so an access placed at a read's
  // end needs this process beside it.
  localparam int GATE_EVENTS = 4;

  longint gate_cycle    [GATE_EVENTS];
  logic   gate_level    [GATE_EVENTS];
  logic   gate_lock     [GATE_EVENTS];
  bit     gate_window   [GATE_EVENTS];
  int     gate_events   = 0;
  longint release_cycle = -1;

  initial begin : gate_timer
    int next;
    forever begin
      wait (gate_events > 0 || release_cycle >= 0);
      next = 0;
      while (next < gate_events || release_cycle >= 0) begin
        if (next < gate_events && core_cycle == gate_cycle[next]) begin
          gate_lock[next]   = u_reference.lock;
          gate_window[next] = window_now();
          fmt_read_gate     = gate_level[next];
          next++;
        end
        if (release_cycle >= 0 && core_cycle == release_cycle) begin
          if (u_reference.req_sync !== 1'b1) begin
            fail("gate timer: the request had not reached the core");
          end
          fmt_select    = 1'b0;
          release_cycle = -1;
        end
        if ((next < gate_events && core_cycle > gate_cycle[next]) ||
            (release_cycle >= 0 && core_cycle > release_cycle)) begin
          fail("gate timer: a planned cycle had passed");
          next          = gate_events;
          release_cycle = -1;
          fmt_select    = 1'b0;
        end
        core_wait(1);
      end
      gate_events = 0;
    end
  end

  function automatic void plan_gate(input int index, input longint cycle, input logic level);
    gate_cycle[index] = cycle;
    gate_level[index] = level;
  endfunction

  // The access is carried out in cycle at: fmt_select is held until the
  // cycle before, as in access_at_loss.
  task automatic access_in_cycle(input longint at, input bit write, input logic [11:0] address,
                                 input logic [31:0] data, output logic [31:0] result, input string what);
    fmt_select    = 1'b1;
    release_cycle = at - 1;
    cfg_access(write, address, data, result);
    wait (gate_events == 0);
    if (u_reference.access_cycle != at) begin
      fail($sformatf("%s: access in cycle %0d, planned in %0d", what, u_reference.access_cycle, at));
    end
  endtask

  // A read of the given length whose first cycle c0 is MEET_LEAD cycles
  // ahead, and a STATUS access in cycle c0 + length + offset.
  task automatic short_read(input int length, input int offset, input bit write, input logic [31:0] data,
                            output logic [31:0] result, input string what);
    longint first;
    first = core_cycle + MEET_LEAD;
    plan_gate(0, first - 1, 1'b1);
    plan_gate(1, first + length - 1, 1'b0);
    gate_events = 2;
    access_in_cycle(first + length + offset, write, STATUS, data, result, what);
  endtask

  // The read in progress ends with its last cycle cN MEET_LEAD cycles ahead,
  // or at the window end that many cycles ahead, and a STATUS access is
  // carried out in cycle cN + offset.
  task automatic end_read(input int offset, input bit write, input logic [31:0] data, output logic [31:0] result,
                          input string what);
    longint last;
    last = core_cycle + MEET_LEAD;
    plan_gate(0, last, 1'b0);
    gate_events = 1;
    access_in_cycle(last + offset, write, STATUS, data, result, what);
  endtask

  task automatic expect_unlocked(input bit flag, input string what);
    expect_register(STATUS, UNLOCKED_READ, flag ? UNLOCKED_READ : 32'h0, what);
  endtask

  task automatic expect_status(input logic [31:0] value, input logic [31:0] mask, input logic [31:0] expected,
                               input string what);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s: STATUS reads %h, expected %h under mask %h", what, value, expected, mask));
    end
  endtask

  // A one-cycle read from the main process. The start term alone flags it.
  task automatic one_cycle_read(input bit single);
    core_wait(1);
    fmt_single    = single;
    fmt_read_gate = 1'b1;
    core_wait(1);
    fmt_read_gate = 1'b0;
    core_wait(20);
  endtask

  task automatic locked_read(input bit single, input string what);
    reg_write(LOCK_THR, LOCK_ALWAYS);
    start_read(single);
    core_wait(2);
    wait_lock(1'b1, what);
    core_wait(20);
    stop_read();
    core_wait(20);
  endtask

  // ------------------------------------------------------------------------
  // Run: lock_loss, read ends
  // ------------------------------------------------------------------------

  task automatic unlocked_ends();
    logic [31:0] value;

    write_channel_set(680, 1'b0, 0, 0, 0);
    load_set(680, 1'b0);
    reg_write(LOCK_CTRL, 32'h7);
    reg_write(STATUS, 32'h0000_00c2);
    expect_unlocked(1'b0, "unlocked ends: cleared");

    // lock in the last cycle
    locked_read(1'b0, "unlocked ends: lock");
    expect_unlocked(1'b0, "unlocked ends: locked read");

    // one-cycle read after a locked read, read in c2
    if (sd_lock !== 1'b1) begin
      fail("unlocked ends: lock not kept after the read");
    end
    short_read(1, 1, 1'b0, 32'h0, value, "unlocked ends: one-cycle read");
    expect_status(value, 32'hb1, 32'h80, "unlocked ends: one-cycle read, one cycle after the set");
    reg_write(STATUS, UNLOCKED_READ);
    expect_unlocked(1'b0, "unlocked ends: cleared after the one-cycle read");

    // two-cycle read after a locked read, read in c2 at the set
    locked_read(1'b0, "unlocked ends: lock");
    short_read(2, 0, 1'b0, 32'h0, value, "unlocked ends: two-cycle read");
    expect_status(value, 32'hb1, 32'h00, "unlocked ends: two-cycle read, at the set");
    expect_unlocked(1'b1, "unlocked ends: two-cycle read");

    // two-cycle read whose c0 meets a window end with lock high
    reg_write(STATUS, UNLOCKED_READ);
    start_read(1'b0);
    core_wait(2);
    wait_lock(1'b1, "unlocked ends: lock");
    wait_window(6, "unlocked ends: window end at a read start");
    fmt_read_gate = 1'b0;
    core_wait(5);
    fmt_read_gate = 1'b1;
    core_wait(1);
    if (u_reference.rg !== 1'b1 || u_reference.rg_prev !== 1'b0 || u_reference.lock !== 1'b1 || !window_now()) begin
      fail("unlocked ends: no window end with lock high at the read start");
    end
    fmt_read_gate = 1'b0;
    core_wait(20);
    expect_unlocked(1'b1, "unlocked ends: two-cycle read after a window end in c0");

    // without lock, read at the set and one cycle after it
    reg_write(STATUS, UNLOCKED_READ);
    reg_write(LOCK_THR, LOCK_NEVER);
    start_read(1'b0);
    core_wait(150);
    end_read(1, 1'b0, 32'h0, value, "unlocked ends: read in cN+1");
    expect_status(value, 32'hb1, 32'h00, "unlocked ends: read at the set");
    expect_unlocked(1'b1, "unlocked ends: unlocked read");
    reg_write(STATUS, UNLOCKED_READ);
    start_read(1'b0);
    core_wait(150);
    end_read(2, 1'b0, 32'h0, value, "unlocked ends: read in cN+2");
    expect_status(value, 32'hb1, 32'h80, "unlocked ends: read one cycle after the set");

    // set and clear at one edge, then clears by other writes
    reg_write(STATUS, UNLOCKED_READ);
    start_read(1'b0);
    core_wait(150);
    end_read(1, 1'b1, UNLOCKED_READ, value, "unlocked ends: clear in cN+1");
    expect_unlocked(1'b1, "unlocked ends: set against a clear");
    reg_write(STATUS, 32'hffff_ff7f);
    reg_write(LOCK_LOSS, 32'hffff_ffff);
    reg_write(12'h883, 32'hffff_ffff);
    store_write(SRAM_T0, 9, {junk(), junk()});
    cfg_access(1'b0, STATUS, 32'hffff_ffff, value);
    expect_unlocked(1'b1, "unlocked ends: writes without STATUS bit 7, a read with write data of ones");
    reg_write(STATUS, UNLOCKED_READ);
    expect_unlocked(1'b0, "unlocked ends: cleared");

    // Window ends in cN: lock falls there and the read is not flagged,
    // lock rises there and it is.
    reg_write(STATUS, 32'h0000_00c0);
    start_read(1'b0);
    arm_loss("unlocked ends: lock");
    wait_window(MEET_LEAD, "unlocked ends: falling window end");
    if (sd_lock !== 1'b1) begin
      fail("unlocked ends: lock low before the falling window end");
    end
    end_read(1, 1'b0, 32'h0, value, "unlocked ends: lock falls in cN");
    if (gate_lock[0] !== 1'b1 || !gate_window[0]) begin
      fail("unlocked ends: no window end with lock high in cN");
    end
    expect_status(value, 32'hf1, 32'h40, "unlocked ends: after lock fell in cN");
    core_wait(4);
    expect_unlocked(1'b0, "unlocked ends: lock fell in cN");
    reg_write(STATUS, 32'h0000_0040);
    core_wait(20);

    start_read(1'b0);
    reg_write(LOCK_THR, LOCK_ALWAYS);
    wait_window(MEET_LEAD, "unlocked ends: rising window end");
    if (sd_lock !== 1'b0 || u_reference.lock_thr !== LOCK_ALWAYS) begin
      fail("unlocked ends: lock high or LOCK_ALWAYS not in force before the rising window end");
    end
    end_read(1, 1'b0, 32'h0, value, "unlocked ends: lock rises in cN");
    if (gate_lock[0] !== 1'b0 || !gate_window[0]) begin
      fail("unlocked ends: no window end with lock low in cN");
    end
    expect_status(value, 32'hb1, 32'h01, "unlocked ends: after lock rose in cN");
    core_wait(4);
    expect_unlocked(1'b1, "unlocked ends: lock rose in cN");
  endtask

  // ------------------------------------------------------------------------
  // Run: lock_loss, reads one cycle apart
  // ------------------------------------------------------------------------

  // Read gate is low for one cycle only, below the interface's minimum of
  // 12. The flag follows its rule for any gap.
  task automatic unlocked_gap();
    longint      last;
    logic [31:0] value;

    // without lock, then with lock: the first read's flag is set at the
    // edge that starts the second read
    reg_write(STATUS, UNLOCKED_READ);
    reg_write(LOCK_THR, LOCK_NEVER);
    start_read(1'b0);
    core_wait(150);
    last = core_cycle + MEET_LEAD;
    plan_gate(0, last, 1'b0);
    plan_gate(1, last + 1, 1'b1);
    gate_events = 2;
    access_in_cycle(last + 2, 1'b0, STATUS, 32'h0, value, "unlocked gap: read in the next c0");
    expect_status(value, 32'ha1, 32'ha0, "unlocked gap: read in the next c0");
    reg_write(STATUS, UNLOCKED_READ);
    reg_write(LOCK_THR, LOCK_ALWAYS);
    wait_lock(1'b1, "unlocked gap: lock");
    stop_read();
    core_wait(20);
    expect_unlocked(1'b0, "unlocked gap: second read locked");

    // with lock, then a one-cycle read: only the second is flagged
    start_read(1'b0);
    core_wait(2);
    wait_lock(1'b1, "unlocked gap: lock");
    last = core_cycle + MEET_LEAD;
    plan_gate(0, last, 1'b0);
    plan_gate(1, last + 1, 1'b1);
    plan_gate(2, last + 2, 1'b0);
    gate_events = 3;
    access_in_cycle(last + 3, 1'b0, STATUS, 32'h0, value, "unlocked gap: read at the second read's set");
    if (gate_lock[0] !== 1'b1 || gate_lock[2] !== 1'b1) begin
      fail("unlocked gap: lock low in the last cycle of either read");
    end
    expect_status(value, 32'hb1, 32'h00, "unlocked gap: read at the second read's set");
    expect_unlocked(1'b1, "unlocked gap: one-cycle read after one cycle of gap");
  endtask

  // ------------------------------------------------------------------------
  // Run: lock_loss, unlocked read in single-reader mode
  // ------------------------------------------------------------------------

  task automatic unlocked_single();
    logic [31:0] value;

    channel.noise_only[1] = 1'b1;
    write_channel_set(690, 1'b1, 0, 0, 0);
    load_set(690, 1'b1);
    reg_write(STATUS, UNLOCKED_READ);
    reg_write(LOCK_THR, LOCK_NEVER);
    start_read(1'b1);
    core_wait(150);
    end_read(1, 1'b0, 32'h0, value, "unlocked single: read in cN+1");
    expect_status(value, 32'hb1, 32'h10, "unlocked single: read at the set");
    expect_unlocked(1'b1, "unlocked single: unlocked read");
    reg_write(STATUS, UNLOCKED_READ);

    locked_read(1'b1, "unlocked single: lock");
    expect_unlocked(1'b0, "unlocked single: locked read");
    short_read(1, 1, 1'b0, 32'h0, value, "unlocked single: one-cycle read");
    expect_status(value, 32'hb1, 32'h90, "unlocked single: one-cycle read, one cycle after the set");
    reg_write(STATUS, UNLOCKED_READ);
    channel.noise_only[1] = 1'b0;
    load_set(680, 1'b0);
  endtask

  // ------------------------------------------------------------------------
  // Run: lock_loss, unlocked read and skew hold across resets
  // ------------------------------------------------------------------------

  task automatic unlocked_resets();
    int          waited;
    logic [31:0] value;

    // A core reset in mid-read with the flag and the hold set. The read
    // that it ends sets nothing, and the one after it locks.
    reg_write(LOCK_THR, LOCK_NEVER);
    one_cycle_read(1'b0);
    expect_unlocked(1'b1, "unlocked resets: flag before the reset");
    reg_write(LOOP_CTRL, LOOP_HOLD);
    start_read(1'b0);
    core_wait(100);
    core_pulse_cycles = 16;
    wait (core_rst_n === 1'b0);
    reg_read(STATUS, value);
    wait (core_pulse_cycles == 0);
    if (u_reference.access_since_reset != 0 || value[7] !== 1'b0) begin
      fail($sformatf("unlocked resets: STATUS %h read %0d cycles after the core reset", value,
                     u_reference.access_since_reset));
    end
    expect_register(LOOP_CTRL, 32'hffff_ffff, LOOP_DEFAULT, "unlocked resets: LOOP_CTRL after the core reset");
    reg_write(LOCK_THR, LOCK_ALWAYS);
    wait_lock(1'b1, "unlocked resets: lock after the reset");
    stop_read();
    core_wait(20);
    expect_unlocked(1'b0, "unlocked resets: read ended by the reset");

    // Core reset first asserted in cN (late 0) and in cN+1 (late 1) of a
    // read without lock. Both clear the flag and set nothing.
    for (int late = 0; late < 2; late++) begin
      one_cycle_read(1'b0);
      reg_write(LOCK_THR, LOCK_NEVER);
      start_read(1'b0);
      core_wait(60);
      core_pulse_cycles = 8;
      waited = 0;
      while (waited < 8 && !(late == 0 ? u_reference.core_rst === 1'b1 :
                                         u_reference.core_align[0] === 1'b1 && u_reference.core_rst === 1'b0)) begin
        core_wait(1);
        waited++;
      end
      if (u_reference.rg !== 1'b1 || u_reference.lock !== 1'b0 || u_reference.core_rst !== (late == 0)) begin
        fail($sformatf("unlocked resets: reset %0d cycles after the last read cycle not placed", late));
      end
      fmt_read_gate = 1'b0;
      reg_read(STATUS, value);
      wait (core_pulse_cycles == 0);
      core_wait(4);
      if (value[7] !== 1'b0) begin
        fail($sformatf("unlocked resets: STATUS %h after a reset %0d cycles after cN", value, late));
      end
      expect_unlocked(1'b0, "unlocked resets: nothing set after the reset");
    end

    // a LOOP_CTRL write in the first cycle after a core reset
    core_pulse_cycles = 8;
    wait (core_rst_n === 1'b0);
    reg_write(LOOP_CTRL, LOOP_HOLD);
    wait (core_pulse_cycles == 0);
    if (u_reference.access_since_reset != 0) begin
      fail($sformatf("unlocked resets: LOOP_CTRL written %0d cycles after the core reset",
                     u_reference.access_since_reset));
    end
    expect_register(LOOP_CTRL, 32'hffff_ffff, LOOP_HOLD, "unlocked resets: LOOP_CTRL written after the core reset");

    // Configuration resets keep the flag and the hold. Accesses in the
    // first cycle after each one, and a clear cut by one.
    one_cycle_read(1'b0);
    cfg_reset_after(-1);
    wait (cfg_rst_n === 1'b0);
    reg_read(STATUS, value);
    wait (cfg_pulse_delay < -1);
    if (u_reference.accept_since_reset != 0 || value[7] !== 1'b1) begin
      fail($sformatf("unlocked resets: STATUS %h accepted %0d cycles after the configuration reset", value,
                     u_reference.accept_since_reset));
    end
    cfg_reset_after(-1);
    wait (cfg_rst_n === 1'b0);
    reg_read(LOOP_CTRL, value);
    wait (cfg_pulse_delay < -1);
    if (u_reference.accept_since_reset != 0 || value !== LOOP_HOLD) begin
      fail($sformatf("unlocked resets: LOOP_CTRL %h accepted %0d cycles after the configuration reset", value,
                     u_reference.accept_since_reset));
    end
    cfg_reset_after(-1);
    wait (cfg_rst_n === 1'b0);
    reg_write(LOOP_CTRL, LOOP_DEFAULT);
    wait (cfg_pulse_delay < -1);
    if (u_reference.accept_since_reset != 0) begin
      fail($sformatf("unlocked resets: LOOP_CTRL write accepted %0d cycles after the configuration reset",
                     u_reference.accept_since_reset));
    end
    expect_register(LOOP_CTRL, 32'hffff_ffff, LOOP_DEFAULT, "unlocked resets: LOOP_CTRL after the configuration reset");
    expect_unlocked(1'b1, "unlocked resets: flag kept by the configuration resets");
    cfg_reset_after(1);
    reg_write(STATUS, UNLOCKED_READ);
    wait (cfg_pulse_delay < -1);
    expect_unlocked(1'b0, "unlocked resets: clear cut by a configuration reset");
  endtask

  // ------------------------------------------------------------------------
  // Run: lock_loss
  // ------------------------------------------------------------------------

  task automatic run_lock_loss();
    expect_register(STATUS, UNLOCKED_READ, 32'h0, "lock_loss: unlocked_read at reset");
    $display("lock_loss: window update");
    loss_window();
    $display("lock_loss: falls that do not count");
    loss_exempt();
    $display("lock_loss: overrun");
    loss_overrun();
    $display("lock_loss: requests that meet");
    loss_meet();
    $display("lock_loss: single-reader mode");
    loss_single();
    $display("lock_loss: saturation");
    loss_saturate();
    $display("lock_loss: core reset");
    loss_core_reset();
    $display("lock_loss: configuration reset");
    loss_cfg_reset();
    $display("lock_loss: read ends");
    unlocked_ends();
    $display("lock_loss: reads one cycle apart");
    unlocked_gap();
    $display("lock_loss: unlocked read in single-reader mode");
    unlocked_single();
    $display("lock_loss: unlocked read and skew hold across resets");
    unlocked_resets();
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
      "lock_loss":  limit_us = 40.0;
      default:      limit_us = 15.0;
    endcase
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: %s still running after %0.0f us", test_name, limit_us));
    finish_run();
  end

  // The lock_loss run has a process of its own, so that the simulator
  // compiles it apart from the other runs.
  event lock_loss_start;
  bit   lock_loss_done = 0;

  initial begin
    @(lock_loss_start);
    run_lock_loss();
    lock_loss_done = 1'b1;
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
      "lock_loss":  begin
        -> lock_loss_start;
        wait (lock_loss_done);
      end
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    core_wait(20);
    finish_run();
  end

endmodule
