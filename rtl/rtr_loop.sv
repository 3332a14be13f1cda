// ==========================================================================
// rtr_loop.sv : loop filter, NCO, skew loops and lock
// ==========================================================================

module rtr_loop (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic signed [11:0] te_j,
  input  logic signed [11:0] te_a,
  input  logic signed [11:0] te_b,
  input  logic        [7:0]  se,
  input  logic               te_valid,
  input  logic        [3:0]  kp,
  input  logic        [3:0]  ki,
  input  logic        [3:0]  ks,
  input  logic        [3:0]  lock_w,
  input  logic        [15:0] thr_on,
  input  logic        [15:0] thr_off,
  input  logic               held_single,
  input  logic               rg,
  input  logic               start,
  input  logic               load,
  input  logic               load_single,
  input  logic signed [11:0] freq_a,
  input  logic signed [11:0] freq_b,
  input  logic signed [7:0]  skew_a_prior,
  input  logic signed [7:0]  skew_b_prior,
  input  logic               overrun_clear,
  input  logic               lock_lost_clear,
  input  logic               lock_loss_clear,
  input  logic               unlocked_read_clear,
  input  logic               skew_hold,
  output logic signed [1:0]  nco_w_a,
  output logic        [19:0] nco_phi_a,
  output logic               nco_one_a,
  output logic signed [1:0]  nco_w_b,
  output logic        [19:0] nco_phi_b,
  output logic               nco_one_b,
  output logic signed [17:0] skew_a,
  output logic signed [17:0] skew_b,
  output logic signed [23:0] integ,
  output logic               lock,
  output logic               overrun,
  output logic               lock_lost,
  output logic        [7:0]  lock_loss_count,
  output logic               unlocked_read
);

  localparam logic signed [17:0] SKEW_MAX = 18'sd65535;
  localparam logic signed [17:0] SKEW_MIN = -18'sd65536;

  function automatic logic signed [17:0] prior_skew(input logic signed [7:0] prior);
    if (prior > 8'sd63) begin
      prior_skew = SKEW_MAX;
    end else if (prior < -8'sd64) begin
      prior_skew = SKEW_MIN;
    end else begin
      prior_skew = {prior, 10'b0000000000};
    end
  endfunction

  function automatic logic signed [17:0] clamp_skew(
    input logic signed [18:0] value,
    input logic signed [17:0] low,
    input logic signed [17:0] high
  );
    if (value < 19'(low)) begin
      clamp_skew = low;
    end else if (value > 19'(high)) begin
      clamp_skew = high;
    end else begin
      clamp_skew = value[17:0];
    end
  endfunction

  // ------------------------------------------------------------------------
  // Leaf clock gates
  // ------------------------------------------------------------------------

  logic dual_update;
  logic integ_enable;
  logic skew_enable;
  logic bound_enable;
  logic lock_enable;
  logic nco_enable;
  logic nco_b_enable;
  logic clk_integ;
  logic clk_skew;
  logic clk_bound;
  logic clk_lock;
  logic clk_nco;
  logic clk_nco_b;

  assign dual_update  = te_valid & ~held_single;
  assign integ_enable = te_valid | load | rst;
  assign skew_enable  = (dual_update & ~(skew_hold & ~lock)) | load | rst;
  assign bound_enable = load | rst;
  assign lock_enable  = te_valid | start | rst;
  assign nco_enable   = rg | rst;
  assign nco_b_enable = (rg & ~held_single) | start | rst;

  rtr_clock_gate u_gate_integ (
    .clk         (clk),
    .enable      (integ_enable),
    .test_enable (scan_en),
    .gclk        (clk_integ)
  );

  rtr_clock_gate u_gate_skew (
    .clk         (clk),
    .enable      (skew_enable),
    .test_enable (scan_en),
    .gclk        (clk_skew)
  );

  rtr_clock_gate u_gate_bound (
    .clk         (clk),
    .enable      (bound_enable),
    .test_enable (scan_en),
    .gclk        (clk_bound)
  );

  rtr_clock_gate u_gate_lock (
    .clk         (clk),
    .enable      (lock_enable),
    .test_enable (scan_en),
    .gclk        (clk_lock)
  );

  rtr_clock_gate u_gate_nco (
    .clk         (clk),
    .enable      (nco_enable),
    .test_enable (scan_en),
    .gclk        (clk_nco)
  );

  // The start term must stay in the enable, because a read that follows a
  // single-reader read can be dual and needs reader B's copy cleared at c0.
  rtr_clock_gate u_gate_nco_b (
    .clk         (clk),
    .enable      (nco_b_enable),
    .test_enable (scan_en),
    .gclk        (clk_nco_b)
  );

  // ------------------------------------------------------------------------
  // Stage 9, proportional term and integrator
  // ------------------------------------------------------------------------

  logic signed [19:0] error_scaled;
  logic signed [19:0] integ_step;
  logic signed [24:0] integ_sum;
  logic signed [23:0] integ_next;
  logic signed [23:0] integ_prior;
  logic signed [20:0] half_step;
  logic signed [20:0] pterm_q;
  logic               step_now;

  assign error_scaled = {te_j, 8'h00};
  assign integ_step   = error_scaled >>> ki;
  assign integ_sum    = 25'(integ) + 25'(integ_step);

  always_comb begin
    if (integ_sum > 25'sd8388607) begin
      integ_next = 24'sd8388607;
    end else if (integ_sum < -25'sd8388608) begin
      integ_next = -24'sd8388608;
    end else begin
      integ_next = integ_sum[23:0];
    end
  end

  always_comb begin
    if (load_single) begin
      integ_prior = {freq_a, 12'h000};
    end else begin
      integ_prior = {13'(freq_a) + 13'(freq_b), 11'h000};
    end
  end

  // The acquisition step takes the place of one proportional term, so the
  // NCO update keeps its single subtraction of Pterm.
  assign half_step = nco_w_a[1] ? -21'sd524288 : 21'sd524288;

  always_ff @(posedge clk) begin
    if (rst) begin
      pterm_q <= 21'sd0;
    end else if (step_now && !start) begin
      pterm_q <= half_step;
    end else if (!te_valid) begin
      pterm_q <= 21'sd0;
    end else begin
      pterm_q <= 21'(error_scaled >>> kp);
    end
  end

  always_ff @(posedge clk_integ) begin
    if (rst) begin
      integ <= 24'sd0;
    end else if (load) begin
      integ <= integ_prior;
    end else begin
      integ <= integ_next;
    end
  end

  // ------------------------------------------------------------------------
  // Stage 9, skew loops
  // ------------------------------------------------------------------------

  // The skew sum only changes at a set load, so the joint clamp reduces to
  // one range [skew_low_q, skew_high_q] for both skews, fixed at the load.
  logic signed [18:0] prior_a;
  logic signed [18:0] prior_b;
  logic signed [18:0] prior_sum;
  logic signed [17:0] prior_low;
  logic signed [17:0] prior_high;
  logic signed [17:0] skew_low_q;
  logic signed [17:0] skew_high_q;
  logic signed [16:0] skew_step;

  assign prior_a    = 19'(prior_skew(skew_a_prior));
  assign prior_b    = 19'(prior_skew(skew_b_prior));
  assign prior_sum  = prior_a + prior_b;
  assign prior_low  = prior_sum < -19'sd1 ? SKEW_MIN : 18'(prior_sum - 19'sd65535);
  assign prior_high = prior_sum > -19'sd1 ? SKEW_MAX : 18'(prior_sum + 19'sd65536);
  assign skew_step  = 17'($signed({13'(te_b) - 13'(te_a), 4'h0}) >>> ks);

  always_ff @(posedge clk_bound) begin
    if (rst) begin
      skew_low_q  <= -18'sd65535;
      skew_high_q <= SKEW_MAX;
    end else begin
      skew_low_q  <= prior_low;
      skew_high_q <= prior_high;
    end
  end

  always_ff @(posedge clk_skew) begin
    if (rst) begin
      skew_a <= 18'sd0;
      skew_b <= 18'sd0;
    end else if (load) begin
      skew_a <= prior_a[17:0];
      skew_b <= prior_b[17:0];
    end else begin
      skew_a <= clamp_skew(19'(skew_a) + 19'(skew_step), skew_low_q, skew_high_q);
      skew_b <= clamp_skew(19'(skew_b) - 19'(skew_step), skew_low_q, skew_high_q);
    end
  end

  // ------------------------------------------------------------------------
  // Stage 10, NCO
  // ------------------------------------------------------------------------

  logic signed [22:0] nco_position;
  logic signed [22:0] frequency;
  logic signed [22:0] raw2;
  logic signed [21:0] raw1;
  logic signed [2:0]  step_window;
  logic signed [1:0]  w_next;
  logic        [19:0] phi_next;
  logic               one_next;
  logic               overrun_event;

  assign nco_position = 23'($signed({nco_w_a, nco_phi_a}));
  assign frequency    = 23'($signed(integ[23:8]));
  assign raw2         = nco_position - 23'(frequency <<< 1) - 23'(pterm_q);
  assign raw1         = 22'(nco_position - frequency - 23'(pterm_q) + 23'sd1048576);
  assign step_window  = raw2[22:20];

  // With W >= -1 the wrap result raw1 stays above -2^20, so W never
  // reaches -2 after a wrap and needs no clamp.
  always_comb begin
    overrun_event = 1'b0;
    if (step_window == -3'sd2) begin
      w_next   = raw1[21:20];
      phi_next = raw1[19:0];
      one_next = 1'b1;
    end else if (step_window == 3'sd2) begin
      w_next        = 2'sd1;
      phi_next      = 20'hfffff;
      one_next      = 1'b0;
      overrun_event = rg & ~start;
    end else begin
      w_next   = step_window[1:0];
      phi_next = raw2[19:0];
      one_next = 1'b0;
    end
  end

  // Reader B has its own copy of the NCO state, loaded with the same next
  // value, so that its lookup branch stays quiet in single-reader mode.
  // The copies are equal whenever held_single is 0.
  always_ff @(posedge clk_nco) begin
    if (rst || start) begin
      nco_w_a   <= 2'sd0;
      nco_phi_a <= 20'h00000;
      nco_one_a <= 1'b0;
    end else begin
      nco_w_a   <= w_next;
      nco_phi_a <= phi_next;
      nco_one_a <= one_next;
    end
  end

  always_ff @(posedge clk_nco_b) begin
    if (rst || start) begin
      nco_w_b   <= 2'sd0;
      nco_phi_b <= 20'h00000;
      nco_one_b <= 1'b0;
    end else begin
      nco_w_b   <= w_next;
      nco_phi_b <= phi_next;
      nco_one_b <= one_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      overrun <= 1'b0;
    end else if (overrun_event) begin
      overrun <= 1'b1;
    end else if (overrun_clear) begin
      overrun <= 1'b0;
    end
  end

  // ------------------------------------------------------------------------
  // Stage 9, lock detector
  // ------------------------------------------------------------------------

  logic        [15:0] window_count_q;
  logic        [15:0] error_sum_q;
  logic        [16:0] error_total;
  logic        [15:0] error_window;
  logic        [16:0] window_length;
  logic               window_end;

  assign error_total   = 17'(error_sum_q) + 17'(se);
  assign error_window  = error_total[16] ? 16'hffff : error_total[15:0];
  assign window_length = 17'd1 << lock_w;
  // A window that a lowered w has already passed ends at the next valid
  // cycle, instead of running on until the count wraps.
  assign window_end    = te_valid && (17'(window_count_q) + 17'd1 >= window_length);

  always_ff @(posedge clk_lock) begin
    if (rst || start || window_end) begin
      window_count_q <= 16'h0000;
      error_sum_q    <= 16'h0000;
    end else begin
      window_count_q <= window_count_q + 16'd1;
      error_sum_q    <= error_window;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start || overrun_event) begin
      lock <= 1'b0;
    end else if (window_end && error_window < thr_on) begin
      lock <= 1'b1;
    end else if (window_end && error_window > thr_off) begin
      lock <= 1'b0;
    end
  end

  // ------------------------------------------------------------------------
  // Acquisition step
  // ------------------------------------------------------------------------

  // The step has a window of its own, of 64 valid cycles with the reset
  // bounds of the lock detector (above 768 high, below 384 acquired),
  // cleared at the read start, so that LOCK_CTRL and LOCK_THR decide the
  // lock flag alone. 64 slicer errors of at most 255 sum to at most
  // 16,320, which 14 bits hold without saturation.
  localparam logic [13:0] ACQ_HIGH = 14'd768;
  localparam logic [13:0] ACQ_LOW  = 14'd384;

  logic [5:0]  acq_count_q;
  logic [13:0] acq_sum_q;
  logic [13:0] acq_total;
  logic        acq_end;
  logic        acq_high_q;
  logic        acquired_q;
  logic        high_window_q;
  logic [3:0]  step_count_q;
  logic [3:0]  holdoff_q;
  logic        high_end;

  assign acq_total = acq_sum_q + 14'(se);
  assign acq_end   = te_valid && acq_count_q == 6'd63;

  always_ff @(posedge clk_lock) begin
    if (rst || start || acq_end) begin
      acq_count_q <= 6'd0;
      acq_sum_q   <= 14'd0;
    end else begin
      acq_count_q <= acq_count_q + 6'd1;
      acq_sum_q   <= acq_total;
    end
  end

  // Every second window end above the high bound before the read's first
  // window below the low bound steps the NCO, eight times at most, so that
  // a read that cannot acquire keeps a steady loop after them. Pterm takes
  // the step at the edge after the window end to stay within the loop
  // latency. Window ends of the next 15 edges still hold symbols from
  // before the step and are not counted.
  assign high_end = acq_high_q & ~acquired_q;
  assign step_now = high_end & high_window_q & ~step_count_q[3];

  always_ff @(posedge clk) begin
    if (rst || start) begin
      acq_high_q    <= 1'b0;
      acquired_q    <= 1'b0;
      high_window_q <= 1'b0;
      step_count_q  <= 4'd0;
      holdoff_q     <= 4'd0;
    end else begin
      acq_high_q    <= acq_end & (acq_total > ACQ_HIGH) & (holdoff_q == 4'd0);
      acquired_q    <= acquired_q | (acq_end & (acq_total < ACQ_LOW));
      high_window_q <= high_window_q ^ high_end;
      step_count_q  <= step_count_q + 4'(step_now);
      if (step_now) begin
        holdoff_q <= 4'd15;
      end else if (holdoff_q != 4'd0) begin
        holdoff_q <= holdoff_q - 4'd1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Lock loss flag and count
  // ------------------------------------------------------------------------

  logic       loss_armed;
  logic       loss_armed_q;
  logic       loss_seen;
  logic       lost_held;
  logic [7:0] count_held;

  // A read start and a core reset clear lock without a loss, and a fall
  // after read gate has fallen is not counted.
  assign loss_armed = lock & rg & ~start & ~rst;

  // The registers take a loss one edge late, from the armed term and the
  // lock register, so that no register input follows the lock compare. The
  // flag and count add the loss of the last edge, so the register port sees
  // them change at the edge of the loss.
  always_ff @(posedge clk) begin
    if (rst) begin
      loss_armed_q <= 1'b0;
    end else begin
      loss_armed_q <= loss_armed;
    end
  end

  assign loss_seen       = loss_armed_q & ~lock;
  assign lock_lost       = lost_held | loss_seen;
  assign lock_loss_count = (loss_seen && count_held != 8'hff) ? count_held + 8'd1 : count_held;

  always_ff @(posedge clk) begin
    if (rst || lock_lost_clear) begin
      lost_held <= 1'b0;
    end else begin
      lost_held <= lock_lost;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || lock_loss_clear) begin
      count_held <= 8'd0;
    end else begin
      count_held <= lock_loss_count;
    end
  end

  // ------------------------------------------------------------------------
  // Unlocked read flag
  // ------------------------------------------------------------------------

  logic unlocked_end_q;
  logic unlocked_set;

  // lock still shows the previous read in the start cycle, so the end term
  // takes it as 0 there. The flag is set one edge after the read ends, from
  // registers only, because the formatter inputs arrive late in the cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      unlocked_end_q <= 1'b0;
    end else begin
      unlocked_end_q <= rg & (~lock | start);
    end
  end

  assign unlocked_set = unlocked_end_q & ~rg;

  always_ff @(posedge clk) begin
    if (rst) begin
      unlocked_read <= 1'b0;
    end else if (unlocked_set) begin
      unlocked_read <= 1'b1;
    end else if (unlocked_read_clear) begin
      unlocked_read <= 1'b0;
    end
  end

endmodule
