# ==============================================================================
# spare_timing.tcl              Timing of the paths through used spares
# ==============================================================================

set platform $::env(PLATFORM_DIR)
set corner   $::env(TIMING_CORNER)
set run      $::env(TIMING_NAME)
set results  [file dirname $::env(FINAL_DB)]

# ------------------------------------------------------------------------------
# One corner and one mode a session
# ------------------------------------------------------------------------------
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_${corner}_nldm_*.lib*] {
    read_liberty $lib
}
read_liberty $platform/lib/NLDM/$::env(SRAM_MACRO).lib

read_db $::env(FINAL_DB)

set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
read_spef $results/6_final.spef

# ------------------------------------------------------------------------------
# Pins of the used spares
# ------------------------------------------------------------------------------
# Paths through a gate's output, and into and out of a flop, cover every
# path that the change made.
set outputs {}
set inputs  {}
set spares [open $::env(TIMING_SPARES)]
while {[gets $spares line] >= 0} {
    set name [lindex $line 0]
    if {![string match spare_* $name]} continue
    if {[string match SDFH* [lindex $line 2]]} {
        lappend outputs [get_pins $name/QN]
        lappend inputs [get_pins $name/D] [get_pins $name/SI]
    } else {
        lappend outputs [get_pins $name/Y]
    }
}
close $spares

proc worst {pins kind} {
    set worst ""
    set where ""
    foreach pin $pins {
        set slack [get_property $pin $kind]
        if {$slack eq "" || abs($slack) > 1e20} continue
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set where [get_full_name $pin]
        }
    }
    list $worst $where
}

set report [open $::env(TIMING_OUT) w]
foreach {kind label} {slack_max setup slack_min hold} {
    lassign [worst [concat $outputs $inputs] $kind] slack pin
    if {$slack eq ""} {
        puts $report [format "%-16s %-6s no timed path through the change" $run $label]
        continue
    }
    puts $report [format "%-16s %-6s %8.1f ps  at %s" $run $label $slack $pin]
}

puts $report [format "%-16s %-6s %8.1f ps setup %8.1f ps hold, whole design" $run design \
                  [worst_slack -max] [worst_slack -min]]

# ------------------------------------------------------------------------------
# Changed clock gate enables
# ------------------------------------------------------------------------------
# The enable is timed by the gate's own setup and hold against its clock pin,
# a clock-gating check in the timer.
set enables {}
set changes [open $::env(TIMING_CHANGES)]
while {[gets $changes line] >= 0} {
    if {[regexp {^eco_enable \{([^\}]*)\} (\S+)} $line -> gate pin]} {
        lappend enables [get_pins $gate/$pin]
    }
}
close $changes

foreach pin $enables {
    set slacks {}
    foreach kind {slack_max slack_min} {
        set slack [get_property $pin $kind]
        lappend slacks [expr {$slack eq "" || abs($slack) > 1e20 ? "untimed" : [format "%8.1f ps" $slack]}]
    }
    puts $report [format "%-16s %-6s %11s setup %11s hold  at %s (clock gating check)" $run enable {*}$slacks \
                      [get_full_name $pin]]
}

# ------------------------------------------------------------------------------
# Clock arrivals of the used spare flops
# ------------------------------------------------------------------------------
# Each used flop against the mean late arrival of the clk_core registers and
# clock gates that it talks to, as the stage chose its leaf
proc pin_named {name} {
    get_pins [string map {[ \\[ ] \\]} $name]
}

set leaves [open $::env(TIMING_CLOCKS)]
while {[gets $leaves line] >= 0} {
    if {[string match "#*" $line]} continue
    set spare    [lindex $line 0]
    set leaf     [lindex $line 3]
    set partners [lrange $line 8 end]
    set arrival  [get_property [get_pins $spare/CLK] arrival_max_rise]
    if {[llength $partners] == 0} {
        puts $report [format "%-16s %-6s %8.1f ps  at %s on %s, no clocked partner" $run clock $arrival $spare $leaf]
        continue
    }
    set times [lmap name $partners { get_property [pin_named $name] arrival_max_rise }]
    set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
    puts $report [format "%-16s %-6s %8.1f ps  at %s on %s, partners' mean %.1f ps (%d), %+.1f ps" $run clock \
                      $arrival $spare $leaf $mean [llength $times] [expr {$arrival - $mean}]]
}
close $leaves
close $report

report_checks -through $outputs -path_delay max -format full_clock_expanded -digits 1
report_checks -through $outputs -path_delay min -format full_clock_expanded -digits 1
report_checks -to $inputs -path_delay max -format full_clock_expanded -digits 1
report_checks -to $inputs -path_delay min -format full_clock_expanded -digits 1
foreach pin $enables {
    report_checks -to $pin -path_delay max -format full_clock_expanded -digits 1
    report_checks -to $pin -path_delay min -format full_clock_expanded -digits 1
}
