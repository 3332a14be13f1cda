# ==============================================================================
# global_route.tcl              Routing layers and capacity for global route
# ==============================================================================

set_routing_layers -signal M2-M7
set_routing_layers -clock  M4-M7

# ------------------------------------------------------------------------------
# Capacity reserve
# ------------------------------------------------------------------------------
# M2 and M3 keep a quarter of their tracks for pin access. The channel mouths
# between the SRAM pairs need tracks on M4 to M7, which carry no pins, so
# those layers keep less in reserve.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15
