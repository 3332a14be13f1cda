# ==============================================================================
# power_netlist.tcl             Netlist of the layout for activity runs
# ==============================================================================

set platform $::env(PLATFORM_DIR)
set out      $::env(POWER_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$::env(SRAM_MACRO).lef
read_def $::env(POWER_DEF)

# Taps and fillers have no function, so the simulation leaves them out.
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER* FILLERxp5_ASAP7_75t_R DECAP*} $out/netlist.v
