# ==============================================================================
# place_image.tcl               Picture of the placed layout
# ==============================================================================

set platform $::env(PLATFORM_DIR)
set out      $::env(PLACE_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$::env(SRAM_MACRO).lef
read_def $out/placed.def

# The power grid covers the cells, so supply nets are left out of the picture.
save_image -resolution 0.2 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $out/placed.png
