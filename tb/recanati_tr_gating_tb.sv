// ==========================================================================
// recanati_tr_gating_tb.sv : root and NCO clock gate checks
// ==========================================================================

`timescale 1ns/1ps

package rtr_gating_pkg;

  typedef enum int {
    ROOT_READ_A,
    ROOT_READ_B,
    ROOT_LOOP,
    NCO_A,
    NCO_B,
    GATES
  } gate_t;

  // instance paths of the gates
  localparam string GATE_PATH [GATES] = '{
    "u_clocks.u_gate_read_a.",
    "u_clocks.u_gate_read_b.",
    "u_clocks.u_gate_loop.",
    "u_loop.u_gate_nco.",
    "u_loop.u_gate_nco_b."
  };

  localparam string GATE_NAME [GATES] = '{
    "reader A root",
    "reader B root",
    "loop root",
    "reader A NCO copy",
    "reader B NCO copy"
  };

  int probes_found [GATES] = '{default: 0};
  int edges_passed [GATES] = '{default: 0};

  function automatic int gate_of(input string path);
    for (int gate = 0; gate < GATES; gate++) begin
      for (int at = 0; at + GATE_PATH[gate].len() <= path.len(); at++) begin
        if (path.substr(at, at + GATE_PATH[gate].len() - 1) == GATE_PATH[gate]) begin
          return gate;
        end
      end
    end
    return -1;
  endfunction

endpackage

// ==========================================================================
// Probe bound into every clock gate cell
// ==========================================================================

module rtr_gate_probe (
  input logic gclk
);

  import rtr_gating_pkg::*;

  int gate = -1;

  initial begin
    gate = gate_of($sformatf("%m"));
    if (gate >= 0) begin
      probes_found[gate]++;
    end
  end

  always @(posedge gclk) begin
    if (gate >= 0) begin
      edges_passed[gate]++;
    end
  end

endmodule

// ==========================================================================
// Bench top
// ==========================================================================

module recanati_tr_gating_tb;

  import rtr_gating_pkg::*;

  localparam int DRAIN_CYCLES = 10;
  localparam int LONG_AGO     = 1000;

  recanati_tr_tb bench ();

  // The mutants check simulates a flat copy of the design, in which only
  // kit cells keep their instance names (as escaped names). The probe is
  // therefore bound to the gate cell, and finds its gate from its own path.
  bind ICGx1_ASAP7_75t_L rtr_gate_probe u_gate_probe (
    .gclk (GCLK)
  );

  // ------------------------------------------------------------------------
  // Read control from the reference model
  // ------------------------------------------------------------------------

  logic clk;
  logic core_reset;
  logic rg;
  logic start;
  logic held_single;
  logic pending;

  assign clk         = bench.clk_core;
  assign core_reset  = bench.u_reference.core_rst;
  assign rg          = bench.u_reference.rg;
  assign start       = rg & ~bench.u_reference.rg_prev;
  assign held_single = bench.u_reference.held_single;
  assign pending     = bench.u_reference.load_pending |
                       (bench.u_reference.req_sync & ~bench.u_reference.core_ack);

  // ------------------------------------------------------------------------
  // Drain after read gate falls
  // ------------------------------------------------------------------------

  int   since_read;
  logic active;

  always @(posedge clk) begin
    if (core_reset) begin
      since_read <= LONG_AGO;
    end else if (rg) begin
      since_read <= 1;
    end else if (since_read < LONG_AGO) begin
      since_read <= since_read + 1;
    end
  end

  assign active = rg | (since_read >= 1 && since_read <= DRAIN_CYCLES);

  // ------------------------------------------------------------------------
  // Expected gate state at each edge
  // ------------------------------------------------------------------------

  logic must_pass [GATES];

  always @(posedge clk) begin
    must_pass[ROOT_READ_A] <= active | core_reset | pending;
    must_pass[ROOT_READ_B] <= (active & ~held_single) | core_reset | pending;
    must_pass[ROOT_LOOP]   <= active | core_reset | pending;
    must_pass[NCO_A]       <= rg | core_reset;
    must_pass[NCO_B]       <= (rg & ~held_single) | start | core_reset;
  end

  // ------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------

  // Failures go to the bench's own count, so that its verdict includes them.
  function automatic void gate_fail(input string reason);
    bench.fail($sformatf("gating: %s", reason));
  endfunction

  initial begin
    #1;
    for (int gate = 0; gate < GATES; gate++) begin
      if (probes_found[gate] != 1) begin
        gate_fail($sformatf("%0d probes found at the %s gate", probes_found[gate], GATE_NAME[gate]));
      end
    end
  end

  int   edges_before [GATES] = '{default: 0};
  logic passed;

  // A leaf gate sits below its root, so the edges that leave it are
  // counted, and not its enable. The bench starts its own checks once the
  // reset has reached every flop.
  always @(negedge clk) begin
    for (int gate = 0; gate < GATES; gate++) begin
      passed = edges_passed[gate] != edges_before[gate];
      edges_before[gate] = edges_passed[gate];
      if (bench.core_check_on) begin
        if (!passed && must_pass[gate]) begin
          gate_fail($sformatf("%s gate held an edge that it must pass", GATE_NAME[gate]));
        end else if (passed && !must_pass[gate]) begin
          gate_fail($sformatf("%s gate passed an edge that it must hold", GATE_NAME[gate]));
        end
      end
    end
  end

endmodule
