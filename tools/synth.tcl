# ==============================================================================
# synth.tcl                     gatesyn synthesis of recanati_tr at SS
# ==============================================================================

set platform   $::env(PLATFORM_DIR)
set libs       $platform/lib/NLDM
set out        $::env(SYNTH_OUT)

set_thread_count $::env(SYNTH_THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# LVT comes first, so it sets the units and is preferred on a tie.
foreach vt $::env(SYNTH_VT) {
    read_liberty [glob $libs/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]
}
read_liberty $libs/$::env(SRAM_MACRO).lib

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(SYNTH_VT) {
    set tag [string map {VT ""} $vt]
    read_lef -library $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef -library $platform/lef/$::env(SRAM_MACRO).lef

# DFFHQx4 has no scan twin, and the scan flops go in by swap after the floorplan.
# A metal-only change may use only the masters of the spare cells, so
# SYNTH_ONLY_CELLS then bars every other cell, macros and the instantiated
# clock gates aside.
if {[info exists ::env(SYNTH_ONLY_CELLS)] && $::env(SYNTH_ONLY_CELLS) ne ""} {
    set barred {}
    foreach cell [get_lib_cells *] {
        if {[lsearch -exact $::env(SYNTH_ONLY_CELLS) [get_name $cell]] < 0} {
            lappend barred $cell
        }
    }
    set_dont_use $barred
} else {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* SDF*}
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_FILES)

# Signoff pairs registers by name with the RTL, so none may be merged or inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Nets that a layout keeps for later metal-only changes (the derivative's
# register write decodes): each stays, with its driver serving no other logic.
if {[info exists ::env(SYNTH_KEEP_NETS)] && $::env(SYNTH_KEEP_NETS) ne ""} {
    foreach name $::env(SYNTH_KEEP_NETS) {
        set net [get_nets $name]
        if {[llength $net] != 1} {
            error "synth: SYNTH_KEEP_NETS names $name, which is not one net"
        }
        set_dont_touch $net
    }
}

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------
synthesize -stages $out/stages

write_netlist $out/synth.v

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
report_results
report_design_area
report_cell_usage
