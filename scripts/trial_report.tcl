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
read_liberty $platform/lib/NLDM/$::env(SRAM_MACRO).lib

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

# ------------------------------------------------------------------------------
# Worst slack by path class
# ------------------------------------------------------------------------------
# The classes of the sign-off path report, each read as the worst path
# between its start and end points.
set srams {}
set registers {}
foreach cell [all_registers -edge_triggered -cells] {
    if {[[[$block findInst [get_full_name $cell]] getMaster] isBlock]} {
        lappend srams $cell
    } else {
        lappend registers $cell
    }
}
set gate_enables {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend gate_enables [get_pins [$inst getName]/ENA] }
}

proc class_slack {args} {
    set path [lindex [find_timing_paths -path_delay max -sort_by_slack {*}$args] 0]
    if {$path eq ""} { return "none" }
    format %.1f [get_property $path slack]
}

set classes [list \
    "register to register" [list -from $registers -to $registers] \
    "input to register"    [list -from [all_inputs] -to $registers] \
    "register to output"   [list -to [all_outputs]] \
    "into SRAM"            [list -to $srams] \
    "out of SRAM"          [list -from $srams] \
    "clock crossing"       [list -from [get_clocks clk_cfg] -to [get_clocks clk_core]] \
    "clock gate enable"    [list -to $gate_enables]]

set channel [open $out/classes.txt w]
puts $channel "$groups_title: worst setup slack (ps) by path class\n"
foreach {title arguments} $classes {
    puts $channel [format "%-26s %9s" $title [class_slack {*}$arguments]]
}
close $channel
