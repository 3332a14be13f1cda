// ==========================================================================
// rtr_clock_ctrl.sv : reset synchronizers and root clock gates
// ==========================================================================

module rtr_clock_ctrl (
  input  logic clk_core,
  input  logic clk_cfg,
  input  logic core_rst_n,
  input  logic cfg_rst_n,
  input  logic scan_en,
  input  logic active_next,
  input  logic held_single_next,
  input  logic load_next,
  input  logic access_wait,
  input  logic store_wait,
  input  logic store_drain,
  input  logic sel,
  output logic core_rst,
  output logic cfg_rst,
  output logic clk_read_a,
  output logic clk_read_b,
  output logic clk_loop,
  output logic clk_store
);

  logic enable_read_a_q;
  logic enable_read_b_q;
  logic enable_loop_q;

  // --------------------------------------------------------------------------
  // Reset synchronizers
  // --------------------------------------------------------------------------

  rtr_reset_sync u_core_reset (
    .clk         (clk_core),
    .rst_n_async (core_rst_n),
    .rst         (core_rst)
  );

  rtr_reset_sync u_cfg_reset (
    .clk         (clk_cfg),
    .rst_n_async (cfg_rst_n),
    .rst         (cfg_rst)
  );

  // --------------------------------------------------------------------------
  // Root enables
  // --------------------------------------------------------------------------

  // Each root has its own enable flop, placed beside its gate. The reset and
  // access terms are ORed in after the flop, because a STATUS write must reach
  // the loop in the cycle in which the core carries it out.
  always_ff @(posedge clk_core) begin
    enable_read_a_q <= active_next | load_next;
    enable_read_b_q <= (active_next & ~held_single_next) | load_next;
    enable_loop_q   <= active_next | load_next;
  end

  // --------------------------------------------------------------------------
  // Root gates
  // --------------------------------------------------------------------------

  rtr_clock_gate u_gate_read_a (
    .clk         (clk_core),
    .enable      (enable_read_a_q | core_rst | access_wait),
    .test_enable (scan_en),
    .gclk        (clk_read_a)
  );

  rtr_clock_gate u_gate_read_b (
    .clk         (clk_core),
    .enable      (enable_read_b_q | core_rst | access_wait),
    .test_enable (scan_en),
    .gclk        (clk_read_b)
  );

  rtr_clock_gate u_gate_loop (
    .clk         (clk_core),
    .enable      (enable_loop_q | core_rst | access_wait),
    .test_enable (scan_en),
    .gclk        (clk_loop)
  );

  rtr_clock_gate u_gate_store (
    .clk         (clk_core),
    .enable      (sel | store_wait | store_drain),
    .test_enable (scan_en),
    .gclk        (clk_store)
  );

endmodule
