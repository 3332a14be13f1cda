// ==========================================================================
// recanati_tr_store_tb.sv : store write buffer and write-back testbench
// ==========================================================================

`timescale 1ns/1ps

module recanati_tr_store_tb;

  import rtr_readback_pkg::*;

  // ------------------------------------------------------------------------
  // Register map, store map and run limits
  // ------------------------------------------------------------------------

  localparam logic [11:0] FREQ   = 12'h804;
  localparam logic [11:0] SKEW_A = 12'h805;
  localparam logic [11:0] SKEW_B = 12'h806;
  localparam logic [11:0] STAGE  = 12'h808;

  localparam int T0 = 0;
  localparam int T1 = 1;
  localparam int T2 = 2;
  localparam int T3 = 3;
  localparam int T4 = 4;
  localparam int T5 = 5;
  localparam int P0 = 6;
  localparam int P1 = 7;

  // Store words of each 256x128 macro word, low half first
  localparam int    MACROS     = 4;
  localparam string MACRO_NAME [MACROS]    = '{"XA", "YA", "XB", "YB"};
  localparam int    MACRO_HALF [MACROS][2] = '{'{T0, T1}, '{T2, P0}, '{T3, T4}, '{T5, P1}};

  // Sets loaded between the access cycles, filled at the start of every run
  localparam int FILLER_SET = 100;
  localparam int OTHER_SET  = 101;

  localparam int REPORT_LIMIT = 10;
  localparam int ACK_TIMEOUT  = 400;
  localparam int SYNC_TIMEOUT = 200;
  localparam int READ_CYCLES  = 70;

  // ------------------------------------------------------------------------
  // Ports of the design and of the references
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
  // Reference of the stated wait
  // ------------------------------------------------------------------------

  // The locked reference carries out a store write in the first cycle with
  // sel_q = 0, so it cannot know the one wait of the 256x128 store. This
  // copy sees fmt_select held high in the access cycles that the waiting
  // write must give up by the interface's rule, so it carries the write out
  // in the cycle that the rule gives, and its cfg_ack is the one that the
  // design must show. It runs on the clocks themselves, because a gated
  // copy of clk_core gave it one edge more at time 0 in one simulator.
  logic        late_select;
  logic [5:0]  late_afe [4];
  logic [15:0] late_sd_sample;
  logic [5:0]  late_sd_decision;
  logic [1:0]  late_sd_valid;
  logic        late_sd_lock;
  logic        late_cfg_ack;
  logic [31:0] late_cfg_rdata;
  logic [7:0]  late_scan_out;
  logic        late_defined;
  logic [1:0]  late_lookback [2];
  logic [1:0]  late_w;
  logic        late_one;
  logic [19:0] late_phi;
  logic [17:0] late_skew [2];
  logic [23:0] late_integ;
  logic [31:0] late_symbols;

  rtr_model u_late (
    .clk_core         (clk_core),
    .clk_cfg          (clk_cfg),
    .core_rst_n       (core_rst_n),
    .cfg_rst_n        (cfg_rst_n),
    .adc_a_data       (adc_a_data),
    .adc_b_data       (adc_b_data),
    .fmt_read_gate    (fmt_read_gate),
    .fmt_select       (late_select),
    .fmt_head         (fmt_head),
    .fmt_zone         (fmt_zone),
    .fmt_single       (fmt_single),
    .cfg_req          (cfg_req),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .exp_afe_a_gain   (late_afe[0]),
    .exp_afe_a_offset (late_afe[1]),
    .exp_afe_b_gain   (late_afe[2]),
    .exp_afe_b_offset (late_afe[3]),
    .exp_sd_sample    (late_sd_sample),
    .exp_sd_decision  (late_sd_decision),
    .exp_sd_valid     (late_sd_valid),
    .exp_sd_lock      (late_sd_lock),
    .exp_cfg_ack      (late_cfg_ack),
    .exp_cfg_rdata    (late_cfg_rdata),
    .exp_scan_out     (late_scan_out),
    .exp_defined      (late_defined),
    .obs_lookback_a   (late_lookback[0]),
    .obs_lookback_b   (late_lookback[1]),
    .obs_w            (late_w),
    .obs_one          (late_one),
    .obs_phi          (late_phi),
    .obs_skew_a       (late_skew[0]),
    .obs_skew_b       (late_skew[1]),
    .obs_integ        (late_integ),
    .obs_symbols      (late_symbols)
  );

  // ------------------------------------------------------------------------
  // Run settings
  // ------------------------------------------------------------------------

  // Only second_write_waits tells the two stores apart at the ports, so the
  // store is named by a plusarg and not inferred from the timing under test.
  // +sram_width=64 names the eight 256x64 SRAMs, which have no write buffer
  // and carry the second write out in its first access cycle. The default
  // is the four 256x128 SRAMs.
  string   test_name;
  real     period_ns;
  int      seed;
  int      sram_width;
  bit      buffered;
  readback channel;
  int      core_high_ps;
  int      core_low_ps;
  int      core_period_ps;
  real     core_drive_ns;
  real     cfg_drive_ns;

  initial begin
    test_name  = "load_after_write";
    period_ns  = 0.909;
    seed       = 1;
    sram_width = 128;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("sram_width=%d", sram_width));
    buffered = (sram_width == 128);

    core_period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    core_high_ps   = core_period_ps / 2;
    core_low_ps    = core_period_ps - core_high_ps;
    core_drive_ns  = core_high_ps / 2000.0;
    cfg_drive_ns   = 1.0;

    channel = new(seed);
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

  // clk_cfg edges that would fall within a few ps of a clk_core edge are
  // moved by 7 ps, so that the synchronizers of the design and of the
  // references cannot disagree.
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
    if (failures == 1 && mismatches == 0) begin
      first_failure = reason;
    end
    if (failures <= REPORT_LIMIT) begin
      $display("ERROR %0.3f ns core cycle %0d: %s", $realtime, core_cycle, reason);
    end
  endfunction

  // ------------------------------------------------------------------------
  // Scoreboard
  // ------------------------------------------------------------------------

  bit     core_check_on   = 0;
  bit     cfg_check_on    = 0;
  bit     late_judge      = 0;
  longint core_compared   = 0;
  longint cfg_compared    = 0;
  longint rdata_compared  = 0;
  longint late_compared   = 0;
  int     late_ack_cycles = 0;

  function automatic void compare(input string port, input longint cycle, input logic [63:0] got,
                                  input logic [63:0] expected);
    if (got !== expected) begin
      mismatches++;
      if (mismatches <= REPORT_LIMIT) begin
        $display("MISMATCH %0.3f ns cycle %0d port %s got %h expected %h", $realtime, cycle, port, got, expected);
      end
      if (mismatches == 1 && failures == 0) begin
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

  // During a stated wait the port is judged against the late reference.
  // Cycles in which the locked reference would already show cfg_ack high
  // are counted, so that a wait that never happened is seen.
  always @(negedge clk_cfg) begin
    if (cfg_check_on && late_judge) begin
      compare("cfg_ack (stated wait)", cfg_cycle, 64'(cfg_ack), 64'(late_cfg_ack));
      if (late_defined === 1'b1) begin
        compare("cfg_rdata (stated wait)", cfg_cycle, 64'(cfg_rdata), 64'(late_cfg_rdata));
      end
      if (exp_cfg_ack === 1'b1 && late_cfg_ack === 1'b0) begin
        late_ack_cycles++;
      end
      late_compared++;
    end else if (cfg_check_on) begin
      compare("cfg_ack", cfg_cycle, 64'(cfg_ack), 64'(exp_cfg_ack));
      if (exp_defined === 1'b1) begin
        compare("cfg_rdata", cfg_cycle, 64'(cfg_rdata), 64'(exp_cfg_rdata));
        rdata_compared++;
      end
      cfg_compared++;
    end
  end

  // ------------------------------------------------------------------------
  // Register port protocol
  // ------------------------------------------------------------------------

  logic req_at_edge;
  logic ack_before;

  always @(posedge clk_cfg) begin
    req_at_edge <= cfg_req;
  end

  always @(negedge clk_cfg) begin
    if (cfg_check_on && cfg_rst_n === 1'b1) begin
      if (cfg_ack !== 1'b1 && cfg_rdata !== 32'h0) begin
        fail($sformatf("cfg_rdata %h while cfg_ack is low", cfg_rdata));
      end
      if (cfg_ack === 1'b1 && ack_before !== 1'b1 && req_at_edge !== 1'b1) begin
        fail("cfg_ack rose without a held request");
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

  int unsigned junk_state = 32'h6c07_8965;

  function automatic logic [31:0] junk();
    junk_state ^= junk_state << 13;
    junk_state ^= junk_state >> 17;
    junk_state ^= junk_state << 5;
    return junk_state;
  endfunction

  // Address, direction and data change to junk while no request is held.
  function automatic void idle_request();
    logic [31:0] value;
    value     = junk();
    cfg_req   = 1'b0;
    cfg_write = value[31];
    cfg_addr  = value[11:0];
    cfg_wdata = junk();
  endfunction

  bit          port_busy     = 0;
  bit          request_write = 0;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [31:0] request_result;
  int          request_count = 0;
  int          served_count  = 0;

  // An access is started without waiting, so that the run can place its
  // core cycle while the request crosses, and finished later.
  task automatic access_start(input bit write, input logic [11:0] address, input logic [31:0] data);
    wait (!port_busy);
    port_busy       = 1'b1;
    request_write   = write;
    request_address = address;
    request_data    = data;
    request_count++;
  endtask

  task automatic access_finish(output logic [31:0] result);
    wait (served_count == request_count);
    result    = request_result;
    port_busy = 1'b0;
  endtask

  task automatic cfg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] result);
    access_start(write, address, data);
    access_finish(result);
  endtask

  realtime cfg_falling_time = -1.0;

  always @(negedge clk_cfg) begin
    cfg_falling_time = $realtime;
  end

  initial begin : register_port_server
    int waited;
    forever begin
      wait (served_count != request_count);
      if ($realtime != cfg_falling_time) begin
        @(negedge clk_cfg);
      end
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
      end else begin
        fail($sformatf("no cfg_ack for address %h", request_address));
        request_result = 'x;
        cfg_wait(1);
        idle_request();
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

  // ------------------------------------------------------------------------
  // Formatter select plan
  // ------------------------------------------------------------------------

  // This process alone drives fmt_select and the set, half a drive delay
  // after the tasks, so that a plan made in one cycle acts from the next.
  // A plan entry names the cycle in which sel_q takes the value. Without an
  // entry, the set is held (loaded in every cycle) up to hold_until.
  bit     select_hold = 0;
  int     select_set  = FILLER_SET;
  longint hold_until  = -1;
  bit     plan_select [longint];
  int     plan_set    [longint];
  bit     late_skip   [longint];
  longint pulse_cycle = -1;

  initial begin : select_driver
    longint next;
    bit     select;
    int     set;
    fmt_select  = 1'b0;
    late_select = 1'b0;
    fmt_head    = '0;
    fmt_zone    = '0;
    forever begin
      @(posedge clk_core);
      #(core_drive_ns * 1.5);
      next   = core_cycle + 1;
      select = select_hold && (hold_until < 0 || next <= hold_until);
      set    = select_set;
      if (plan_select.exists(next)) begin
        select = plan_select[next];
        plan_select.delete(next);
      end
      if (plan_set.exists(next)) begin
        set = plan_set[next];
        plan_set.delete(next);
      end
      fmt_select  = select;
      late_select = select | late_skip.exists(next);
      late_skip.delete(next);
      fmt_head    = 4'(set >> 5);
      fmt_zone    = 5'(set);
    end
  end

  // Core reset of the minimum length: a pulse on core_rst_n within one
  // cycle c gives a synchronized reset in cycles c + 2 and c + 3.
  initial begin : short_reset
    core_rst_n = 1'b1;
    forever begin
      @(posedge clk_core);
      #(core_drive_ns / 2.0);
      if (core_cycle == pulse_cycle) begin
        core_rst_n = 1'b0;
        #(core_drive_ns);
        core_rst_n = 1'b1;
        pulse_cycle = -1;
      end
    end
  end

  task automatic hold_set(input int set);
    select_set  = set;
    hold_until  = -1;
    select_hold = 1'b1;
  endtask

  task automatic hold_off();
    select_hold = 1'b0;
    hold_until  = -1;
    core_wait(2);
  endtask

  // one set load, sel_q high in the cycle after next
  task automatic load_set(input int set);
    plan_select[core_cycle + 2] = 1'b1;
    plan_set[core_cycle + 2]    = set;
    core_wait(4);
  endtask

  // A gap with no request at the core: sel_q low for one cycle.
  task automatic empty_gap();
    plan_select[core_cycle + 2] = 1'b0;
    core_wait(3);
  endtask

  // ------------------------------------------------------------------------
  // Access in a planned cycle
  // ------------------------------------------------------------------------

  // With the set held, the access cannot be carried out until sel_q falls.
  // Once its request is seen at the reference's synchronizer, sel_q is
  // planned low in cycle at, which is the access cycle. The options add a
  // last load of follow_set in cycle at + 1, an end of the hold after the
  // access cycle (stop), and a core_rst_n pulse in cycle at + pulse_offset.
  localparam int NO_PULSE = -100;

  longint last_at;

  task automatic place(input bit write, input logic [11:0] address, input logic [31:0] data,
                       output logic [31:0] result, input int follow_set, input bit stop,
                       input int pulse_offset, input string what);
    int     waited;
    longint at;
    access_start(write, address, data);
    waited = 0;
    while (!(u_reference.req_sync === 1'b1 && u_reference.held_addr === address &&
             u_reference.held_write === write) && waited < SYNC_TIMEOUT) begin
      core_wait(1);
      waited++;
    end
    if (waited >= SYNC_TIMEOUT) begin
      fail($sformatf("%s: request %h did not reach the core", what, address));
    end
    if (select_hold !== 1'b1 && follow_set < 0) begin
      fail($sformatf("%s: placed access without a held set", what));
    end
    at = core_cycle + 2;
    plan_select[at] = 1'b0;
    if (follow_set >= 0) begin
      plan_select[at + 1] = 1'b1;
      plan_set[at + 1]    = follow_set;
      hold_until          = at + 1;
    end
    if (stop) begin
      hold_until = at;
    end
    if (pulse_offset != NO_PULSE) begin
      pulse_cycle = at + pulse_offset;
    end
    access_finish(result);
    last_at = at;
    if (u_reference.access_cycle != at) begin
      fail($sformatf("%s: access in cycle %0d, planned in %0d", what, u_reference.access_cycle, at));
    end
  endtask

  task automatic place_write(input logic [11:0] address, input logic [31:0] data, input string what);
    logic [31:0] ignored;
    place(1'b1, address, data, ignored, -1, 1'b0, NO_PULSE, what);
  endtask

  task automatic place_read(input logic [11:0] address, output logic [31:0] data, input string what);
    place(1'b0, address, 32'h0, data, -1, 1'b0, NO_PULSE, what);
  endtask

  // ------------------------------------------------------------------------
  // Store words
  // ------------------------------------------------------------------------

  // The bench's own copy of every store word it wrote, for plain messages.
  // The port itself is judged against the reference in every cycle.
  logic [63:0] written [int];

  function automatic int key(input int sram, input int word);
    return sram * 256 + word;
  endfunction

  function automatic string word_name(input int sram, input int word);
    string names [8] = '{"T0", "T1", "T2", "T3", "T4", "T5", "P0", "P1"};
    return $sformatf("%s word %0d", names[sram], word);
  endfunction

  function automatic logic [31:0] prior_value();
    int gain;
    int offset;
    int skew;
    int frequency;
    gain      = junk() % 64;
    offset    = junk() % 64;
    skew      = int'(junk() % 17) - 8;
    frequency = int'(junk() % 129) - 64;
    return prior(gain, offset, skew, frequency);
  endfunction

  // Taps take any value. Priors keep the loop near its nominal rate.
  function automatic logic [63:0] fresh_word(input int sram);
    if (sram == P0 || sram == P1) begin
      return {prior_value(), prior_value()};
    end
    return {junk(), junk()};
  endfunction

  task automatic store_write(input int sram, input int word, input logic [63:0] value);
    reg_write(STAGE, value[63:32]);
    reg_write(store_address(sram, word), value[31:0]);
    written[key(sram, word)] = value;
  endtask

  task automatic check_word(input int sram, input int word, input logic [63:0] value, input string what);
    if (!written.exists(key(sram, word))) begin
      fail($sformatf("%s: %s was never written by the bench", what, word_name(sram, word)));
    end else if (value !== written[key(sram, word)]) begin
      fail($sformatf("%s: %s reads %h, wrote %h", what, word_name(sram, word), value,
                     written[key(sram, word)]));
    end
  endtask

  task automatic store_check(input int sram, input int word, input string what);
    logic [31:0] low;
    logic [31:0] high;
    reg_read(store_address(sram, word), low);
    reg_read(STAGE, high);
    check_word(sram, word, {high, low}, what);
  endtask

  // Every word that a load of the set reads, written whole.
  task automatic fill_set(input int set);
    int bank;
    bank = set >> 8;
    store_write(T0 + bank, set % 256, fresh_word(T0));
    store_write(T2, set >> 1, fresh_word(T2));
    store_write(T3 + bank, set % 256, fresh_word(T3));
    store_write(T5, set >> 1, fresh_word(T5));
    store_write(P0, set >> 1, fresh_word(P0));
    store_write(P1, set >> 1, fresh_word(P1));
  endtask

  function automatic int set_word(input int sram, input int set);
    return (sram == T0 || sram == T1 || sram == T3 || sram == T4) ? set % 256 : set >> 1;
  endfunction

  // ------------------------------------------------------------------------
  // Reads and registers that show a load
  // ------------------------------------------------------------------------

  bit stream_on = 0;

  always @(posedge clk_core) begin
    #(core_drive_ns);
    if (stream_on) begin
      channel.next_pair(adc_a_data, adc_b_data);
    end
  end

  // A short read after a load shows every tap on sd_sample, and the
  // registers show the loaded skews and integrator.
  task automatic show_load();
    logic [31:0] value;
    reg_read(FREQ, value);
    reg_read(SKEW_A, value);
    reg_read(SKEW_B, value);
    core_wait(1);
    fmt_read_gate = 1'b1;
    core_wait(READ_CYCLES);
    fmt_read_gate = 1'b0;
    core_wait(30);
  endtask

  // ------------------------------------------------------------------------
  // Power-up
  // ------------------------------------------------------------------------

  task automatic power_on();
    cfg_rst_n     = 1'b1;
    adc_a_data    = '0;
    adc_b_data    = '0;
    fmt_read_gate = 1'b0;
    fmt_single    = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;
    idle_request();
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

    cfg_wait(2);
    #0.3;
    cfg_rst_n = 1'b1;
    core_wait(4);
    core_rst_n = 1'b1;
    core_wait(8);

    fill_set(FILLER_SET);
    fill_set(OTHER_SET);
  endtask

  // ------------------------------------------------------------------------
  // Run: load_after_write
  // ------------------------------------------------------------------------

  // Each store word of each macro is written in a gap of loads of another
  // set, and the next cycle loads the set that reads it. That load is the
  // last one, so the read that follows shows what it took.
  task automatic run_load_after_write();
    int          sram;
    int          set;
    logic [63:0] value;
    logic [31:0] ignored;
    string       what;

    fill_set(5);
    fill_set(261);
    for (int macro = 0; macro < MACROS; macro++) begin
      for (int half = 0; half < 2; half++) begin
        sram  = MACRO_HALF[macro][half];
        set   = (sram == T1 || sram == T4) ? 261 : 5;
        value = fresh_word(sram);
        what  = $sformatf("load_after_write %s", word_name(sram, set_word(sram, set)));
        hold_set(OTHER_SET);
        place_write(STAGE, value[63:32], what);
        place(1'b1, store_address(sram, set_word(sram, set)), value[31:0], ignored, set, 1'b0, NO_PULSE, what);
        written[key(sram, set_word(sram, set))] = value;
        hold_off();
        show_load();
        store_check(sram, set_word(sram, set), what);
      end
    end
  endtask

  // ------------------------------------------------------------------------
  // Run: read_other_half
  // ------------------------------------------------------------------------

  // A write, then a store read of the other half of its macro word, with
  // 0 to 3 empty gaps between them, so that the read meets the entry before
  // its write-back, between its read and its write, in its write cycle and
  // after it. The written half is read back last.
  task automatic run_read_other_half();
    int          sram;
    int          other;
    int          word;
    logic [63:0] value;
    logic [31:0] low;
    logic [31:0] high;
    string       what;

    for (int macro = 0; macro < MACROS; macro++) begin
      for (int half = 0; half < 2; half++) begin
        sram  = MACRO_HALF[macro][half];
        other = MACRO_HALF[macro][1 - half];
        for (int gaps = 0; gaps < 4; gaps++) begin
          word = 16 + 4 * half + gaps;
          store_write(other, word, fresh_word(other));
          value = fresh_word(sram);
          what  = $sformatf("read_other_half %s after %s, %0d gaps", word_name(other, word),
                            word_name(sram, word), gaps);
          hold_set(FILLER_SET);
          place_write(STAGE, value[63:32], what);
          place_write(store_address(sram, word), value[31:0], what);
          written[key(sram, word)] = value;
          repeat (gaps) empty_gap();
          place_read(store_address(other, word), low, what);
          place_read(STAGE, high, what);
          check_word(other, word, {high, low}, what);
          place_read(store_address(sram, word), low, what);
          place_read(STAGE, high, what);
          check_word(sram, word, {high, low}, what);
          hold_off();
        end
      end
    end
  endtask

  // ------------------------------------------------------------------------
  // Run: both_halves
  // ------------------------------------------------------------------------

  // Both halves of one macro word written with 0 to 3 empty gaps between
  // them, so that the second merges into the entry at each stage of its
  // write-back, and then the first half written again. Both are read back
  // and both sets that read the macro word are loaded.
  task automatic run_both_halves();
    int          first;
    int          second;
    int          word;
    int          set;
    logic [63:0] value;
    string       what;

    for (int gaps = 0; gaps < 4; gaps++) begin
      set = 8 + 2 * gaps;
      fill_set(set);
      fill_set(set + 1);
      fill_set(set + 256);
      for (int macro = 0; macro < MACROS; macro++) begin
        first  = MACRO_HALF[macro][0];
        second = MACRO_HALF[macro][1];
        word   = set_word(first, set);
        what   = $sformatf("both_halves %s macro word %0d, %0d gaps", MACRO_NAME[macro], word, gaps);
        hold_set(FILLER_SET);
        value = fresh_word(first);
        place_write(STAGE, value[63:32], what);
        place_write(store_address(first, word), value[31:0], what);
        written[key(first, word)] = value;
        repeat (gaps) empty_gap();
        value = fresh_word(second);
        place_write(STAGE, value[63:32], what);
        place_write(store_address(second, word), value[31:0], what);
        written[key(second, word)] = value;
        repeat (gaps) empty_gap();
        value = fresh_word(first);
        place_write(STAGE, value[63:32], what);
        place_write(store_address(first, word), value[31:0], what);
        written[key(first, word)] = value;
        hold_off();
        store_check(first, word, what);
        store_check(second, word, what);
      end
      load_set(set);
      show_load();
      load_set(set + 1);
      show_load();
      load_set(set + 256);
      show_load();
    end
  endtask

  // ------------------------------------------------------------------------
  // Run: second_write_waits
  // ------------------------------------------------------------------------

  // W1 and W2 share the staging register, so that no free cycle lies
  // between them, and set loads fill every cycle but the access cycles.
  // W2 goes to another word of the macro of W1. By the interface's rule
  // the write-back of W1 takes the first two free cycles of the macro, and
  // W2 is carried out in the access cycle after them. The gaps are planned
  // for that: W2's first gap (in which it waits while the write-back reads),
  // then a long hold, then two more gaps. The late reference does not see
  // the first two as gaps, and judges cfg_ack and cfg_rdata over the wait.
  // A write to another macro (the last case) must not wait.
  task automatic second_write(input int sram_first, input int sram_second, input int word, input string what);
    logic [63:0] first_value;
    logic [63:0] second_value;
    logic [31:0] ignored;
    bit          waits;
    int          waited;
    longint      first_gap;
    longint      later_gap;
    longint      planned_at;

    waits = buffered && macro_of(sram_first) == macro_of(sram_second);

    first_value  = fresh_word(sram_first);
    second_value = {first_value[63:32], junk()};
    if (sram_second == P0 || sram_second == P1) begin
      second_value[31:0] = prior_value();
    end

    hold_set(FILLER_SET);
    place_write(STAGE, first_value[63:32], what);
    place_write(store_address(sram_first, word), first_value[31:0], what);
    written[key(sram_first, word)] = first_value;

    // W2 with the judging of the wait
    late_ack_cycles = 0;
    late_judge      = waits;
    access_start(1'b1, store_address(sram_second, word + 1), second_value[31:0]);
    waited = 0;
    while (!(u_reference.req_sync === 1'b1 && u_reference.held_addr === store_address(sram_second, word + 1)) &&
           waited < SYNC_TIMEOUT) begin
      core_wait(1);
      waited++;
    end
    if (waited >= SYNC_TIMEOUT) begin
      fail($sformatf("%s: W2 did not reach the core", what));
    end
    first_gap = core_cycle + 2;
    plan_select[first_gap] = 1'b0;
    if (waits) begin
      late_skip[first_gap] = 1'b1;
    end
    core_wait(40);
    later_gap = core_cycle + 2;
    plan_select[later_gap] = 1'b0;
    if (waits) begin
      late_skip[later_gap] = 1'b1;
    end
    core_wait(12);
    planned_at = core_cycle + 2;
    plan_select[planned_at] = 1'b0;
    access_finish(ignored);
    written[key(sram_second, word + 1)] = second_value;
    while (core_cycle <= planned_at + 2) begin
      core_wait(1);
    end
    late_judge = 1'b0;

    if (waits) begin
      if (u_late.access_cycle != planned_at) begin
        fail($sformatf("%s: late reference carried W2 out in cycle %0d, planned in %0d", what,
                       u_late.access_cycle, planned_at));
      end
      if (late_ack_cycles == 0) begin
        fail($sformatf("%s: the locked reference acknowledged no earlier, so no wait was judged", what));
      end
      $display("%s: W2 acknowledged %0d clk_cfg cycles after the cycle of a store without buffer", what,
               late_ack_cycles);
    end else if (u_reference.access_cycle != first_gap) begin
      fail($sformatf("%s: W2 carried out in cycle %0d, its first gap was %0d", what, u_reference.access_cycle,
                     first_gap));
    end
    hold_off();

    store_check(sram_first, word, what);
    store_check(sram_second, word + 1, what);
  endtask

  function automatic int macro_of(input int sram);
    for (int macro = 0; macro < MACROS; macro++) begin
      if (MACRO_HALF[macro][0] == sram || MACRO_HALF[macro][1] == sram) begin
        return macro;
      end
    end
    return -1;
  endfunction

  task automatic run_second_write_waits();
    fill_set(40);
    fill_set(297);
    second_write(T0, T1, 40, "second_write_waits XA");
    second_write(T2, P0, 42, "second_write_waits YA");
    second_write(T4, T3, 44, "second_write_waits XB");
    second_write(P1, T5, 46, "second_write_waits YB");
    second_write(T0, T3, 48, "second_write_waits XA then XB");

    // the sets of the XA words
    load_set(40);
    show_load();
    load_set(297);
    show_load();
  endtask

  // ------------------------------------------------------------------------
  // Run: merge_in_write_back
  // ------------------------------------------------------------------------

  // W1 writes the low half of a macro word in the first gap of a hold of
  // loads, the write-back of that entry reads the word in the second gap
  // and W2 writes the high half in the third, the write-back's write cycle.
  // The second gap is an empty one or W2's own staging write. Then W2 is
  // moved to the second and the fourth gap as well, and every macro takes
  // the case. Both halves are read back and the two sets loaded.
  task automatic merge_case(input int macro, input int word, input int w2_gap, input bit staged,
                            input string what);
    int          low_sram;
    int          high_sram;
    logic [63:0] first_value;
    logic [63:0] second_value;
    int          gap;

    low_sram     = MACRO_HALF[macro][0];
    high_sram    = MACRO_HALF[macro][1];
    first_value  = fresh_word(low_sram);
    second_value = fresh_word(high_sram);
    if (!staged) begin
      second_value[63:32] = first_value[63:32];
    end

    hold_set(FILLER_SET);
    place_write(STAGE, first_value[63:32], what);
    place_write(store_address(low_sram, word), first_value[31:0], what);
    written[key(low_sram, word)] = first_value;
    gap = 2;
    if (staged) begin
      place_write(STAGE, second_value[63:32], what);
      gap++;
    end
    while (gap < w2_gap) begin
      empty_gap();
      gap++;
    end
    place_write(store_address(high_sram, word), second_value[31:0], what);
    written[key(high_sram, word)] = second_value;
    hold_off();

    store_check(low_sram, word, what);
    store_check(high_sram, word, what);
  endtask

  task automatic run_merge_in_write_back();
    fill_set(5);
    fill_set(261);
    fill_set(4);

    // the case as the review gives it
    merge_case(0, 5, 3, 1'b0, "merge_in_write_back XA word 5, W2 in the third gap");
    load_set(5);
    show_load();
    load_set(261);
    show_load();
    merge_case(0, 5, 3, 1'b1, "merge_in_write_back XA word 5, staged W2 in the third gap");
    load_set(5);
    show_load();
    load_set(261);
    show_load();

    // W2 one gap earlier and one later, and the other macros
    merge_case(0, 5, 2, 1'b0, "merge_in_write_back XA word 5, W2 in the second gap");
    merge_case(0, 5, 4, 1'b0, "merge_in_write_back XA word 5, W2 in the fourth gap");
    merge_case(1, 2, 3, 1'b0, "merge_in_write_back YA word 2, W2 in the third gap");
    merge_case(2, 5, 3, 1'b0, "merge_in_write_back XB word 5, W2 in the third gap");
    merge_case(3, 2, 3, 1'b0, "merge_in_write_back YB word 2, W2 in the third gap");
    load_set(5);
    show_load();
    load_set(261);
    show_load();
    load_set(4);
    show_load();
  endtask

  // ------------------------------------------------------------------------
  // Run: reset_drain
  // ------------------------------------------------------------------------

  // Four rounds each write one store word of every macro, in a hold of loads
  // of the round's set, with one staging write first so that the writes
  // follow each other with no free cycle. The order turns at each round,
  // so that every macro is once written last and once second to last. In
  // the first two rounds the synchronized core reset covers exactly the
  // two cycles after the last write's cycle, with loads still held. In the
  // other two, core_rst_n pulses in the cycle after the last write and the
  // loads stop, so that the write-backs run up to the reset.
  int reset_first  = -1;
  int reset_cycles = 0;

  always @(posedge clk_core) begin
    #(core_drive_ns);
    if (u_reference.core_rst === 1'b1) begin
      if (reset_cycles == 0) begin
        reset_first = int'(core_cycle);
      end
      reset_cycles++;
    end
  end

  task automatic run_reset_drain();
    int          sets [4] = '{21, 277, 22, 278};
    int          set;
    int          sram;
    int          macro;
    int          first_reset;
    logic [63:0] value;
    logic [31:0] ignored;
    logic [31:0] stage;
    string       what;

    foreach (sets[round]) begin
      fill_set(sets[round]);
    end
    for (int round = 0; round < 4; round++) begin
      set   = sets[round];
      what  = $sformatf("reset_drain round %0d, set %0d", round, set);
      stage = junk();
      hold_set(set);
      place_write(STAGE, stage, what);
      for (int k = 0; k < MACROS; k++) begin
        macro = (round + k) % MACROS;
        sram  = MACRO_HALF[macro][(round + macro) % 2];
        value = {stage, (sram == P0 || sram == P1) ? prior_value() : junk()};
        if (k < MACROS - 1) begin
          place_write(store_address(sram, set_word(sram, set)), value[31:0], what);
        end else begin
          reset_cycles = 0;
          reset_first  = -1;
          if (round < 2) begin
            place(1'b1, store_address(sram, set_word(sram, set)), value[31:0], ignored, -1, 1'b0, -1, what);
          end else begin
            place(1'b1, store_address(sram, set_word(sram, set)), value[31:0], ignored, -1, 1'b1, 1, what);
          end
        end
        written[key(sram, set_word(sram, set))] = value;
      end
      core_wait(30);
      hold_off();
      first_reset = int'(last_at) + (round < 2 ? 1 : 3);
      if (reset_first != first_reset || reset_cycles != 2) begin
        fail($sformatf("%s: synchronized reset in %0d cycles from cycle %0d, planned 2 from %0d", what,
                       reset_cycles, reset_first, first_reset));
      end
      for (int m = 0; m < MACROS; m++) begin
        sram = MACRO_HALF[m][(round + m) % 2];
        store_check(sram, set_word(sram, set), what);
      end
      load_set(set);
      show_load();
    end
  endtask

  // ------------------------------------------------------------------------
  // Run selection and watchdog
  // ------------------------------------------------------------------------

  function automatic void finish_run();
    $display("%s: %0d clk_core and %0d clk_cfg cycles compared, cfg_rdata in %0d, %0d cycles against the late reference",
             test_name, core_compared, cfg_compared, rdata_compared, late_compared);
    if (failures > 0 || mismatches > 0) begin
      $display("BENCH FAIL %s: %0d mismatches, %0d other failures, first: %s", test_name, mismatches, failures,
               first_failure);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endfunction

  initial begin
    #0;
    #(60.0 * 1000.0);
    fail($sformatf("watchdog: %s still running after 60 us", test_name));
    finish_run();
  end

  initial begin
    #0;
    if (sram_width != 64 && sram_width != 128) begin
      fail($sformatf("unknown sram_width %0d", sram_width));
    end
    power_on();
    case (test_name)
      "load_after_write":    run_load_after_write();
      "read_other_half":     run_read_other_half();
      "both_halves":         run_both_halves();
      "second_write_waits":  run_second_write_waits();
      "merge_in_write_back": run_merge_in_write_back();
      "reset_drain":         run_reset_drain();
      default:               fail($sformatf("unknown test %s", test_name));
    endcase
    core_wait(20);
    finish_run();
  end

endmodule
