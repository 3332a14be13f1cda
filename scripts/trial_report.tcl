# ==============================================================================
# trial_report.tcl              Timing after clock tree and global route
# ==============================================================================

set platform $::env(PLATFORM_DIR)
set out      $::env(TRIAL_DIR)

# ------------------------------------------------------------------------------
# Slow corner only
# ------------------------------------------------------------------------------
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_nldm_*.lib*] {
    read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

read_db $::env(TRIAL_DB)
write_def $out/trial.def

set ::clock_tree_built 1
read_sdc $::env(TRIAL_SDC)
source $platform/setRC.tcl
estimate_parasitics -global_routing

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------
set block [ord::get_db_block]
set registers 0
set cells     0
set slvt      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
    if {[$master isSequential]} { incr registers }
}

set summary [open $out/summary.txt w]
puts $summary [format "%-24s %s" "cells" $cells]
puts $summary [format "%-24s %s" "sequential cells" $registers]
puts $summary [format "%-24s %.1f %%" "SLVT share" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "%-24s %.1f ps" "WNS at SS" [sta::worst_slack -max]]
puts $summary [format "%-24s %.1f ps" "TNS at SS" [sta::total_negative_slack -max]]
close $summary

set channel [open $out/timing.rpt w]
puts $channel "Clock tree and global route at SS, func mode, propagated clocks\n"
close $channel
with_output_to_variable text { report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} }
set channel [open $out/timing.rpt a]
puts $channel $text
close $channel

# ------------------------------------------------------------------------------
# Worst slack by endpoint group
# ------------------------------------------------------------------------------
set groups_title "Clock tree and global route at SS, func mode, propagated clocks"
source [file join [file dirname [info script]] endpoint_groups.tcl]
