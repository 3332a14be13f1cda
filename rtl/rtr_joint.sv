// ==========================================================================
// rtr_joint.sv : joint equalizer sum and reader outputs
// ==========================================================================

module rtr_joint (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               held_single,
  input  logic signed [19:0] psum_a0,
  input  logic signed [19:0] psum_a1,
  input  logic signed [19:0] psum_b0,
  input  logic signed [19:0] psum_b1,
  output logic signed [7:0]  z0,
  output logic signed [7:0]  z1,
  output logic signed [7:0]  pa0,
  output logic signed [7:0]  pa1,
  output logic signed [7:0]  pb0,
  output logic signed [7:0]  pb1
);

  // Round half up at 2^6 and saturate to eight bits
  function automatic logic signed [7:0] scale8(input logic signed [20:0] value);
    logic signed [15:0] rounded;
    rounded = 16'((22'(value) + 22'sd32) >>> 6);
    if (rounded > 16'sd127) begin
      scale8 = 8'sd127;
    end else if (rounded < -16'sd128) begin
      scale8 = -8'sd128;
    end else begin
      scale8 = rounded[7:0];
    end
  endfunction

  // ------------------------------------------------------------------------
  // Reader B isolation
  // ------------------------------------------------------------------------

  // Reader B is gated in single mode and its stage-5 registers go stale, so
  // its operand is forced to zero for the joint sum.
  logic               dual;
  logic signed [19:0] operand_b0;
  logic signed [19:0] operand_b1;

  assign dual       = ~held_single;
  assign operand_b0 = psum_b0 & {20{dual}};
  assign operand_b1 = psum_b1 & {20{dual}};

  // ------------------------------------------------------------------------
  // Skew operands
  // ------------------------------------------------------------------------

  // p_A and p_B only feed the skew loops, which hold in single mode. Their
  // registers hold there as well, and reader A's operand is isolated.
  logic               clk_partial;
  logic signed [19:0] operand_a0;
  logic signed [19:0] operand_a1;

  assign operand_a0 = psum_a0 & {20{dual}};
  assign operand_a1 = psum_a1 & {20{dual}};

  rtr_clock_gate u_gate_partial (
    .clk         (clk),
    .enable      (dual),
    .test_enable (scan_en),
    .gclk        (clk_partial)
  );

  // ------------------------------------------------------------------------
  // Stage 6
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    z0 <= scale8(21'(psum_a0) + 21'(operand_b0));
    z1 <= scale8(21'(psum_a1) + 21'(operand_b1));
  end

  always_ff @(posedge clk_partial) begin
    pa0 <= scale8(21'(operand_a0));
    pa1 <= scale8(21'(operand_a1));
    pb0 <= scale8(21'(operand_b0));
    pb1 <= scale8(21'(operand_b1));
  end

endmodule
