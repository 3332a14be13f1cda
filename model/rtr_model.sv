// ==========================================================================
// rtr_model.sv : cycle-accurate reference model of Recanati-TR
// ==========================================================================

module rtr_model #(
  parameter int EQ_TAPS    = 12,
  parameter int LOOP_DELAY = 12
) (
  input  logic        clk_core,
  input  logic        clk_cfg,
  input  logic        core_rst_n,
  input  logic        cfg_rst_n,
  input  logic [11:0] adc_a_data,
  input  logic [11:0] adc_b_data,
  input  logic        fmt_read_gate,
  input  logic        fmt_select,
  input  logic [3:0]  fmt_head,
  input  logic [4:0]  fmt_zone,
  input  logic        fmt_single,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,

  output logic [5:0]  exp_afe_a_gain,
  output logic [5:0]  exp_afe_a_offset,
  output logic [5:0]  exp_afe_b_gain,
  output logic [5:0]  exp_afe_b_offset,
  output logic [15:0] exp_sd_sample,
  output logic [5:0]  exp_sd_decision,
  output logic [1:0]  exp_sd_valid,
  output logic        exp_sd_lock,
  output logic        exp_cfg_ack,
  output logic [31:0] exp_cfg_rdata,
  output logic [7:0]  exp_scan_out,

  // Low while exp_cfg_rdata carries never-written state: a STAGE read before
  // any STAGE write or store read, or a store half never written. The design
  // shows whatever its flops hold there, so the bench must skip the compare.
  output logic        exp_defined,

  output logic [1:0]  obs_lookback_a,
  output logic [1:0]  obs_lookback_b,
  output logic [1:0]  obs_w,
  output logic        obs_one,
  output logic [19:0] obs_phi,
  output logic [17:0] obs_skew_a,
  output logic [17:0] obs_skew_b,
  output logic [23:0] obs_integ,
  output logic [31:0] obs_symbols
);

  // ------------------------------------------------------------------------
  // Constants
  // ------------------------------------------------------------------------

  localparam int TAPS       = EQ_TAPS;
  localparam int FILL       = EQ_TAPS + 6;
  localparam int EXTRA      = LOOP_DELAY - 12;
  localparam int ONE_SAMPLE = 1 << 20;
  localparam int SKEW_MIN   = -65536;
  localparam int SKEW_MAX   = 65535;

  localparam logic [11:0] ADDR_LOOP_CTRL = 12'h800;
  localparam logic [11:0] ADDR_LOCK_CTRL = 12'h801;
  localparam logic [11:0] ADDR_LOCK_THR  = 12'h802;
  localparam logic [11:0] ADDR_STATUS    = 12'h803;
  localparam logic [11:0] ADDR_FREQ      = 12'h804;
  localparam logic [11:0] ADDR_SKEW_A    = 12'h805;
  localparam logic [11:0] ADDR_SKEW_B    = 12'h806;
  localparam logic [11:0] ADDR_PHASE     = 12'h807;
  localparam logic [11:0] ADDR_STAGE     = 12'h808;
  localparam logic [11:0] ADDR_LOCK_LOSS = 12'h809;

  // error term index
  localparam int JOINT    = 0;
  localparam int READER_A = 1;
  localparam int READER_B = 2;

  // ------------------------------------------------------------------------
  // Arithmetic
  // ------------------------------------------------------------------------

  function automatic int sext(input logic [31:0] value, input int width);
    int word;
    word = value << (32 - width);
    return word >>> (32 - width);
  endfunction

  function automatic int saturate(input int value, input int width);
    int top;
    top = (1 << (width - 1)) - 1;
    if (value > top) return top;
    if (value < -top - 1) return -top - 1;
    return value;
  endfunction

  // round half up at bit shift, then limit to 8 bits
  function automatic int round_sat8(input int value, input int shift);
    return saturate((value + (1 << (shift - 1))) >>> shift, 8);
  endfunction

  function automatic int clamp(input int value, input int low, input int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int magnitude(input int value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic int slice(input int z);
    if (z < -48) return -2;
    if (z < -16) return -1;
    if (z < 16) return 0;
    if (z < 48) return 1;
    return 2;
  endfunction

  function automatic int coefficient(input int phase, input int tap);
    logic [31:0] row;
    row = rtr_interp_pkg::coef_row(phase[4:0]);
    return sext(row >> (8 * tap), 8);
  endfunction

  // position in phase steps of 1/32 sample
  function automatic int position(input int window, input int phase, input int skew);
    return (window * ONE_SAMPLE + phase + 32 * skew) >>> 15;
  endfunction

  function automatic int lookback(input int window, input int phase, input int skew);
    return (3 + (position(window, phase, skew) >>> 5)) >>> 1;
  endfunction

  function automatic void nco_step(
    input  int window,
    input  int phase,
    input  int freq,
    input  int pterm,
    output int window_next,
    output int phase_next,
    output bit one_next,
    output bit overrun,
    output bit clamped
  );
    int start;
    int raw;

    start     = window * ONE_SAMPLE + phase;
    raw       = start - 2 * freq - pterm;
    one_next  = 0;
    overrun   = 0;
    clamped   = 0;

    if ((raw >>> 20) == -2) begin
      raw         = start - freq - pterm + ONE_SAMPLE;
      window_next = raw >>> 20;
      phase_next  = raw & (ONE_SAMPLE - 1);
      one_next    = 1;
      if (window_next == -2) begin
        window_next = -1;
        phase_next  = 0;
        clamped     = 1;
      end
    end else if ((raw >>> 20) == 2) begin
      window_next = 1;
      phase_next  = ONE_SAMPLE - 1;
      overrun     = 1;
    end else begin
      window_next = raw >>> 20;
      phase_next  = raw & (ONE_SAMPLE - 1);
    end
  endfunction

  function automatic void skew_step(
    input  int skew_a,
    input  int skew_b,
    input  int step,
    output int skew_a_next,
    output int skew_b_next
  );
    int low;
    int high;
    int move;

    low  = SKEW_MIN - skew_a;
    if (skew_b - SKEW_MAX > low) low = skew_b - SKEW_MAX;
    high = SKEW_MAX - skew_a;
    if (skew_b - SKEW_MIN < high) high = skew_b - SKEW_MIN;
    move = clamp(step, low, high);

    skew_a_next = skew_a + move;
    skew_b_next = skew_b - move;
  endfunction

  // ------------------------------------------------------------------------
  // State
  // ------------------------------------------------------------------------

  // reset synchronizers
  logic [1:0]  core_release;
  logic [1:0]  core_align;
  logic [1:0]  cfg_release;
  logic [1:0]  cfg_align;
  logic        core_rst;
  logic        cfg_rst;

  // stage 0 and sample history, index 0 is the ADC input register
  logic [11:0] pairs [2][6];
  int          pair_tag [6];
  logic        rg;
  logic        rg_prev;
  logic        single_q;
  logic        sel_q;
  logic [8:0]  set_q;

  // read control
  logic        held_single;
  int          fill;
  int          read_count;

  // stage 1
  int          window1 [2][5];
  int          coef1 [2][4];
  bit          carry1 [2];
  bit          valid1 [2];
  bit          clean1 [2][2];
  int          tag1;

  // stage 2
  int          product2 [2][2][4];
  bit          carry2 [2];
  bit          valid2 [2];
  bit          clean2 [2][2];
  int          tag2;

  // stage 3
  int          y3 [2][2];
  bit          carry3 [2];
  bit          valid3 [2];
  bit          clean3 [2][2];
  int          tag3;

  // equalizer delay line, newest first
  int          line [2][12];
  bit          line_clean [2][12];
  int          line_tag [2][12];

  // stage 4
  int          product4 [2][2][12];
  bit          valid4 [2];

  // stage 5
  int          partial5 [2][2];
  bit          valid5 [2];

  // stage 6
  int          z6 [2];
  int          part_a6 [2];
  int          part_b6 [2];
  bit          valid6 [2];

  // stage 7
  int          error7 [3][2];
  int          slice_error7 [2];
  bit          valid7 [2];
  int          hist_z;
  int          hist_d;
  int          hist_a;
  int          hist_b;

  // stage 8, then the extra delay stages
  int          te [EXTRA+1][3];
  int          se [EXTRA+1];
  bit          any_valid [EXTRA+1];

  // loop, skews, lock, NCO
  int          pterm;
  int          integ;
  int          skew [2];
  int          skew_sum;
  logic        lock;
  int          lock_count;
  int          lock_acc;
  int          nco_w;
  int          nco_phi;
  logic        nco_one;

  // acquisition step
  localparam int STEP_WINDOWS = 2;
  localparam int STEP_LIMIT   = 8;
  localparam int HOLDOFF      = 15;
  localparam int HALF_SAMPLE  = 1 << 19;
  localparam int ACQ_LENGTH   = 64;
  localparam int ACQ_HIGH     = 768;
  localparam int ACQ_LOW      = 384;
  int          acq_count;
  int          acq_acc;
  bit          acq_high;
  bit          acquired;
  int          high_windows;
  int          steps_taken;
  int          holdoff;

  // control registers
  logic [12:0] loop_ctrl;
  logic [3:0]  lock_ctrl;
  logic [31:0] lock_thr;
  logic        overrun_seen;
  logic        lock_lost;
  logic [7:0]  loss_count;
  logic        unlocked_end;
  logic        unlocked_read;

  // taps and set load
  int          taps [2][12];
  logic        load_pending;
  logic        load_single;
  logic        load_upper;
  logic [63:0] load_word [6];

  // store, with a written flag for each half word
  logic [63:0] store [8][256];
  bit          written_low [8][256];
  bit          written_high [8][256];

  // register port, core side
  logic        req_meta;
  logic        req_sync;
  logic        core_ack;
  logic        core_busy;
  logic [63:0] core_word;
  bit          core_word_low_ok;
  bit          core_word_high_ok;

  // register port, clk_cfg side
  logic        req_level;
  logic        ack_meta;
  logic        ack_sync;
  logic [11:0] held_addr;
  logic        held_write;
  logic [31:0] held_wdata;
  logic [31:0] held_high;
  bit          held_high_ok;
  logic [31:0] staging;
  bit          staging_ok;

  // checks
  longint      core_cycle;
  longint      last_instant;
  bit          have_last;
  longint      step_applied;
  int          symbols_in;
  int          symbols_in_delay [6];
  int          symbols_out;

  // lock-loss probes for the bench: loss counts by cause, the core cycle
  // of the last loss and of the last access, and cycles since each reset
  int          loss_events;
  int          overrun_losses;
  int          double_losses;
  longint      loss_cycle;
  longint      access_cycle;
  int          core_since_reset;
  int          access_since_reset;
  int          cfg_since_reset;
  int          accept_since_reset;

  initial begin
    core_release = 2'b00;
    core_align   = 2'b11;
    cfg_release  = 2'b00;
    cfg_align    = 2'b11;
    foreach (pairs[r, k]) pairs[r][k] = '0;
    foreach (pair_tag[k]) pair_tag[k] = -1;
    foreach (line[r, k]) begin
      line[r][k]       = 0;
      line_clean[r][k] = 0;
      line_tag[r][k]   = -1;
    end
    foreach (store[m, w]) begin
      store[m][w]        = '0;
      written_low[m][w]  = 0;
      written_high[m][w] = 0;
    end
    core_ack          = 0;
    core_word         = '0;
    core_word_low_ok  = 0;
    core_word_high_ok = 0;
    req_meta          = 0;
    req_sync          = 0;
    ack_meta          = 0;
    ack_sync          = 0;
    held_addr         = '0;
    held_write        = 0;
    held_wdata        = '0;
    held_high         = '0;
    held_high_ok      = 0;
    staging           = '0;
    staging_ok        = 0;
    core_cycle        = 0;

    loss_events        = 0;
    overrun_losses     = 0;
    double_losses      = 0;
    loss_cycle         = -1;
    access_cycle       = -1;
    core_since_reset   = 0;
    access_since_reset = -1;
    cfg_since_reset    = 0;
    accept_since_reset = -1;
  end

  assign core_rst     = core_align[1];
  assign cfg_rst      = cfg_align[1];
  assign exp_sd_lock  = lock;
  assign exp_scan_out = 8'h00;

  // ------------------------------------------------------------------------
  // Reset synchronizers
  // ------------------------------------------------------------------------

  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_release <= 2'b00;
    end else begin
      core_release <= {core_release[0], 1'b1};
    end
  end

  always @(posedge clk_cfg or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      cfg_release <= 2'b00;
    end else begin
      cfg_release <= {cfg_release[0], 1'b1};
    end
  end

  // ------------------------------------------------------------------------
  // clk_core domain
  // ------------------------------------------------------------------------

  function automatic int sample(input int reader, input int index);
    logic [11:0] pair;
    pair = pairs[reader][index / 2];
    return (index % 2 == 0) ? sext(32'(pair[11:6]), 6) : sext(32'(pair[5:0]), 6);
  endfunction

  always @(posedge clk_core) begin : core_domain
    bit          read_start;
    bit          carries;
    bit          pair_valid;
    bit          lane_carry [2];
    int          tag0;
    int          tags [6];
    int          offset;
    int          phase;
    int          sum;
    bit          clean;
    int          run [13];
    bit          run_clean [13];
    int          run_tag [13];
    int          shift;
    int          single_scale;
    int          z;
    int          d;
    int          prev_z;
    int          prev_d;
    int          prev_a;
    int          prev_b;
    int          te_joint;
    int          te_a;
    int          te_b;
    int          window_next;
    int          phase_next;
    bit          one_next;
    bit          overrun;
    bit          clamped;
    bit          window_end;
    bit          acq_end;
    int          acq_sum;
    bit          high_window_end;
    bit          half_step;
    bit          window_drop;
    bit          loss;
    int          lock_sum;
    logic        lock_next;
    int          skew_next [2];
    int          integ_next;
    int          start_now;
    int          step_now;
    longint      instant;
    longint      expected;
    longint      last_next;
    bit          have_next;
    bit          first;
    int          symbols_new;
    bit          access;
    bit          access_done;
    bit          store_access;
    logic [2:0]  macro;
    logic [7:0]  word;
    logic [31:0] read_value;
    logic [31:0] half;
    int          freq_a;
    int          freq_b;

    core_cycle <= core_cycle + 1;

    // reset and request synchronizers
    core_align <= {core_align[0], ~core_release[1]};
    req_meta   <= req_level;
    req_sync   <= req_meta;

    // ---- stage 0 ---------------------------------------------------------

    read_start    = rg && !rg_prev;
    carries       = rg && !read_start;
    pair_valid    = carries && (fill >= FILL);
    lane_carry[0] = carries && !nco_one;
    lane_carry[1] = carries;
    tag0          = !rg ? -1 : read_start ? read_count + 1 : read_count;
    tags          = pair_tag;
    tags[0]       = tag0;

    // port registers
    pairs[0][0] <= adc_a_data;
    pairs[1][0] <= adc_b_data;
    rg          <= fmt_read_gate;
    rg_prev     <= rg;
    single_q    <= fmt_single;
    sel_q       <= fmt_select;
    set_q       <= {fmt_head, fmt_zone};

    // sample history
    for (int r = 0; r < 2; r++) begin
      for (int k = 1; k < 6; k++) pairs[r][k] <= pairs[r][k-1];
    end
    pair_tag[1] <= tag0;
    for (int k = 2; k < 6; k++) pair_tag[k] <= pair_tag[k-1];

    // read start and fill count
    if (read_start) begin
      held_single <= single_q;
      fill        <= 1;
      read_count  <= read_count + 1;
    end else if (rg && fill < FILL) begin
      fill <= fill + 1;
    end

    // ---- stage 1: window and coefficients --------------------------------

    for (int r = 0; r < 2; r++) begin
      offset = position(nco_w, nco_phi, skew[r]) >>> 5;
      phase  = position(nco_w, nco_phi, skew[r]) & 31;
      for (int k = 0; k < 5; k++) window1[r][k] <= sample(r, 3 + offset + k);
      for (int i = 0; i < 4; i++) coef1[r][i] <= coefficient(phase, i);

      // lane j reads h(4 - j + offset) to h(7 - j + offset)
      for (int j = 0; j < 2; j++) begin
        clean = (tag0 >= 0);
        for (int i = 0; i < 4; i++) begin
          if (tags[(4 - j + offset + i) / 2] != tag0) clean = 0;
        end
        clean1[r][j] <= clean;
      end
    end
    for (int j = 0; j < 2; j++) begin
      carry1[j] <= lane_carry[j];
      valid1[j] <= lane_carry[j] && pair_valid;
    end
    tag1 <= tag0;

    // ---- stage 2: interpolator products ----------------------------------

    for (int r = 0; r < 2; r++) begin
      for (int j = 0; j < 2; j++) begin
        for (int i = 0; i < 4; i++) product2[r][j][i] <= coef1[r][i] * window1[r][1 - j + i];
      end
    end
    carry2 <= carry1;
    valid2 <= valid1;
    clean2 <= clean1;
    tag2   <= tag1;

    // ---- stage 3: interpolator sums --------------------------------------

    for (int r = 0; r < 2; r++) begin
      for (int j = 0; j < 2; j++) begin
        sum = 0;
        for (int i = 0; i < 4; i++) sum += product2[r][j][i];
        y3[r][j] <= round_sat8(sum, 4);
      end
    end
    carry3 <= carry2;
    valid3 <= valid2;
    clean3 <= clean2;
    tag3   <= tag2;

    // ---- stage 4: equalizer products -------------------------------------

    // The run holds the pair's symbols ahead of the delay line. An empty
    // lane 0 is left out, so lane 1 then follows the previous pair directly.
    for (int r = 0; r < 2; r++) begin
      if (carry3[0] || !carry3[1]) begin
        run[0]       = y3[r][1];
        run[1]       = y3[r][0];
        run_clean[0] = clean3[r][1];
        run_clean[1] = clean3[r][0];
        run_tag[0]   = tag3;
        run_tag[1]   = tag3;
        shift        = 2;
      end else begin
        run[0]       = y3[r][1];
        run_clean[0] = clean3[r][1];
        run_tag[0]   = tag3;
        shift        = 1;
      end
      for (int k = 0; k + shift < 13; k++) begin
        run[k + shift]       = line[r][k];
        run_clean[k + shift] = line_clean[r][k];
        run_tag[k + shift]   = line_tag[r][k];
      end

      for (int i = 0; i < 12; i++) begin
        product4[r][1][i] <= (i < TAPS) ? taps[r][i] * run[i] : 0;
        product4[r][0][i] <= (i < TAPS) ? taps[r][i] * run[i + 1] : 0;
      end

      if (carry3[1]) begin
        for (int k = 0; k < 12; k++) begin
          line[r][k]       <= run[k];
          line_clean[r][k] <= run_clean[k];
          line_tag[r][k]   <= run_tag[k];
        end
      end

      // fill rule
      for (int j = 0; j < 2; j++) begin
        if (valid3[j] && !core_rst) begin
          for (int i = 0; i < TAPS; i++) begin
            assert (run_clean[i + 1 - j] && run_tag[i + 1 - j] == tag3)
              else $error("fill rule: reader %0d lane %0d tap %0d uses a sample from outside its read", r, j, i);
          end
        end
      end
    end
    valid4 <= valid3;

    // ---- stage 5: reader partial sums ------------------------------------

    for (int r = 0; r < 2; r++) begin
      for (int j = 0; j < 2; j++) begin
        sum = 0;
        for (int i = 0; i < TAPS; i++) sum += product4[r][j][i];
        partial5[r][j] <= sum;
      end
    end
    valid5 <= valid4;

    // ---- stage 6: joint sum and reader partials --------------------------

    single_scale = held_single ? 0 : 1;
    for (int j = 0; j < 2; j++) begin
      z6[j]      <= round_sat8(partial5[0][j] + single_scale * partial5[1][j], 6);
      part_a6[j] <= round_sat8(partial5[0][j], 6);
      part_b6[j] <= round_sat8(partial5[1][j], 6);
    end
    valid6 <= valid5;

    // ---- stage 7: outputs and detector terms -----------------------------

    prev_z = hist_z;
    prev_d = hist_d;
    prev_a = hist_a;
    prev_b = hist_b;
    for (int j = 0; j < 2; j++) begin
      z = z6[j];
      d = slice(z);
      if (valid6[j]) begin
        error7[JOINT][j]    <= z * prev_d - prev_z * d;
        error7[READER_A][j] <= part_a6[j] * prev_d - prev_a * d;
        error7[READER_B][j] <= part_b6[j] * prev_d - prev_b * d;
        slice_error7[j]     <= magnitude(z - 32 * d);
        exp_sd_sample[8*j +: 8]   <= 8'(z);
        exp_sd_decision[3*j +: 3] <= 3'(d);
        prev_z = z;
        prev_d = d;
        prev_a = part_a6[j];
        prev_b = part_b6[j];
      end else begin
        error7[JOINT][j]    <= 0;
        error7[READER_A][j] <= 0;
        error7[READER_B][j] <= 0;
        slice_error7[j]     <= 0;
        exp_sd_sample[8*j +: 8]   <= 8'h00;
        exp_sd_decision[3*j +: 3] <= 3'b000;
      end
      exp_sd_valid[j] <= valid6[j];
      valid7[j]       <= valid6[j];
    end

    if (read_start) begin
      hist_z <= 0;
      hist_d <= 0;
      hist_a <= 0;
      hist_b <= 0;
    end else begin
      hist_z <= prev_z;
      hist_d <= prev_d;
      hist_a <= prev_a;
      hist_b <= prev_b;
    end

    // ---- stage 8: timing errors, then the extra loop delay ---------------

    for (int x = 0; x < 3; x++) te[0][x] <= error7[x][0] + error7[x][1];
    se[0]        <= slice_error7[0] + slice_error7[1];
    any_valid[0] <= valid7[0] || valid7[1];
    for (int k = 1; k <= EXTRA; k++) begin
      te[k]        <= te[k-1];
      se[k]        <= se[k-1];
      any_valid[k] <= any_valid[k-1];
    end

    // ---- stage 10: NCO ---------------------------------------------------

    nco_step(nco_w, nco_phi, integ >>> 8, pterm, window_next, phase_next, one_next, overrun, clamped);
    if (read_start) begin
      nco_w   <= 0;
      nco_phi <= 0;
      nco_one <= 0;
      overrun = 0;
    end else if (rg) begin
      nco_w   <= window_next;
      nco_phi <= phase_next;
      nco_one <= one_next;
    end else begin
      overrun = 0;
    end

    // ---- stage 9: loop filter, skew loops, lock --------------------------

    te_joint   = te[EXTRA][JOINT];
    te_a       = te[EXTRA][READER_A];
    te_b       = te[EXTRA][READER_B];
    integ_next = integ;
    skew_next  = skew;
    lock_next  = lock;
    window_end = 0;
    lock_sum   = 0;

    if (any_valid[EXTRA]) begin
      pterm      <= (te_joint * 256) >>> loop_ctrl[3:0];
      integ_next = saturate(integ + ((te_joint * 256) >>> loop_ctrl[7:4]), 24);
      // skew_hold keeps both skews while lock is 0
      if (!held_single && !(loop_ctrl[12] && !lock)) begin
        skew_step(skew[0], skew[1], ((te_b - te_a) * 16) >>> loop_ctrl[11:8], skew_next[0], skew_next[1]);
      end

      lock_sum   = lock_acc + se[EXTRA];
      if (lock_sum > 65535) lock_sum = 65535;
      // a window that a lowered w has passed ends at once
      window_end = (lock_count + 1 >= (1 << lock_ctrl));
      if (window_end) begin
        if (lock_sum < int'(lock_thr[15:0])) lock_next = 1;
        else if (lock_sum > int'(lock_thr[31:16])) lock_next = 0;
        lock_acc   <= 0;
        lock_count <= 0;
      end else begin
        lock_acc   <= lock_sum;
        lock_count <= lock_count + 1;
      end
    end else begin
      pterm <= 0;
    end

    // ---- acquisition step ------------------------------------------------

    // The step has a window of its own: 64 valid cycles, high above 768,
    // acquired below 384, cleared at the read start. At every second high
    // window end before the read's first acquired one, up to eight times,
    // Pterm takes a half-sample step toward the centre at the next edge.
    // Window ends of the 15 edges after it are not counted.
    acq_end = 0;
    acq_sum = 0;
    if (any_valid[EXTRA]) begin
      acq_sum = acq_acc + se[EXTRA];
      acq_end = (acq_count == ACQ_LENGTH - 1);
      if (acq_end) begin
        acq_acc   <= 0;
        acq_count <= 0;
      end else begin
        acq_acc   <= acq_sum;
        acq_count <= acq_count + 1;
      end
    end
    high_window_end = acq_high && !acquired;
    half_step       = high_window_end && high_windows == STEP_WINDOWS - 1 && steps_taken < STEP_LIMIT;
    if (half_step && !read_start) begin
      pterm <= (nco_w == -1) ? -HALF_SAMPLE : HALF_SAMPLE;
    end
    if (read_start) begin
      acq_acc          <= 0;
      acq_count        <= 0;
      acq_high         <= 0;
      acquired         <= 0;
      high_windows     <= 0;
      steps_taken      <= 0;
      holdoff          <= 0;
    end else begin
      acq_high         <= acq_end && acq_sum > ACQ_HIGH && holdoff == 0;
      acquired         <= acquired || (acq_end && acq_sum < ACQ_LOW);
      if (high_window_end) begin
        high_windows     <= (high_windows == STEP_WINDOWS - 1) ? 0 : high_windows + 1;
      end
      if (half_step) begin
        steps_taken      <= steps_taken + 1;
        holdoff          <= HOLDOFF;
      end else if (holdoff > 0) begin
        holdoff          <= holdoff - 1;
      end
    end

    if (overrun) lock_next = 0;
    if (read_start) begin
      lock_next  = 0;
      lock_acc   <= 0;
      lock_count <= 0;
    end
    lock <= lock_next;

    // ---- lock loss -------------------------------------------------------

    window_drop = window_end && lock_sum > int'(lock_thr[31:16]) && !(lock_sum < int'(lock_thr[15:0]));
    loss        = lock && rg && !read_start && !core_rst && (overrun || window_drop);

    // ---- unlocked read ---------------------------------------------------

    // Lock is cleared only at the edge that ends c0, so c0 counts as unlocked.
    unlocked_end <= rg && (!lock || read_start);

    // ---- set load --------------------------------------------------------

    load_pending <= sel_q;
    load_single  <= rg ? held_single : single_q;
    load_word[0] <= store[set_q[8] ? 1 : 0][set_q[7:0]];
    load_word[1] <= store[2][set_q[8:1]];
    load_word[2] <= store[set_q[8] ? 4 : 3][set_q[7:0]];
    load_word[3] <= store[5][set_q[8:1]];
    load_word[4] <= store[6][set_q[8:1]];
    load_word[5] <= store[7][set_q[8:1]];
    load_upper   <= set_q[0];

    if (load_pending) begin
      for (int r = 0; r < 2; r++) begin
        half = load_upper ? load_word[2*r+1][63:32] : load_word[2*r+1][31:0];
        for (int i = 0; i < 12; i++) begin
          if (i >= TAPS)  taps[r][i] <= 0;
          else if (i < 8) taps[r][i] <= sext(32'(load_word[2*r][8*i +: 8]), 8);
          else            taps[r][i] <= sext(32'(half[8*(i-8) +: 8]), 8);
        end
      end

      half = load_upper ? load_word[4][63:32] : load_word[4][31:0];
      exp_afe_a_gain   <= half[5:0];
      exp_afe_a_offset <= half[11:6];
      skew_next[0]     = clamp(sext(32'(half[19:12]), 8) * 1024, SKEW_MIN, SKEW_MAX);
      freq_a           = sext(32'(half[31:20]), 12);

      half = load_upper ? load_word[5][63:32] : load_word[5][31:0];
      exp_afe_b_gain   <= half[5:0];
      exp_afe_b_offset <= half[11:6];
      skew_next[1]     = clamp(sext(32'(half[19:12]), 8) * 1024, SKEW_MIN, SKEW_MAX);
      freq_b           = sext(32'(half[31:20]), 12);

      integ_next = load_single ? freq_a * 4096 : (freq_a + freq_b) * 2048;
      skew_sum   <= skew_next[0] + skew_next[1];
    end

    integ <= integ_next;
    skew  <= skew_next;

    // ---- register port, core side ----------------------------------------

    access       = req_sync && !core_ack && !core_rst && !core_busy && !sel_q;
    store_access = !held_addr[11];
    macro        = held_addr[10:8];
    word         = held_addr[7:0];
    access_done  = 0;

    case (held_addr)
      ADDR_LOOP_CTRL : read_value = {19'b0, loop_ctrl};
      ADDR_LOCK_CTRL : read_value = {28'b0, lock_ctrl};
      ADDR_LOCK_THR  : read_value = lock_thr;
      ADDR_STATUS    : read_value = {24'b0, unlocked_read, lock_lost, rg, held_single, 2'(nco_w), overrun_seen, lock};
      ADDR_FREQ      : read_value = 32'(integ);
      ADDR_SKEW_A    : read_value = 32'(skew[0]);
      ADDR_SKEW_B    : read_value = 32'(skew[1]);
      ADDR_PHASE     : read_value = {9'b0, nco_one, 2'(nco_w), 20'(nco_phi)};
      ADDR_LOCK_LOSS : read_value = {24'b0, loss_count};
      default        : read_value = 32'b0;
    endcase

    if (access) begin
      if (store_access && !held_write) begin
        core_busy <= 1;
      end else begin
        access_done       = 1;
        core_word         <= {32'b0, held_write ? 32'b0 : read_value};
        core_word_low_ok  <= 1;
        core_word_high_ok <= 1;
      end

      if (store_access && held_write) begin
        store[macro][word]        <= {held_high, held_wdata};
        written_low[macro][word]  <= 1;
        written_high[macro][word] <= held_high_ok;
      end
    end

    if (core_busy && !core_rst) begin
      core_busy         <= 0;
      access_done       = 1;
      core_word         <= store[macro][word];
      core_word_low_ok  <= written_low[macro][word];
      core_word_high_ok <= written_high[macro][word];
    end

    if (access_done) begin
      core_ack <= 1;
    end else if (!req_sync) begin
      core_ack <= 0;
    end

    // register writes, where a new overrun beats the clear
    if (access && held_write) begin
      case (held_addr)
        ADDR_LOOP_CTRL : loop_ctrl <= held_wdata[12:0];
        ADDR_LOCK_CTRL : lock_ctrl <= held_wdata[3:0];
        ADDR_LOCK_THR  : lock_thr  <= held_wdata;
        default        : ;
      endcase
    end
    if (overrun) begin
      overrun_seen <= 1;
    end else if (access && held_write && held_addr == ADDR_STATUS && held_wdata[1]) begin
      overrun_seen <= 0;
    end

    // A loss beats the flag's clear and follows the count's clear.
    if (loss) begin
      lock_lost <= 1;
    end else if (access && held_write && held_addr == ADDR_STATUS && held_wdata[6]) begin
      lock_lost <= 0;
    end
    if (access && held_write && held_addr == ADDR_LOCK_LOSS) begin
      loss_count <= loss ? 8'd1 : 8'd0;
    end else if (loss && loss_count != 8'd255) begin
      loss_count <= loss_count + 8'd1;
    end

    // A read end beats the clear of unlocked_read.
    if (unlocked_end && !rg) begin
      unlocked_read <= 1;
    end else if (access && held_write && held_addr == ADDR_STATUS && held_wdata[7]) begin
      unlocked_read <= 0;
    end

    // bench probes
    if (loss) begin
      loss_events++;
      loss_cycle <= core_cycle;
      if (overrun) overrun_losses++;
      if (overrun && window_drop) double_losses++;
    end
    if (access) begin
      access_cycle       <= core_cycle;
      access_since_reset <= core_since_reset;
    end
    core_since_reset <= core_rst ? 0 : core_since_reset + 1;

    // ---- checks ----------------------------------------------------------

    // Symbol spacing is exactly one sample plus the NCO step between the
    // last symbol of a cycle and the first of the next, and one sample
    // within a cycle. A dropped or repeated symbol is off by a sample.
    start_now = nco_w * ONE_SAMPLE + nco_phi;
    step_now  = one_next ? (integ >>> 8) + pterm : 2 * (integ >>> 8) + pterm;
    last_next = last_instant;
    have_next = have_last;
    first     = 1;
    for (int j = 0; j < 2; j++) begin
      if (lane_carry[j]) begin
        instant = ((2 * core_cycle - 4 + longint'(j)) <<< 20) - longint'(start_now);
        if (have_next) begin
          expected = last_next + longint'(ONE_SAMPLE) + (first ? step_applied : 64'sd0);
          assert (instant == expected)
            else $error("symbol dropped or repeated: lane %0d at %0d, expected %0d", j, instant, expected);
        end
        last_next = instant;
        have_next = 1;
        first     = 0;
      end
    end
    if (read_start || (rg && (overrun || clamped))) have_next = 0;
    last_instant <= last_next;
    have_last    <= have_next;
    step_applied <= longint'(step_now);

    symbols_new = 0;
    for (int j = 0; j < 2; j++) symbols_new += (lane_carry[j] && pair_valid) ? 1 : 0;
    symbols_in          <= symbols_in + symbols_new;
    symbols_in_delay[0] <= symbols_in;
    for (int k = 1; k < 6; k++) symbols_in_delay[k] <= symbols_in_delay[k-1];
    symbols_out         <= symbols_out + (valid6[0] ? 1 : 0) + (valid6[1] ? 1 : 0);

    if (!core_rst) begin
      assert (symbols_out == symbols_in_delay[5])
        else $error("symbols lost in the pipeline: %0d out, %0d in", symbols_out, symbols_in_delay[5]);
      assert (nco_w >= -1 && nco_w <= 1)
        else $error("window position %0d outside -1..1", nco_w);
      assert (skew[0] + skew[1] == skew_sum)
        else $error("skew sum %0d moved from %0d", skew[0] + skew[1], skew_sum);
    end

    // ---- core reset ------------------------------------------------------

    // Acknowledge, read data, synchronizers, history and pipeline data keep
    // their values.
    if (core_rst) begin
      rg               <= 0;
      rg_prev          <= 0;
      single_q         <= 0;
      sel_q            <= 0;
      set_q            <= '0;
      held_single      <= 0;
      fill             <= 0;
      read_count       <= 0;
      carry1           <= '{default: 0};
      valid1           <= '{default: 0};
      carry2           <= '{default: 0};
      valid2           <= '{default: 0};
      carry3           <= '{default: 0};
      valid3           <= '{default: 0};
      valid4           <= '{default: 0};
      valid5           <= '{default: 0};
      valid6           <= '{default: 0};
      valid7           <= '{default: 0};
      slice_error7     <= '{default: 0};
      hist_z           <= 0;
      hist_d           <= 0;
      hist_a           <= 0;
      hist_b           <= 0;
      se               <= '{default: 0};
      any_valid        <= '{default: 0};
      exp_sd_sample    <= '0;
      exp_sd_decision  <= '0;
      exp_sd_valid     <= '0;
      pterm            <= 0;
      integ            <= 0;
      skew             <= '{default: 0};
      skew_sum         <= 0;
      lock             <= 0;
      lock_count       <= 0;
      lock_acc         <= 0;
      acq_count        <= 0;
      acq_acc          <= 0;
      acq_high         <= 0;
      acquired         <= 0;
      high_windows     <= 0;
      steps_taken      <= 0;
      holdoff          <= 0;
      nco_w            <= 0;
      nco_phi          <= 0;
      nco_one          <= 0;
      loop_ctrl        <= 13'h0331;
      lock_ctrl        <= 4'h6;
      lock_thr         <= 32'h0300_0180;
      overrun_seen     <= 0;
      lock_lost        <= 0;
      loss_count       <= 0;
      unlocked_end     <= 0;
      unlocked_read    <= 0;
      load_pending     <= 0;
      exp_afe_a_gain   <= '0;
      exp_afe_a_offset <= '0;
      exp_afe_b_gain   <= '0;
      exp_afe_b_offset <= '0;
      core_busy        <= 0;
      have_last        <= 0;
      symbols_in       <= 0;
      symbols_in_delay <= '{default: 0};
      symbols_out      <= 0;
      foreach (error7[x, j]) error7[x][j] <= 0;
      foreach (te[k, x]) te[k][x] <= 0;
      foreach (taps[r, i]) taps[r][i] <= 0;
    end
  end

  // ------------------------------------------------------------------------
  // clk_cfg domain
  // ------------------------------------------------------------------------

  always @(posedge clk_cfg) begin : cfg_domain
    cfg_align <= {cfg_align[0], ~cfg_release[1]};
    ack_meta  <= core_ack;
    ack_sync  <= ack_meta;

    cfg_since_reset <= cfg_rst ? 0 : cfg_since_reset + 1;

    if (cfg_rst) begin
      req_level     <= 0;
      exp_cfg_ack   <= 0;
      exp_cfg_rdata <= '0;
      exp_defined   <= 1;
    end else if (exp_cfg_ack) begin
      if (!cfg_req) begin
        exp_cfg_ack   <= 0;
        exp_cfg_rdata <= '0;
        exp_defined   <= 1;
      end
    end else if (req_level) begin
      if (ack_sync) begin
        req_level   <= 0;
        exp_cfg_ack <= 1;
        if (held_addr == ADDR_STAGE) begin
          exp_cfg_rdata <= held_write ? 32'b0 : staging;
          exp_defined   <= held_write ? 1'b1 : staging_ok;
          if (held_write) begin
            staging    <= held_wdata;
            staging_ok <= 1;
          end
        end else begin
          exp_cfg_rdata <= core_word[31:0];
          exp_defined   <= core_word_low_ok;
          if (!held_addr[11] && !held_write) begin
            staging    <= core_word[63:32];
            staging_ok <= core_word_high_ok;
          end
        end
      end
    end else if (cfg_req && !ack_sync) begin
      req_level    <= 1;
      held_addr    <= cfg_addr;
      held_write   <= cfg_write;
      held_wdata   <= cfg_wdata;
      held_high    <= staging;
      held_high_ok <= staging_ok;

      accept_since_reset <= cfg_since_reset;
    end
  end

  // ------------------------------------------------------------------------
  // Observation
  // ------------------------------------------------------------------------

  assign obs_lookback_a = 2'(lookback(nco_w, nco_phi, skew[0]));
  assign obs_lookback_b = 2'(lookback(nco_w, nco_phi, skew[1]));
  assign obs_w          = 2'(nco_w);
  assign obs_one        = nco_one;
  assign obs_phi        = 20'(nco_phi);
  assign obs_skew_a     = 18'(skew[0]);
  assign obs_skew_b     = 18'(skew[1]);
  assign obs_integ      = 24'(integ);
  assign obs_symbols    = 32'(symbols_out);

endmodule
