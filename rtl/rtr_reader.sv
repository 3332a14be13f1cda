// ==========================================================================
// rtr_reader.sv : one reader, interpolator and equalizer half
// ==========================================================================

module rtr_reader #(
  parameter int EQ_TAPS = 8
) (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               rst,
  input  logic               advance,
  input  logic        [11:0] adc_data,
  input  logic               sym0,
  input  logic               one0,
  input  logic signed [1:0]  nco_w,
  input  logic        [19:0] nco_phi,
  input  logic signed [17:0] skew,
  input  logic               tap_load,
  // Taps at and above EQ_TAPS are not built, so their bits stay unread.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        [95:0] tap_word,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic signed [19:0] psum0,
  output logic signed [19:0] psum1
);

  localparam int LINE = EQ_TAPS - 1;

  function automatic logic signed [7:0] saturate8(input logic signed [11:0] value);
    if (value > 12'sd127) begin
      saturate8 = 8'sd127;
    end else if (value < -12'sd128) begin
      saturate8 = -8'sd128;
    end else begin
      saturate8 = value[7:0];
    end
  endfunction

  // ------------------------------------------------------------------------
  // Leaf clock gates
  // ------------------------------------------------------------------------

  logic sym3_q;
  logic line_enable;
  logic tap_enable;
  logic clk_front;
  logic clk_interp;
  logic clk_equalizer;
  logic clk_line;
  logic clk_taps;

  assign line_enable = advance & sym3_q;
  assign tap_enable  = tap_load | rst;

  rtr_clock_gate u_gate_front (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gclk        (clk_front)
  );

  rtr_clock_gate u_gate_interp (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gclk        (clk_interp)
  );

  rtr_clock_gate u_gate_eq (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gclk        (clk_equalizer)
  );

  rtr_clock_gate u_gate_line (
    .clk         (clk),
    .enable      (line_enable),
    .test_enable (scan_en),
    .gclk        (clk_line)
  );

  rtr_clock_gate u_gate_taps (
    .clk         (clk),
    .enable      (tap_enable),
    .test_enable (scan_en),
    .gclk        (clk_taps)
  );

  // ------------------------------------------------------------------------
  // Symbol flags, stages 1 to 3
  // ------------------------------------------------------------------------

  // The flags are reset because sym3_q drives the delay line gate.
  logic sym1_q;
  logic sym2_q;
  logic one1_q;
  logic one2_q;
  logic one3_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      sym1_q <= 1'b0;
      sym2_q <= 1'b0;
      sym3_q <= 1'b0;
      one1_q <= 1'b0;
      one2_q <= 1'b0;
      one3_q <= 1'b0;
    end else if (advance) begin
      sym1_q <= sym0;
      sym2_q <= sym1_q;
      sym3_q <= sym2_q;
      one1_q <= one0;
      one2_q <= one1_q;
      one3_q <= one2_q;
    end
  end

  // ------------------------------------------------------------------------
  // Stage 0, ADC register and sample history
  // ------------------------------------------------------------------------

  logic        [11:0] adc_q;
  logic signed [5:0]  older_q [2:10];
  logic signed [5:0]  history [0:10];

  always_ff @(posedge clk_front) begin
    adc_q      <= adc_data;
    older_q[2] <= adc_q[11:6];
    older_q[3] <= adc_q[5:0];
    for (int k = 4; k <= 10; k++) begin
      older_q[k] <= older_q[k-2];
    end
  end

  always_comb begin
    history[0] = adc_q[11:6];
    history[1] = adc_q[5:0];
    for (int k = 2; k <= 10; k++) begin
      history[k] = older_q[k];
    end
  end

  // ------------------------------------------------------------------------
  // Stage 1, position, window and coefficients
  // ------------------------------------------------------------------------

  // Lane 1 reads window_q[0..3] and lane 0 reads window_q[1..4], so five
  // samples h(3+o) to h(7+o) cover both lanes.
  logic signed [7:0]  position;
  logic signed [2:0]  offset;
  logic        [4:0]  phase;
  logic        [2:0]  window_base;
  logic signed [5:0]  history_tail [0:7];
  logic signed [5:0]  window_d [0:4];
  logic signed [5:0]  window_q [0:4];
  logic        [31:0] coef_q;

  assign position    = 8'(({{2{nco_w[1]}}, nco_w, nco_phi} + {skew[17], skew, 5'b00000}) >> 15);
  assign offset      = position[7:5];
  assign phase       = position[4:0];
  assign window_base = offset + 3'sd3;

  // An offset of -4 cannot occur, since the position is at least -96. The
  // last tail entry repeats h(10), so that base 7 stays inside the history.
  always_comb begin
    for (int k = 0; k < 7; k++) begin
      history_tail[k] = history[k+4];
    end
    history_tail[7] = history[10];
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      window_d[k] = history[4'(window_base) + 4'(k)];
    end
    window_d[4] = history_tail[window_base];
  end

  always_ff @(posedge clk_front) begin
    window_q <= window_d;
    coef_q   <= rtr_interp_pkg::coef_row(phase);
  end

  // ------------------------------------------------------------------------
  // Stage 2, interpolator products
  // ------------------------------------------------------------------------

  logic signed [13:0] interp_product_q [0:1][0:3];

  always_ff @(posedge clk_interp) begin
    for (int i = 0; i < 4; i++) begin
      interp_product_q[0][i] <= 14'($signed(coef_q[8*i +: 8])) * 14'(window_q[i+1]);
      interp_product_q[1][i] <= 14'($signed(coef_q[8*i +: 8])) * 14'(window_q[i]);
    end
  end

  // ------------------------------------------------------------------------
  // Stage 3, interpolator sums
  // ------------------------------------------------------------------------

  logic signed [15:0] interp_sum [0:1];
  logic signed [11:0] interp_round [0:1];
  logic signed [7:0]  y_q [0:1];

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      interp_sum[j] = 16'(interp_product_q[j][0]) + 16'(interp_product_q[j][1])
                    + 16'(interp_product_q[j][2]) + 16'(interp_product_q[j][3]);
      interp_round[j] = 12'((interp_sum[j] + 16'sd8) >>> 4);
    end
  end

  always_ff @(posedge clk_interp) begin
    for (int j = 0; j < 2; j++) begin
      y_q[j] <= saturate8(interp_round[j]);
    end
  end

  // ------------------------------------------------------------------------
  // Tap registers
  // ------------------------------------------------------------------------

  logic signed [7:0] tap_q [0:EQ_TAPS-1];

  always_ff @(posedge clk_taps) begin
    for (int i = 0; i < EQ_TAPS; i++) begin
      if (rst) begin
        tap_q[i] <= 8'sd0;
      end else begin
        tap_q[i] <= tap_word[8*i +: 8];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Equalizer delay line
  // ------------------------------------------------------------------------

  // line_q[0] is the newest symbol before the pair in stage 3. With one3_q
  // set, lane 0 is empty and only y_q[1] enters the line.
  logic signed [7:0] line_q [0:LINE-1];

  always_ff @(posedge clk_line) begin
    line_q[0] <= y_q[1];
    if (one3_q) begin
      for (int k = 1; k < LINE; k++) begin
        line_q[k] <= line_q[k-1];
      end
    end else begin
      line_q[1] <= y_q[0];
      for (int k = 2; k < LINE; k++) begin
        line_q[k] <= line_q[k-2];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Stage 4, equalizer products
  // ------------------------------------------------------------------------

  logic signed [7:0]  symbol [0:1][0:EQ_TAPS-1];
  logic signed [15:0] eq_product_q [0:1][0:EQ_TAPS-1];

  always_comb begin
    symbol[0][0] = y_q[0];
    symbol[1][0] = y_q[1];
    for (int i = 1; i < EQ_TAPS; i++) begin
      symbol[0][i] = line_q[i-1];
    end
    if (one3_q) begin
      for (int i = 1; i < EQ_TAPS; i++) begin
        symbol[1][i] = line_q[i-1];
      end
    end else begin
      symbol[1][1] = y_q[0];
      for (int i = 2; i < EQ_TAPS; i++) begin
        symbol[1][i] = line_q[i-2];
      end
    end
  end

  always_ff @(posedge clk_equalizer) begin
    for (int j = 0; j < 2; j++) begin
      for (int i = 0; i < EQ_TAPS; i++) begin
        eq_product_q[j][i] <= 16'(tap_q[i]) * 16'(symbol[j][i]);
      end
    end
  end

  // ------------------------------------------------------------------------
  // Stage 5, partial sums
  // ------------------------------------------------------------------------

  logic signed [19:0] partial [0:1];

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      partial[j] = 20'sd0;
      for (int i = 0; i < EQ_TAPS; i++) begin
        partial[j] = partial[j] + 20'(eq_product_q[j][i]);
      end
    end
  end

  always_ff @(posedge clk_equalizer) begin
    psum0 <= partial[0];
    psum1 <= partial[1];
  end

endmodule
