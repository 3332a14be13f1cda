# ==============================================================================
# tapcell.tcl                   Well taps and row cuts around macros
# ==============================================================================

# ASAP7 allows 30 um from a tap, so taps every 25 um leave margin at row ends.
tapcell \
    -distance       25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master  $::env(TAP_CELL_NAME) \
    -halo_width_x   $::env(MACRO_HALO) \
    -halo_width_y   $::env(MACRO_HALO)
