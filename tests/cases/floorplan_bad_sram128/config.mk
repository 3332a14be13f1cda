# ==============================================================================
# config.mk                     Derivative settings that break the floorplan rules
# ==============================================================================

export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M9
export SRAM_CHANNEL       = 8.0
export MACRO_HALO         = 1.08
export SRAM_ROWS          = north:ya,yb,xa,xb
export PIN_FRAME          = 16.72 42.0 8.0 1.08
