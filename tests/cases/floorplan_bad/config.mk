# ==============================================================================
# config.mk                     Flow settings that break the floorplan rules
# ==============================================================================

export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M9
export SRAM_CHANNEL       = 8.0
export MACRO_HALO         = 1.08
