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
  // Stage 2, interpolator carry-save tree
  // ------------------------------------------------------------------------

  // The Booth rows of the four products of a lane (a sample digit times the
  // coefficient) are reduced together to four vectors, and only the columns
  // that a vector can reach are stored. Their sum modulo 2^16 is the sum of
  // the products.
  localparam int INTERP_WIDTH   = 16;
  localparam int INTERP_DIGITS  = 3;
  localparam int INTERP_ROWS    = rtr_csa_pkg::booth_row_count(4, INTERP_DIGITS);
  localparam int INTERP_VECTORS = 4;

  localparam logic [INTERP_WIDTH-1:0] INTERP_OFFSET = INTERP_WIDTH'(rtr_csa_pkg::booth_offset(4, INTERP_DIGITS, INTERP_WIDTH));

  localparam rtr_csa_pkg::masks_t INTERP_TREE_MASKS =
      rtr_csa_pkg::tree_masks(rtr_csa_pkg::booth_masks(4, INTERP_DIGITS, INTERP_WIDTH), INTERP_ROWS, INTERP_VECTORS, INTERP_WIDTH);

  // The rounding adds 8 and drops four bits, so bits of vector 0 below bit 3
  // and below every other vector never reach y_q and are not stored.
  localparam int INTERP_ALONE = rtr_csa_pkg::lowest_column(INTERP_TREE_MASKS, 1, INTERP_VECTORS);

  localparam rtr_csa_pkg::masks_t INTERP_MASKS =
      rtr_csa_pkg::drop_low_columns(INTERP_TREE_MASKS, (INTERP_ALONE < 3) ? INTERP_ALONE : 3);

  localparam int                   INTERP_BITS   = rtr_csa_pkg::stored_bits(INTERP_MASKS, INTERP_VECTORS);
  localparam rtr_csa_pkg::places_t INTERP_PLACES = rtr_csa_pkg::stored_places(INTERP_MASKS, INTERP_VECTORS);

  logic [6:0]              sample_bits [0:4];
  logic [2:0]              sample_codes [0:4][0:INTERP_DIGITS-1];
  logic [INTERP_WIDTH-1:0] interp_rows [0:1][0:INTERP_ROWS-1];
  logic [INTERP_WIDTH-1:0] interp_vectors [0:1][0:INTERP_VECTORS-1];
  logic [INTERP_BITS-1:0]  interp_packed [0:1];
  logic [INTERP_BITS-1:0]  interp_product_vectors_q [0:1];

  // Sample digits
  always_comb begin
    for (int w = 0; w < 5; w++) begin
      sample_bits[w] = {window_q[w], 1'b0};
      for (int k = 0; k < INTERP_DIGITS; k++) begin
        sample_codes[w][k] = rtr_csa_pkg::booth_code(sample_bits[w][2*k +: 3]);
      end
    end
  end

  // Rows, lane 0 from window_q[1..4] and lane 1 from window_q[0..3]
  always_comb begin
    for (int j = 0; j < 2; j++) begin
      for (int k = 0; k < INTERP_DIGITS; k++) begin
        for (int p = 0; p < 4; p++) begin
          interp_rows[j][4*k+p] = INTERP_WIDTH'(rtr_csa_pkg::booth_row(sample_codes[p+1-j][k], coef_q[8*p +: 8])) << (2*k);
        end
      end

      for (int k = 1; k < INTERP_DIGITS; k++) begin
        for (int p = 0; p < 4; p++) begin
          interp_rows[j][4*k+p][2*k-2] = sample_codes[p+1-j][k-1][2];
        end
      end

      for (int p = 1; p < 4; p++) begin
        interp_rows[j][4*INTERP_DIGITS+p-1]                    = '0;
        interp_rows[j][4*INTERP_DIGITS+p-1][2*INTERP_DIGITS-2] = sample_codes[p+1-j][INTERP_DIGITS-1][2];
      end

      interp_rows[j][INTERP_ROWS-1]                    = INTERP_OFFSET;
      interp_rows[j][INTERP_ROWS-1][2*INTERP_DIGITS-2] = sample_codes[1-j][INTERP_DIGITS-1][2];
    end
  end

  for (genvar j = 0; j < 2; j++) begin : g_interp_tree
    rtr_csa_tree #(
      .WIDTH   (INTERP_WIDTH),
      .ROWS    (INTERP_ROWS),
      .VECTORS (INTERP_VECTORS)
    ) u_tree (
      .rows    (interp_rows[j]),
      .vectors (interp_vectors[j])
    );
  end

  // Stored columns
  always_comb begin
    for (int j = 0; j < 2; j++) begin
      interp_packed[j] = '0;
      for (int v = 0; v < INTERP_VECTORS; v++) begin
        for (int c = 0; c < INTERP_WIDTH; c++) begin
          if (INTERP_MASKS[rtr_csa_pkg::MAX_WIDTH*v+c]) begin
            interp_packed[j][int'(INTERP_PLACES[8*(rtr_csa_pkg::MAX_WIDTH*v+c) +: 8])] = interp_vectors[j][v][c];
          end
        end
      end
    end
  end

  always_ff @(posedge clk_interp) begin
    interp_product_vectors_q <= interp_packed;
  end

  // ------------------------------------------------------------------------
  // Stage 3, interpolator sums
  // ------------------------------------------------------------------------

  logic [INTERP_WIDTH-1:0] interp_stored [0:1][0:INTERP_VECTORS-1];
  logic signed [15:0]      interp_sum [0:1];
  logic signed [11:0]      interp_round [0:1];
  logic signed [7:0]       y_q [0:1];

  // Vectors from the stored columns
  always_comb begin
    for (int j = 0; j < 2; j++) begin
      for (int v = 0; v < INTERP_VECTORS; v++) begin
        interp_stored[j][v] = '0;
        for (int c = 0; c < INTERP_WIDTH; c++) begin
          if (INTERP_MASKS[rtr_csa_pkg::MAX_WIDTH*v+c]) begin
            interp_stored[j][v][c] = interp_product_vectors_q[j][int'(INTERP_PLACES[8*(rtr_csa_pkg::MAX_WIDTH*v+c) +: 8])];
          end
        end
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      interp_sum[j] = '0;
      for (int v = 0; v < INTERP_VECTORS; v++) begin
        interp_sum[j] = interp_sum[j] + interp_stored[j][v];
      end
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

  // Each tap is stored as the codes of its four Booth digits, which keeps
  // the recoding out of stage 4. Digit k takes bits 3k+2:3k (negate, double,
  // single). The taps only change on a set load.
  localparam int EQ_DIGITS = 4;

  logic [8:0]             tap_bits [0:EQ_TAPS-1];
  logic [3*EQ_DIGITS-1:0] tap_codes [0:EQ_TAPS-1];
  logic [3*EQ_DIGITS-1:0] tap_q [0:EQ_TAPS-1];

  always_comb begin
    for (int i = 0; i < EQ_TAPS; i++) begin
      tap_bits[i] = {tap_word[8*i +: 8], 1'b0};
      for (int k = 0; k < EQ_DIGITS; k++) begin
        tap_codes[i][3*k +: 3] = rtr_csa_pkg::booth_code(tap_bits[i][2*k +: 3]);
      end
    end
  end

  always_ff @(posedge clk_taps) begin
    for (int i = 0; i < EQ_TAPS; i++) begin
      if (rst) begin
        tap_q[i] <= '0;
      end else begin
        tap_q[i] <= tap_codes[i];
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
  // Stage 4, equalizer carry-save tree
  // ------------------------------------------------------------------------

  // The Booth rows of all products of a lane (a tap digit times the symbol)
  // are reduced together to four vectors, which is as far as the cycle
  // reaches. The partial sum fits in 20 bits, so the sum of the vectors
  // modulo 2^20 is the partial sum itself.
  localparam int EQ_WIDTH   = 20;
  localparam int EQ_ROWS    = rtr_csa_pkg::booth_row_count(EQ_TAPS, EQ_DIGITS);
  localparam int EQ_VECTORS = 4;

  localparam logic [EQ_WIDTH-1:0] EQ_OFFSET = EQ_WIDTH'(rtr_csa_pkg::booth_offset(EQ_TAPS, EQ_DIGITS, EQ_WIDTH));

  localparam rtr_csa_pkg::masks_t EQ_MASKS =
      rtr_csa_pkg::tree_masks(rtr_csa_pkg::booth_masks(EQ_TAPS, EQ_DIGITS, EQ_WIDTH), EQ_ROWS, EQ_VECTORS, EQ_WIDTH);

  localparam int                   EQ_BITS   = rtr_csa_pkg::stored_bits(EQ_MASKS, EQ_VECTORS);
  localparam rtr_csa_pkg::places_t EQ_PLACES = rtr_csa_pkg::stored_places(EQ_MASKS, EQ_VECTORS);

  logic signed [7:0]   symbol [0:1][0:EQ_TAPS-1];
  logic [EQ_WIDTH-1:0] eq_rows [0:1][0:EQ_ROWS-1];
  logic [EQ_WIDTH-1:0] eq_vectors [0:1][0:EQ_VECTORS-1];
  logic [EQ_BITS-1:0]  eq_packed [0:1];
  logic [EQ_BITS-1:0]  eq_product_vectors_q [0:1];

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

  // Rows
  always_comb begin
    for (int j = 0; j < 2; j++) begin
      for (int k = 0; k < EQ_DIGITS; k++) begin
        for (int i = 0; i < EQ_TAPS; i++) begin
          eq_rows[j][EQ_TAPS*k+i] = EQ_WIDTH'(rtr_csa_pkg::booth_row(tap_q[i][3*k +: 3], symbol[j][i])) << (2*k);
        end
      end

      for (int k = 1; k < EQ_DIGITS; k++) begin
        for (int i = 0; i < EQ_TAPS; i++) begin
          eq_rows[j][EQ_TAPS*k+i][2*k-2] = tap_q[i][3*k-1];
        end
      end

      for (int i = 1; i < EQ_TAPS; i++) begin
        eq_rows[j][EQ_TAPS*EQ_DIGITS+i-1]                = '0;
        eq_rows[j][EQ_TAPS*EQ_DIGITS+i-1][2*EQ_DIGITS-2] = tap_q[i][3*EQ_DIGITS-1];
      end

      eq_rows[j][EQ_ROWS-1]                = EQ_OFFSET;
      eq_rows[j][EQ_ROWS-1][2*EQ_DIGITS-2] = tap_q[0][3*EQ_DIGITS-1];
    end
  end

  for (genvar j = 0; j < 2; j++) begin : g_eq_tree
    rtr_csa_tree #(
      .WIDTH   (EQ_WIDTH),
      .ROWS    (EQ_ROWS),
      .VECTORS (EQ_VECTORS)
    ) u_tree (
      .rows    (eq_rows[j]),
      .vectors (eq_vectors[j])
    );
  end

  // Stored columns
  always_comb begin
    for (int j = 0; j < 2; j++) begin
      eq_packed[j] = '0;
      for (int v = 0; v < EQ_VECTORS; v++) begin
        for (int c = 0; c < EQ_WIDTH; c++) begin
          if (EQ_MASKS[rtr_csa_pkg::MAX_WIDTH*v+c]) begin
            eq_packed[j][int'(EQ_PLACES[8*(rtr_csa_pkg::MAX_WIDTH*v+c) +: 8])] = eq_vectors[j][v][c];
          end
        end
      end
    end
  end

  always_ff @(posedge clk_equalizer) begin
    eq_product_vectors_q <= eq_packed;
  end

  // ------------------------------------------------------------------------
  // Stage 5, partial sums
  // ------------------------------------------------------------------------

  logic [EQ_WIDTH-1:0] eq_stored [0:1][0:EQ_VECTORS-1];
  logic [EQ_WIDTH-1:0] partial [0:1];

  // Vectors from the stored columns
  always_comb begin
    for (int j = 0; j < 2; j++) begin
      for (int v = 0; v < EQ_VECTORS; v++) begin
        eq_stored[j][v] = '0;
        for (int c = 0; c < EQ_WIDTH; c++) begin
          if (EQ_MASKS[rtr_csa_pkg::MAX_WIDTH*v+c]) begin
            eq_stored[j][v][c] = eq_product_vectors_q[j][int'(EQ_PLACES[8*(rtr_csa_pkg::MAX_WIDTH*v+c) +: 8])];
          end
        end
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      partial[j] = '0;
      for (int v = 0; v < EQ_VECTORS; v++) begin
        partial[j] = partial[j] + eq_stored[j][v];
      end
    end
  end

  always_ff @(posedge clk_equalizer) begin
    psum0 <= partial[0];
    psum1 <= partial[1];
  end

endmodule
