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
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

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
    if {[string match SDFH* [lindex $line 1]]} {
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
        puts $report [format "%-16s %-5s no timed path through the change" $run $label]
        continue
    }
    puts $report [format "%-16s %-5s %8.1f ps  at %s" $run $label $slack $pin]
}
close $report

report_checks -through $outputs -path_delay max -format full_clock_expanded -digits 1
report_checks -through $outputs -path_delay min -format full_clock_expanded -digits 1
report_checks -to $inputs -path_delay max -format full_clock_expanded -digits 1
report_checks -to $inputs -path_delay min -format full_clock_expanded -digits 1
