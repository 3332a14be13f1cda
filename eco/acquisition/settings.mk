# ==============================================================================
# settings.mk                   Acquisition change: unlocked_read, skew_hold
# ==============================================================================

ECO_RUN          := r17

# unlocked_read and its end term sit in the loop, under the loop root gate.
ECO_CLOCK_ROOT   := u_clocks.u_gate_loop.u_icg
ECO_CLOCK_LEAVES := clk_loop_leaf_*
