# ==============================================================================
# power_sdf.tcl                 SDF of the routed layout at TT
# ==============================================================================

set platform $::env(PLATFORM_DIR)

# ------------------------------------------------------------------------------
# Typical corner
# ------------------------------------------------------------------------------
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_TT_nldm_*.lib*] {
    read_liberty $lib
}
read_liberty $platform/lib/NLDM/$::env(SRAM_MACRO).lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$::env(SRAM_MACRO).lef
read_def $::env(POWER_DEF)

read_sdc $::env(POWER_SDC)
read_spef $::env(POWER_SPEF)

# ------------------------------------------------------------------------------
# Delays
# ------------------------------------------------------------------------------
write_sdf -digits 4 $::env(POWER_SDF)
