# ==============================================================================
# settings.mk                   Trial metal-only change: lock acquisitions
# ==============================================================================

ECO_RUN          := r15

# The new registers sit in the loop, under the loop root gate.
ECO_CLOCK_ROOT   := u_clocks.u_gate_loop.u_icg
ECO_CLOCK_LEAVES := clk_loop_leaf_*
