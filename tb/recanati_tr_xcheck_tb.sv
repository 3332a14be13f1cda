// ==========================================================================
// recanati_tr_xcheck_tb.sv : four-state check of outputs after reset
// ==========================================================================

`timescale 1ns/1ps

module recanati_tr_xcheck_tb;

  localparam logic [11:0] LOOP_CTRL = 12'h800;
  localparam logic [11:0] LOCK_CTRL = 12'h801;
  localparam logic [11:0] STATUS    = 12'h803;
  localparam logic [11:0] STAGE     = 12'h808;

  localparam int SET          = 5;
  localparam int ACK_TIMEOUT  = 200;
  localparam int REPORT_LIMIT = 20;

  logic        clk_core;
  logic        clk_cfg;
  logic        core_rst_n;
  logic        cfg_rst_n;
  logic [11:0] adc_a_data;
  logic [11:0] adc_b_data;
  logic [5:0]  afe_a_gain;
  logic [5:0]  afe_a_offset;
  logic [5:0]  afe_b_gain;
  logic [5:0]  afe_b_offset;
  logic [15:0] sd_sample;
  logic [5:0]  sd_decision;
  logic [1:0]  sd_valid;
  logic        sd_lock;
  logic        fmt_read_gate;
  logic        fmt_select;
  logic [3:0]  fmt_head;
  logic [4:0]  fmt_zone;
  logic        fmt_single;
  logic        cfg_req;
  logic        cfg_write;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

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

  // ------------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------------

  real period_ns = 0.909;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_core = 1'b0;
    #0.3;
    forever begin
      #(period_ns / 2.0) clk_core = ~clk_core;
    end
  end

  // The odd phase keeps clk_cfg edges clear of clk_core edges.
  initial begin
    clk_cfg = 1'b0;
    #1.739;
    forever begin
      #2.5 clk_cfg = ~clk_cfg;
    end
  end

  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge clk_core);
    #(period_ns / 4.0);
  endtask

  // ------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------

  bit    core_judged = 0;
  bit    cfg_judged  = 0;
  int    failures    = 0;
  string phase       = "power-up";

  function automatic void fail(input string reason);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("XCHECK FAIL %0.3f ns, %s: %s", $realtime, phase, reason);
    end
  endfunction

  function automatic void known(input string port, input logic [31:0] value);
    if ($isunknown(value)) begin
      fail($sformatf("%s is %0h", port, value));
    end
  endfunction

  always @(negedge clk_core) begin
    if (core_judged) begin
      known("sd_valid",     32'(sd_valid));
      known("sd_lock",      32'(sd_lock));
      known("afe_a_gain",   32'(afe_a_gain));
      known("afe_a_offset", 32'(afe_a_offset));
      known("afe_b_gain",   32'(afe_b_gain));
      known("afe_b_offset", 32'(afe_b_offset));
      known("sd_sample",    32'(sd_sample));
      known("sd_decision",  32'(sd_decision));
      for (int lane = 0; lane < 2; lane++) begin
        if (sd_valid[lane] === 1'b0 && (sd_sample[8*lane +: 8] !== 8'h00 || sd_decision[3*lane +: 3] !== 3'b000)) begin
          fail($sformatf("lane %0d not zero while invalid: sample %h decision %b", lane,
                         sd_sample[8*lane +: 8], sd_decision[3*lane +: 3]));
        end
      end
    end
  end

  always @(negedge clk_cfg) begin
    if (cfg_judged) begin
      known("cfg_ack", 32'(cfg_ack));
      if (cfg_ack !== 1'b1 && cfg_rdata !== 32'h0) begin
        fail($sformatf("cfg_rdata %h while cfg_ack is %b", cfg_rdata, cfg_ack));
      end
    end
  end

  // ------------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------------

  logic [31:0] noise = 32'h1d87_2b41;

  always @(posedge clk_core) begin
    #(period_ns / 4.0);
    noise      = {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
    adc_a_data <= noise[11:0];
    adc_b_data <= noise[27:16];
  end

  // A register access cut short by a configuration reset returns 0 in
  // completed, and the caller repeats it.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] result, output bit completed);
    int waited;
    @(negedge clk_cfg);
    cfg_req   = 1'b1;
    cfg_write = write;
    cfg_addr  = address;
    cfg_wdata = data;
    waited    = 0;
    do begin
      @(negedge clk_cfg);
      waited++;
    end while (cfg_ack !== 1'b1 && cfg_rst_n === 1'b1 && waited < ACK_TIMEOUT);
    completed = cfg_ack === 1'b1;
    result    = cfg_rdata;
    if (waited >= ACK_TIMEOUT) begin
      fail($sformatf("no cfg_ack for address %h", address));
    end
    cfg_req = 1'b0;
    waited  = 0;
    while (cfg_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
      @(negedge clk_cfg);
      waited++;
    end
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit          completed;
    do begin
      access(1'b1, address, data, ignored, completed);
      wait (cfg_rst_n === 1'b1);
    end while (!completed);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit completed;
    do begin
      access(1'b0, address, 32'h0, data, completed);
      wait (cfg_rst_n === 1'b1);
    end while (!completed);
    known($sformatf("cfg_rdata of %h", address), data);
  endtask

  // Every word that a load of SET reads, in all eight SRAMs.
  task automatic write_set();
    int word;
    for (int sram = 0; sram < 8; sram++) begin
      word = (sram == 0 || sram == 1 || sram == 3 || sram == 4) ? SET : SET / 2;
      reg_write(STAGE, 32'h0310_2c25 + 32'(sram));
      reg_write({1'b0, 3'(sram), 8'(word)}, 32'h0120_0b40 + 32'(sram << 8));
    end
  endtask

  task automatic load_set();
    core_wait(1);
    fmt_select = 1'b1;
    fmt_head   = 4'(SET >> 5);
    fmt_zone   = 5'(SET);
    core_wait(1);
    fmt_select = 1'b0;
  endtask

  task automatic read_for(input int cycles);
    core_wait(1);
    fmt_read_gate = 1'b1;
    core_wait(cycles);
    fmt_read_gate = 1'b0;
  endtask

  // ------------------------------------------------------------------------
  // Cases
  // ------------------------------------------------------------------------

  logic [31:0] value;

  initial begin
    core_rst_n    = 1'b1;
    cfg_rst_n     = 1'b1;
    fmt_read_gate = 1'b0;
    fmt_select    = 1'b0;
    fmt_head      = '0;
    fmt_zone      = '0;
    fmt_single    = 1'b0;
    cfg_req       = 1'b0;
    cfg_write     = 1'b0;
    cfg_addr      = '0;
    cfg_wdata     = '0;
    scan_en       = 1'b0;
    scan_in       = '0;

    // Both resets from power-up, read gate low throughout
    #1.1;
    core_rst_n = 1'b0;
    cfg_rst_n  = 1'b0;
    fork
      begin
        repeat (6) @(posedge clk_core);
        core_judged = 1'b1;
      end
      begin
        repeat (6) @(posedge clk_cfg);
        cfg_judged = 1'b1;
      end
    join
    @(negedge clk_cfg);
    cfg_rst_n = 1'b1;
    core_wait(3);
    core_rst_n = 1'b1;
    core_wait(200);
    reg_read(STATUS, value);
    reg_read(LOOP_CTRL, value);

    // Set load and a short read
    phase = "set load and read";
    write_set();
    load_set();
    core_wait(10);
    fmt_single = 1'b1;
    load_set();
    fmt_single = 1'b0;
    read_for(80);
    core_wait(40);
    fmt_single = 1'b1;
    read_for(60);
    fmt_single = 1'b0;
    core_wait(40);

    // Core reset alone, mid-read with an access waiting at the core
    phase = "core reset";
    fork
      read_for(120);
      begin
        core_wait(40);
        fork
          reg_read(LOOP_CTRL, value);
          begin
            #3.1;
            core_rst_n = 1'b0;
            core_wait(8);
            core_rst_n = 1'b1;
          end
        join
      end
    join
    core_wait(40);

    // Configuration reset alone, mid-access and mid-read
    phase = "configuration reset";
    fork
      read_for(200);
      begin
        core_wait(30);
        fork
          reg_write(LOCK_CTRL, 32'h5);
          begin
            @(posedge clk_cfg);
            #1.2;
            cfg_rst_n = 1'b0;
            repeat (3) @(posedge clk_cfg);
            #1.2;
            cfg_rst_n = 1'b1;
          end
        join
        reg_read(LOCK_CTRL, value);
        if (value !== 32'h5) begin
          fail($sformatf("LOCK_CTRL reads %h after the repeated write", value));
        end
      end
    join
    core_wait(40);

    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d", failures);
      $error("%0d unknown or nonzero outputs", failures);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("XCHECK FAIL watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
