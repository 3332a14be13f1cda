// ==========================================================================
// rtr_detector.sv : slicer, Mueller-Muller terms and timing errors
// ==========================================================================

module rtr_detector (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               held_single,
  input  logic               hist_clear,
  input  logic        [1:0]  valid6,
  input  logic signed [7:0]  z0,
  input  logic signed [7:0]  z1,
  input  logic signed [7:0]  pa0,
  input  logic signed [7:0]  pa1,
  input  logic signed [7:0]  pb0,
  input  logic signed [7:0]  pb1,
  output logic        [15:0] sd_sample,
  output logic        [5:0]  sd_decision,
  output logic        [1:0]  sd_valid,
  output logic signed [11:0] te_j,
  output logic signed [11:0] te_a,
  output logic signed [11:0] te_b,
  output logic        [7:0]  se,
  output logic               te_valid
);

  function automatic logic signed [2:0] slice(input logic signed [7:0] value);
    if (value < -8'sd48) begin
      slice = -3'sd2;
    end else if (value < -8'sd16) begin
      slice = -3'sd1;
    end else if (value < 8'sd16) begin
      slice = 3'sd0;
    end else if (value < 8'sd48) begin
      slice = 3'sd1;
    end else begin
      slice = 3'sd2;
    end
  endfunction

  // x * dp - xp * d, exact in 11 bits
  function automatic logic signed [10:0] mm_term(
    input logic signed [7:0] value,
    input logic signed [2:0] decision,
    input logic signed [7:0] value_prev,
    input logic signed [2:0] decision_prev
  );
    mm_term = 11'(value) * 11'(decision_prev) - 11'(value_prev) * 11'(decision);
  endfunction

  // ------------------------------------------------------------------------
  // Leaf clock gates
  // ------------------------------------------------------------------------

  // The reader terms, their history and TE_A, TE_B only feed the skew loops,
  // which hold in single mode, so they hold as well. held_single changes only
  // at a read start, long before the first valid pair reaches stage 6.
  logic dual;
  logic term_enable;
  logic skew_term_enable;
  logic history_enable;
  logic skew_history_enable;
  logic clk_terms;
  logic clk_skew_terms;
  logic clk_history;
  logic clk_skew_history;
  logic clk_skew_errors;

  assign dual                = ~held_single;
  assign term_enable         = valid6[0] | valid6[1];
  assign skew_term_enable    = term_enable & dual;
  assign history_enable      = valid6[1] | hist_clear | rst;
  assign skew_history_enable = (valid6[1] & dual) | hist_clear | rst;

  rtr_clock_gate u_gate_terms (
    .clk         (clk),
    .enable      (term_enable),
    .test_enable (scan_en),
    .gclk        (clk_terms)
  );

  rtr_clock_gate u_gate_skew_terms (
    .clk         (clk),
    .enable      (skew_term_enable),
    .test_enable (scan_en),
    .gclk        (clk_skew_terms)
  );

  rtr_clock_gate u_gate_history (
    .clk         (clk),
    .enable      (history_enable),
    .test_enable (scan_en),
    .gclk        (clk_history)
  );

  rtr_clock_gate u_gate_skew_history (
    .clk         (clk),
    .enable      (skew_history_enable),
    .test_enable (scan_en),
    .gclk        (clk_skew_history)
  );

  rtr_clock_gate u_gate_skew_errors (
    .clk         (clk),
    .enable      (dual),
    .test_enable (scan_en),
    .gclk        (clk_skew_errors)
  );

  // ------------------------------------------------------------------------
  // Slicer
  // ------------------------------------------------------------------------

  logic signed [2:0] d0;
  logic signed [2:0] d1;

  assign d0 = slice(z0);
  assign d1 = slice(z1);

  // ------------------------------------------------------------------------
  // Stage 7, outputs
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      sd_sample   <= 16'h0000;
      sd_decision <= 6'b000000;
      sd_valid    <= 2'b00;
    end else begin
      sd_sample[7:0]   <= valid6[0] ? z0 : 8'sd0;
      sd_sample[15:8]  <= valid6[1] ? z1 : 8'sd0;
      sd_decision[2:0] <= valid6[0] ? d0 : 3'sd0;
      sd_decision[5:3] <= valid6[1] ? d1 : 3'sd0;
      sd_valid         <= valid6;
    end
  end

  // ------------------------------------------------------------------------
  // Stage 7, detector history
  // ------------------------------------------------------------------------

  // Lane 1 is valid in every valid pair, so the history always takes lane 1.
  logic signed [7:0] z_prev_q;
  logic signed [2:0] d_prev_q;
  logic signed [7:0] pa_prev_q;
  logic signed [7:0] pb_prev_q;

  always_ff @(posedge clk_history) begin
    if (rst || hist_clear) begin
      z_prev_q <= 8'sd0;
      d_prev_q <= 3'sd0;
    end else begin
      z_prev_q <= z1;
      d_prev_q <= d1;
    end
  end

  always_ff @(posedge clk_skew_history) begin
    if (rst || hist_clear) begin
      pa_prev_q <= 8'sd0;
      pb_prev_q <= 8'sd0;
    end else begin
      pa_prev_q <= pa1;
      pb_prev_q <= pb1;
    end
  end

  // ------------------------------------------------------------------------
  // Stage 7, Mueller-Muller terms
  // ------------------------------------------------------------------------

  // Lane 1 follows lane 0 when lane 0 is valid, else the history.
  logic signed [7:0]  z_before1;
  logic signed [2:0]  d_before1;
  logic signed [7:0]  pa_before1;
  logic signed [7:0]  pb_before1;
  logic signed [10:0] term_j_q [0:1];
  logic signed [10:0] term_a_q [0:1];
  logic signed [10:0] term_b_q [0:1];

  assign z_before1  = valid6[0] ? z0  : z_prev_q;
  assign d_before1  = valid6[0] ? d0  : d_prev_q;
  assign pa_before1 = valid6[0] ? pa0 : pa_prev_q;
  assign pb_before1 = valid6[0] ? pb0 : pb_prev_q;

  always_ff @(posedge clk_terms) begin
    term_j_q[0] <= mm_term(z0, d0, z_prev_q,  d_prev_q);
    term_j_q[1] <= mm_term(z1, d1, z_before1, d_before1);
  end

  // The decisions are isolated from the reader terms in single mode, so
  // that their products stay quiet.
  logic signed [2:0] skew_d0;
  logic signed [2:0] skew_d1;
  logic signed [2:0] skew_d_prev;
  logic signed [2:0] skew_d_before1;

  assign skew_d0        = d0 & {3{dual}};
  assign skew_d1        = d1 & {3{dual}};
  assign skew_d_prev    = d_prev_q & {3{dual}};
  assign skew_d_before1 = d_before1 & {3{dual}};

  always_ff @(posedge clk_skew_terms) begin
    term_a_q[0] <= mm_term(pa0, skew_d0, pa_prev_q,  skew_d_prev);
    term_b_q[0] <= mm_term(pb0, skew_d0, pb_prev_q,  skew_d_prev);
    term_a_q[1] <= mm_term(pa1, skew_d1, pa_before1, skew_d_before1);
    term_b_q[1] <= mm_term(pb1, skew_d1, pb_before1, skew_d_before1);
  end

  // ------------------------------------------------------------------------
  // Stage 8, timing errors and slicer error
  // ------------------------------------------------------------------------

  // Empty lanes leave zeros in sd_sample and sd_decision, so their slicer
  // error is zero without a mask.
  logic        [1:0]  skew_valid;
  logic signed [11:0] masked_j [0:1];
  logic signed [11:0] masked_a [0:1];
  logic signed [11:0] masked_b [0:1];
  logic signed [8:0]  slicer_error [0:1];
  logic        [6:0]  slicer_magnitude [0:1];

  assign skew_valid = sd_valid & {2{dual}};

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      masked_j[j]         = sd_valid[j] ? 12'(term_j_q[j]) : 12'sd0;
      masked_a[j]         = skew_valid[j] ? 12'(term_a_q[j]) : 12'sd0;
      masked_b[j]         = skew_valid[j] ? 12'(term_b_q[j]) : 12'sd0;
      slicer_error[j]     = 9'($signed(sd_sample[8*j +: 8])) - 9'(32 * $signed(sd_decision[3*j +: 3]));
      slicer_magnitude[j] = 7'(slicer_error[j] < 0 ? -slicer_error[j] : slicer_error[j]);
    end
  end

  always_ff @(posedge clk) begin
    te_j <= masked_j[0] + masked_j[1];
    se   <= 8'(slicer_magnitude[0]) + 8'(slicer_magnitude[1]);
  end

  // te_a and te_b keep stale values in single mode. The skew loops read
  // them only with te_valid in dual mode.
  always_ff @(posedge clk_skew_errors) begin
    te_a <= masked_a[0] + masked_a[1];
    te_b <= masked_b[0] + masked_b[1];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      te_valid <= 1'b0;
    end else begin
      te_valid <= sd_valid[0] | sd_valid[1];
    end
  end

endmodule
