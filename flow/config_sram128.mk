# ==============================================================================
# config_sram128.mk             Flow settings of the four-SRAM derivative
# ==============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# The four 84 um macros take one row against the north core edge. The prior
# and short-tap macros form the west pair, nearest the loop and the front-end
# outputs, and the long-tap macros the east pair. Each pin channel keeps the
# 8 um of release 3.0, since the macro edge carries as many pins per um.
export SRAM_ROWS          = north:ya,yb,xa,xb

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# The write buffer's control and forwarding registers have a gate of their
# own, with the store root gate's enable. Its registers get a hand-built
# branch trimmed to the mean register arrival, as the always-on and loop
# registers do, and the store root gate clocks the SRAMs alone.
export STORE_BUFFER_GATE  = u_store.u_gate_buffer.u_icg

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# Every endpoint floor is held through the repair after global routing.
export FLOORS_HELD        = 1
