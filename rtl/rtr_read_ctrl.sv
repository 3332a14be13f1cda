// ==========================================================================
// rtr_read_ctrl.sv : read gate, fill count, drain and lane valid
// ==========================================================================

module rtr_read_ctrl #(
  parameter int EQ_TAPS = 8
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic       fmt_read_gate,
  input  logic       fmt_single,
  input  logic       nco_one,
  output logic       rg,
  output logic       single_q,
  output logic       start,
  output logic       sym0,
  output logic       active,
  output logic       active_next,
  output logic       held_single,
  output logic       held_single_next,
  output logic [1:0] valid6
);

  localparam int FILL_FULL    = EQ_TAPS + 6;
  localparam int FILL_BITS    = $clog2(FILL_FULL + 1);
  localparam int DRAIN_CYCLES = 10;

  logic                 rg_next;
  logic                 rg_prev;
  logic [3:0]           drain;
  logic [3:0]           drain_next;
  logic [FILL_BITS-1:0] fill;
  logic                 filled;
  logic [1:0]           valid0;
  logic [1:0]           valid_q [1:6];
  logic                 clk_valid;

  // --------------------------------------------------------------------------
  // Read gate and reader mode
  // --------------------------------------------------------------------------

  assign rg_next = fmt_read_gate & ~rst;

  always_ff @(posedge clk) begin
    rg       <= rg_next;
    rg_prev  <= rg;
    single_q <= fmt_single;
  end

  assign start = rg & ~rg_prev;
  assign sym0  = rg & rg_prev;

  assign held_single_next = rst   ? 1'b0 :
                            start ? single_q :
                                    held_single;

  always_ff @(posedge clk) begin
    held_single <= held_single_next;
  end

  // --------------------------------------------------------------------------
  // Drain count
  // --------------------------------------------------------------------------

  always_comb begin
    if (rst) begin
      drain_next = '0;
    end else if (rg) begin
      drain_next = 4'(DRAIN_CYCLES);
    end else if (drain != '0) begin
      drain_next = drain - 4'd1;
    end else begin
      drain_next = '0;
    end
  end

  assign active_next = rg_next | (drain_next != '0);

  always_ff @(posedge clk) begin
    drain  <= drain_next;
    active <= active_next;
  end

  // --------------------------------------------------------------------------
  // Fill count
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= '0;
    end else if (start) begin
      fill <= FILL_BITS'(1);
    end else if (rg && !filled) begin
      fill <= fill + FILL_BITS'(1);
    end
  end

  assign filled = fill == FILL_BITS'(FILL_FULL);

  // --------------------------------------------------------------------------
  // Lane valid, stages 0 to 6
  // --------------------------------------------------------------------------

  assign valid0[1] = sym0 & filled;
  assign valid0[0] = sym0 & filled & ~nco_one;

  rtr_clock_gate u_gate_valid (
    .clk         (clk),
    .enable      (active | rst),
    .test_enable (scan_en),
    .gclk        (clk_valid)
  );

  always_ff @(posedge clk_valid) begin
    if (rst) begin
      for (int stage = 1; stage <= 6; stage++) begin
        valid_q[stage] <= 2'b00;
      end
    end else begin
      valid_q[1] <= valid0;
      for (int stage = 2; stage <= 6; stage++) begin
        valid_q[stage] <= valid_q[stage-1];
      end
    end
  end

  assign valid6 = valid_q[6];

endmodule
