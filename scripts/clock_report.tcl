# ==============================================================================
# clock_report.tcl              Skew, insertion delay and port registers
# ==============================================================================

set platform $::env(PLATFORM_DIR)
set corner   $::env(CLOCK_CORNER)
set out      $::env(CLOCK_DIR)
set results  [file dirname $::env(FINAL_DB)]

# ------------------------------------------------------------------------------
# One corner a session
# ------------------------------------------------------------------------------
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_${corner}_nldm_*.lib*] {
    read_liberty $lib
}
read_liberty $platform/lib/NLDM/$::env(SRAM_MACRO).lib

read_db $::env(FINAL_DB)

set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
read_spef $results/6_final.spef

# ------------------------------------------------------------------------------
# Register arrivals
# ------------------------------------------------------------------------------
# An arrival is taken midway between the early and late edge, as the port
# budgets count it. Clock gates and SRAMs are no registers here.
proc arrival {pin} {
    expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}
}

proc clock_of {pin} {
    get_property [lindex [get_property $pin clocks] 0] full_name
}

set srams {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend srams [$inst getName] }
}

set registers {}
set flops     {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input"] {
    if {![get_property $pin is_clock]} continue
    if {[get_property $pin clocks] eq ""} continue
    if {[get_full_name [get_cells -of_objects $pin]] in $srams} continue
    dict lappend registers [clock_of $pin] [list [get_full_name $pin] [arrival $pin]]
    dict set flops [get_full_name $pin] 1
}

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------
# The first registers behind adc_*, fmt_* and cfg_* inputs and the last ones
# ahead of afe_*, sd_* and cfg_* outputs.
set port_registers {}
foreach pin [get_pins -quiet [get_fanout -from [get_ports {adc_* fmt_* cfg_req cfg_write cfg_addr* cfg_wdata*}] -endpoints_only -flat]] {
    lappend port_registers [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock"]
}
foreach pin [get_fanin -to [get_ports {afe_* sd_* cfg_ack cfg_rdata*}] -startpoints_only -flat] {
    if {[get_property $pin direction] ne "input"} continue
    if {![get_property $pin is_clock]} continue
    lappend port_registers [list $pin]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set report [open $out/clock_$corner.txt w]
puts $report "Clock tree at $corner, func mode, extracted wires (ps)\n"
puts $report [format "%-10s %6s %9s %9s %9s %9s" clock sinks earliest latest mean skew]

set means {}
dict for {clock entries} $registers {
    set times [lmap entry $entries { lindex $entry 1 }]
    set earliest [tcl::mathfunc::min {*}$times]
    set latest   [tcl::mathfunc::max {*}$times]
    set mean     [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set means $clock $mean
    puts $report [format "%-10s %6d %9.1f %9.1f %9.1f %9.1f" $clock [llength $times] $earliest $latest $mean [expr {$latest - $earliest}]]
}

puts $report "\nPort registers against the mean arrival of their clock"
puts $report [format "%-10s %6s %9s %9s %9s  %s" clock count "most off" limit state worst]

set unique {}
foreach group $port_registers {
    foreach pin $group {
        if {[dict exists $flops [get_full_name $pin]]} { dict set unique [get_full_name $pin] $pin }
    }
}

set spread {}
dict for {name pin} $unique {
    set clock [clock_of $pin]
    set off   [expr {[arrival $pin] - [dict get $means $clock]}]
    dict lappend spread $clock [list $name $off]
}

set failed 0
dict for {clock entries} $spread {
    set period [get_property [get_clocks $clock] period]
    set limit  [expr {max(0.05 * $period, 30.0)}]
    set worst  [lindex [lsort -real -decreasing -index 1 [lmap entry $entries { list [lindex $entry 0] [expr {abs([lindex $entry 1])}] }]] 0]
    set state  [expr {[lindex $worst 1] <= $limit ? "met" : "missed"}]
    if {$state eq "missed"} { incr failed }
    puts $report [format "%-10s %6d %9.1f %9.1f %9s  %s" $clock [llength $entries] [lindex $worst 1] $limit $state [lindex $worst 0]]
}

puts $report "\nSRAM clock pins against the mean register arrival"
foreach pin [get_pins *.u_macro/clk] {
    puts $report [format "%-40s %9.1f %+9.1f" [get_full_name $pin] [arrival $pin] [expr {[arrival $pin] - [dict get $means clk_core]}]]
}
close $report

if {$failed} { puts "clock_report: $failed clocks have port registers off the mean" }
