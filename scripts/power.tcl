# ==============================================================================
# power.tcl                     Power of one bench window at TT
# ==============================================================================

set platform $::env(PLATFORM_DIR)
set report   $::env(POWER_REPORT)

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

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    set parasitics "extracted ($::env(POWER_SPEF))"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# ------------------------------------------------------------------------------
# Activity and power
# ------------------------------------------------------------------------------
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation > $report.annotation

set file [open $report w]
puts $file "parasitics $parasitics"
close $file
report_power -digits 6 >> $report
report_power -instances [get_cells *] -digits 8 > $report.instances

# ------------------------------------------------------------------------------
# Registers with their clock pins alone
# ------------------------------------------------------------------------------
# Every register pin but the clock keeps its duty and loses its toggles, so
# the registers' power that remains is what their clock pins draw. The duties
# are read before the first change, because each change makes the next read
# propagate the activities again.
set registers {}
foreach cell [all_registers -cells] {
    if {![string match fakeram* [get_property $cell ref_name]]} {
        lappend registers $cell
    }
}
set clock_pins {}
foreach pin [all_registers -clock_pins] {
    dict set clock_pins $pin 1
}

set duties {}
foreach pin [get_pins -of_objects $registers] {
    if {![dict exists $clock_pins $pin]} {
        dict lappend duties [lindex [get_property $pin activity] 1] $pin
    }
}
dict for {duty pins} $duties {
    set_power_activity -pins $pins -density 0 -duty $duty
}
report_power -instances $registers -digits 8 > $report.clock_pins
