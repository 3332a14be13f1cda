# ==============================================================================
# place_report.tcl              Placed DEF and timing at SS
# ==============================================================================

set platform $::env(PLATFORM_DIR)
set out      $::env(PLACE_DIR)

# ------------------------------------------------------------------------------
# Slow corner only
# ------------------------------------------------------------------------------
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_nldm_*.lib*] {
    read_liberty $lib
}
read_liberty $platform/lib/NLDM/$::env(SRAM_MACRO).lib

read_db $::env(PLACED_DB)
write_def $out/placed.def

read_sdc constraints/func_1200.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set cells      0
set cell_area  0.0
set macro_area 0.0
set slvt       0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} { incr slvt }
}

set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

set summary [open $out/summary.txt w]
puts $summary [format "%-24s %s" "cells" $cells]
puts $summary [format "%-24s %.1f um2" "cell area" $cell_area]
puts $summary [format "%-24s %.1f um2" "macro area" $macro_area]
puts $summary [format "%-24s %.3f x %.3f um" "die" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $summary [format "%-24s %.3f x %.3f um" "core" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $summary [format "%-24s %.1f %%" "utilization" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "%-24s %.1f %%" "SLVT share" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "%-24s %.1f ps" "WNS at SS" [sta::worst_slack -max]]
puts $summary [format "%-24s %.1f ps" "TNS at SS" [sta::total_negative_slack -max]]
close $summary

# ------------------------------------------------------------------------------
# Worst paths by stage
# ------------------------------------------------------------------------------
# A stage is the top-level instance that holds the capturing register.
set groups {}
foreach pin [all_registers -data_pins] {
    set name [get_full_name $pin]
    set stage [lindex [split $name "./"] 0]
    if {[string match u_* $stage]} { dict lappend groups $stage $pin }
}

set report $out/timing.rpt
set channel [open $report w]
puts $channel "Placed design at SS, func mode, ideal clocks\n"
puts $channel [format "%-24s %s" "WNS" [sta::worst_slack -max]]
puts $channel [format "%-24s %s" "TNS" [sta::total_negative_slack -max]]
close $channel

proc append_report {file title args} {
    with_output_to_variable text { report_checks -path_delay max {*}$args }
    set channel [open $file a]
    puts $channel "\n==== $title\n$text"
    close $channel
}

foreach stage [lsort [dict keys $groups]] {
    append_report $report $stage -to [dict get $groups $stage] -format end -group_path_count 3
}
append_report $report "from inputs" -from [all_inputs] -format end -group_path_count 5
append_report $report "to outputs"  -to [all_outputs]  -format end -group_path_count 5

append_report $report "worst paths" -group_path_count 3 -fields {slew cap fanout}

# ------------------------------------------------------------------------------
# Worst slack by endpoint group
# ------------------------------------------------------------------------------
set groups_title "Placed design at SS, func mode, ideal clocks"
source [file join [file dirname [info script]] endpoint_groups.tcl]
