// ==========================================================================
// recanati_tr_xcheck_store_tb.sv : four-state check of a store write cut by reset
// ==========================================================================

`timescale 1ns/1ps

module recanati_tr_xcheck_store_tb;

  localparam logic [11:0] STAGE = 12'h808;
  localparam logic [11:0] FREQ  = 12'h804;

  localparam int SET          = 5;
  localparam int ACK_TIMEOUT  = 200;
  localparam int REPORT_LIMIT = 20;

  // New prior of SET (gain 0x2d, offset 0x13, skew 0, frequency 3). SET is
  // odd, so its prior is the high half of its word.
  localparam logic [31:0] PRIOR = {12'd3, 8'd0, 6'h13, 6'h2d};
  localparam logic [31:0] EVEN  = 32'h0120_0b46;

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

  task automatic request(input bit write, input logic [11:0] address, input logic [31:0] data);
    @(negedge clk_cfg);
    cfg_req   = 1'b1;
    cfg_write = write;
    cfg_addr  = address;
    cfg_wdata = data;
  endtask

  task automatic complete(output logic [31:0] result);
    int waited;
    waited = 0;
    while (cfg_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
      @(negedge clk_cfg);
      waited++;
    end
    if (waited >= ACK_TIMEOUT) begin
      fail($sformatf("no cfg_ack for address %h", cfg_addr));
    end
    result  = cfg_rdata;
    cfg_req = 1'b0;
    waited  = 0;
    while (cfg_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
      @(negedge clk_cfg);
      waited++;
    end
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    request(1'b1, address, data);
    complete(ignored);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    request(1'b0, address, 32'h0);
    complete(data);
    known($sformatf("cfg_rdata of %h", address), data);
  endtask

  // Every word that a load of SET reads, in all eight store indexes.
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
  // Store write, then a core reset of two cycles
  // ------------------------------------------------------------------------

  // Loads of SET fill every cycle while the write's request crosses, so the
  // write waits. sel_q is then low in one cycle c, which carries the write
  // out, and core_rst_n pulses within cycle c - 1, so that the synchronized
  // reset covers exactly c + 1 and c + 2. The write holds the prior of SET
  // (store index 6), so the load after the reset shows it on afe_a_*.
  task automatic write_then_reset(input int sram, input logic [7:0] word, input logic [63:0] value);
    logic [31:0] ignored;
    reg_write(STAGE, value[63:32]);
    core_wait(1);
    fmt_select = 1'b1;
    request(1'b1, {1'b0, 3'(sram), word}, value[31:0]);
    @(posedge clk_cfg);
    core_wait(8);
    fmt_select = 1'b0;
    core_rst_n = 1'b0;
    #(period_ns / 4.0);
    core_rst_n = 1'b1;
    core_wait(1);
    fmt_select = 1'b1;
    core_wait(12);
    fmt_select = 1'b0;
    complete(ignored);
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
    fmt_head      = 4'(SET >> 5);
    fmt_zone      = 5'(SET);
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
    core_wait(40);

    phase = "set written and loaded";
    write_set();
    load_set();
    core_wait(10);

    // The prior's write, the reset in the next cycle, then loads of it
    phase = "store write and core reset";
    write_then_reset(6, 8'(SET / 2), {PRIOR, EVEN});
    core_wait(4);
    if (afe_a_gain !== PRIOR[5:0] || afe_a_offset !== PRIOR[11:6]) begin
      fail($sformatf("load after the reset gives gain %h offset %h, written %h %h", afe_a_gain, afe_a_offset,
                     PRIOR[5:0], PRIOR[11:6]));
    end

    phase = "after the reset";
    load_set();
    core_wait(4);
    if (afe_a_gain !== PRIOR[5:0] || afe_a_offset !== PRIOR[11:6]) begin
      fail($sformatf("second load gives gain %h offset %h, written %h %h", afe_a_gain, afe_a_offset,
                     PRIOR[5:0], PRIOR[11:6]));
    end
    reg_read(FREQ, value);
    reg_read({1'b0, 3'd6, 8'(SET / 2)}, value);
    if (value !== EVEN) begin
      fail($sformatf("store index 6 word %0d reads %h in its low half, written %h", SET / 2, value, EVEN));
    end
    reg_read(STAGE, value);
    if (value !== PRIOR) begin
      fail($sformatf("store index 6 word %0d reads %h in its high half, written %h", SET / 2, value, PRIOR));
    end
    read_for(80);
    core_wait(40);

    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d", failures);
      $error("%0d unknown or wrong outputs", failures);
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
