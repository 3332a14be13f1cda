// ==========================================================================
// recanati_tr.sv : Recanati-TR timing recovery top
// ==========================================================================

module recanati_tr #(
  parameter int EQ_TAPS = 12
) (
  input  logic        clk_core,
  input  logic        clk_cfg,
  input  logic        core_rst_n,
  input  logic        cfg_rst_n,

  input  logic [11:0] adc_a_data,
  input  logic [11:0] adc_b_data,
  output logic [5:0]  afe_a_gain,
  output logic [5:0]  afe_a_offset,
  output logic [5:0]  afe_b_gain,
  output logic [5:0]  afe_b_offset,

  output logic [15:0] sd_sample,
  output logic [5:0]  sd_decision,
  output logic [1:0]  sd_valid,
  output logic        sd_lock,

  input  logic        fmt_read_gate,
  input  logic        fmt_select,
  input  logic [3:0]  fmt_head,
  input  logic [4:0]  fmt_zone,
  input  logic        fmt_single,

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Clocks and resets
  logic        core_rst;
  logic        cfg_rst;
  logic        clk_read_a;
  logic        clk_read_b;
  logic        clk_loop;
  logic        clk_store;

  // Read control
  logic        rg;
  logic        single_q;
  logic        start;
  logic        sym0;
  logic        active;
  logic        active_next;
  logic        held_single;
  logic        held_single_next;
  logic [1:0]  valid6;

  // Set load
  logic        sel_q;
  logic        load_next;
  logic        load;
  logic        load_single;
  logic [95:0] tap_word_a;
  logic [95:0] tap_word_b;
  logic [11:0] freq_a;
  logic [11:0] freq_b;
  logic [7:0]  skew_a_prior;
  logic [7:0]  skew_b_prior;

  // Register port
  logic        req_level;
  logic        core_ack;
  logic [63:0] core_rdata;
  logic        held_write;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;
  logic [31:0] stage_q;
  logic        access_wait;
  logic        store_wait;
  logic        store_drain;
  logic        store_full;
  logic        fw_access;
  logic        fw_write;
  logic [2:0]  fw_index;
  logic [7:0]  fw_word;
  logic [63:0] fw_wdata;
  logic [63:0] fw_rdata;
  logic [3:0]  kp;
  logic [3:0]  ki;
  logic [3:0]  ks;
  logic [3:0]  lock_w;
  logic [15:0] thr_on;
  logic [15:0] thr_off;
  logic        overrun_clear;
  logic        lock_lost_clear;
  logic        lock_loss_clear;
  logic        unlocked_read_clear;
  logic        skew_hold;

  // Data path and loops
  logic [19:0] psum_a0;
  logic [19:0] psum_a1;
  logic [19:0] psum_b0;
  logic [19:0] psum_b1;
  logic [7:0]  z0;
  logic [7:0]  z1;
  logic [7:0]  pa0;
  logic [7:0]  pa1;
  logic [7:0]  pb0;
  logic [7:0]  pb1;
  logic [11:0] te_j;
  logic [11:0] te_a;
  logic [11:0] te_b;
  logic [7:0]  se;
  logic        te_valid;
  logic [1:0]  nco_w_a;
  logic [19:0] nco_phi_a;
  logic        nco_one_a;
  logic [1:0]  nco_w_b;
  logic [19:0] nco_phi_b;
  logic        nco_one_b;
  logic [17:0] skew_a;
  logic [17:0] skew_b;
  logic [23:0] integ;
  logic        lock;
  logic        overrun;
  logic        lock_lost;
  logic [7:0]  lock_loss_count;
  logic        unlocked_read;

  // --------------------------------------------------------------------------
  // Clocks, resets and root gates
  // --------------------------------------------------------------------------

  rtr_clock_ctrl u_clocks (
    .clk_core         (clk_core),
    .clk_cfg          (clk_cfg),
    .core_rst_n       (core_rst_n),
    .cfg_rst_n        (cfg_rst_n),
    .scan_en          (scan_en),
    .active_next      (active_next),
    .held_single_next (held_single_next),
    .load_next        (load_next),
    .access_wait      (access_wait),
    .store_wait       (store_wait),
    .store_drain      (store_drain),
    .sel              (sel_q),
    .core_rst         (core_rst),
    .cfg_rst          (cfg_rst),
    .clk_read_a       (clk_read_a),
    .clk_read_b       (clk_read_b),
    .clk_loop         (clk_loop),
    .clk_store        (clk_store)
  );

  // --------------------------------------------------------------------------
  // Read control
  // --------------------------------------------------------------------------

  rtr_read_ctrl #(
    .EQ_TAPS (EQ_TAPS)
  ) u_read_ctrl (
    .clk              (clk_core),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .fmt_read_gate    (fmt_read_gate),
    .fmt_single       (fmt_single),
    .nco_one          (nco_one_a),
    .rg               (rg),
    .single_q         (single_q),
    .start            (start),
    .sym0             (sym0),
    .active           (active),
    .active_next      (active_next),
    .held_single      (held_single),
    .held_single_next (held_single_next),
    .valid6           (valid6)
  );

  // --------------------------------------------------------------------------
  // Readers
  // --------------------------------------------------------------------------

  rtr_reader #(
    .EQ_TAPS (EQ_TAPS)
  ) u_read_a (
    .clk      (clk_read_a),
    .scan_en  (scan_en),
    .rst      (core_rst),
    .advance  (active),
    .adc_data (adc_a_data),
    .sym0     (sym0),
    .one0     (nco_one_a),
    .nco_w    (nco_w_a),
    .nco_phi  (nco_phi_a),
    .skew     (skew_a),
    .tap_load (load),
    .tap_word (tap_word_a),
    .psum0    (psum_a0),
    .psum1    (psum_a1)
  );

  rtr_reader #(
    .EQ_TAPS (EQ_TAPS)
  ) u_read_b (
    .clk      (clk_read_b),
    .scan_en  (scan_en),
    .rst      (core_rst),
    .advance  (active),
    .adc_data (adc_b_data),
    .sym0     (sym0),
    .one0     (nco_one_b),
    .nco_w    (nco_w_b),
    .nco_phi  (nco_phi_b),
    .skew     (skew_b),
    .tap_load (load),
    .tap_word (tap_word_b),
    .psum0    (psum_b0),
    .psum1    (psum_b1)
  );

  // --------------------------------------------------------------------------
  // Joint sum and detector
  // --------------------------------------------------------------------------

  rtr_joint u_joint (
    .clk         (clk_loop),
    .scan_en     (scan_en),
    .held_single (held_single),
    .psum_a0     (psum_a0),
    .psum_a1     (psum_a1),
    .psum_b0     (psum_b0),
    .psum_b1     (psum_b1),
    .z0          (z0),
    .z1          (z1),
    .pa0         (pa0),
    .pa1         (pa1),
    .pb0         (pb0),
    .pb1         (pb1)
  );

  rtr_detector u_detector (
    .clk         (clk_loop),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .held_single (held_single),
    .hist_clear  (start),
    .valid6      (valid6),
    .z0          (z0),
    .z1          (z1),
    .pa0         (pa0),
    .pa1         (pa1),
    .pb0         (pb0),
    .pb1         (pb1),
    .sd_sample   (sd_sample),
    .sd_decision (sd_decision),
    .sd_valid    (sd_valid),
    .te_j        (te_j),
    .te_a        (te_a),
    .te_b        (te_b),
    .se          (se),
    .te_valid    (te_valid)
  );

  // --------------------------------------------------------------------------
  // Loops
  // --------------------------------------------------------------------------

  rtr_loop u_loop (
    .clk           (clk_loop),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .te_j          (te_j),
    .te_a          (te_a),
    .te_b          (te_b),
    .se            (se),
    .te_valid      (te_valid),
    .kp            (kp),
    .ki            (ki),
    .ks            (ks),
    .lock_w        (lock_w),
    .thr_on        (thr_on),
    .thr_off       (thr_off),
    .held_single   (held_single),
    .rg            (rg),
    .start         (start),
    .load          (load),
    .load_single   (load_single),
    .freq_a        (freq_a),
    .freq_b        (freq_b),
    .skew_a_prior  (skew_a_prior),
    .skew_b_prior  (skew_b_prior),
    .overrun_clear   (overrun_clear),
    .lock_lost_clear (lock_lost_clear),
    .lock_loss_clear (lock_loss_clear),
    .unlocked_read_clear (unlocked_read_clear),
    .skew_hold       (skew_hold),
    .nco_w_a       (nco_w_a),
    .nco_phi_a     (nco_phi_a),
    .nco_one_a     (nco_one_a),
    .nco_w_b       (nco_w_b),
    .nco_phi_b     (nco_phi_b),
    .nco_one_b     (nco_one_b),
    .skew_a        (skew_a),
    .skew_b        (skew_b),
    .integ         (integ),
    .lock            (lock),
    .overrun         (overrun),
    .lock_lost       (lock_lost),
    .lock_loss_count (lock_loss_count),
    .unlocked_read   (unlocked_read)
  );

  assign sd_lock = lock;

  // --------------------------------------------------------------------------
  // Store
  // --------------------------------------------------------------------------

  rtr_store u_store (
    .clk          (clk_core),
    .clk_store    (clk_store),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .fmt_select   (fmt_select),
    .fmt_head     (fmt_head),
    .fmt_zone     (fmt_zone),
    .rg           (rg),
    .held_single  (held_single),
    .single_q     (single_q),
    .store_wait   (store_wait),
    .fw_access    (fw_access),
    .fw_write     (fw_write),
    .fw_index     (fw_index),
    .fw_word      (fw_word),
    .fw_wdata     (fw_wdata),
    .fw_rdata     (fw_rdata),
    .sel_q        (sel_q),
    .load_next    (load_next),
    .load         (load),
    .load_single  (load_single),
    .tap_word_a   (tap_word_a),
    .tap_word_b   (tap_word_b),
    .freq_a       (freq_a),
    .freq_b       (freq_b),
    .skew_a_prior (skew_a_prior),
    .skew_b_prior (skew_b_prior),
    .afe_a_gain   (afe_a_gain),
    .afe_a_offset (afe_a_offset),
    .afe_b_gain   (afe_b_gain),
    .afe_b_offset (afe_b_offset),
    .store_drain  (store_drain),
    .store_full   (store_full)
  );

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------

  rtr_regport_cfg u_regport (
    .clk        (clk_cfg),
    .rst        (cfg_rst),
    .scan_en    (scan_en),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .core_ack   (core_ack),
    .core_rdata (core_rdata),
    .req_level  (req_level),
    .held_write (held_write),
    .held_addr  (held_addr),
    .held_wdata (held_wdata),
    .stage_q    (stage_q)
  );

  rtr_regport_core u_regcore (
    .clk           (clk_core),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .req_level     (req_level),
    .held_write    (held_write),
    .held_addr     (held_addr),
    .held_wdata    (held_wdata),
    .stage_q       (stage_q),
    .core_ack      (core_ack),
    .core_rdata    (core_rdata),
    .sel_q         (sel_q),
    .access_wait   (access_wait),
    .store_wait    (store_wait),
    .store_full    (store_full),
    .fw_access     (fw_access),
    .fw_write      (fw_write),
    .fw_index      (fw_index),
    .fw_word       (fw_word),
    .fw_wdata      (fw_wdata),
    .fw_rdata      (fw_rdata),
    .rg            (rg),
    .held_single   (held_single),
    .lock          (lock),
    .overrun         (overrun),
    .lock_lost       (lock_lost),
    .lock_loss_count (lock_loss_count),
    .unlocked_read   (unlocked_read),
    .nco_w         (nco_w_a),
    .nco_phi       (nco_phi_a),
    .nco_one       (nco_one_a),
    .integ         (integ),
    .skew_a        (skew_a),
    .skew_b        (skew_b),
    .kp            (kp),
    .ki            (ki),
    .ks            (ks),
    .lock_w        (lock_w),
    .thr_on        (thr_on),
    .thr_off       (thr_off),
    .overrun_clear   (overrun_clear),
    .lock_lost_clear (lock_lost_clear),
    .lock_loss_clear (lock_loss_clear),
    .unlocked_read_clear (unlocked_read_clear),
    .skew_hold       (skew_hold)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // The chains are stitched after global placement, which connects
  // scan_in and replaces these ties.
  assign scan_out = 8'd0;

endmodule
