# ==============================================================================
# detail_route_post.tcl         Endpoint floors after detailed routing
# ==============================================================================

# The flow's view of an input path can differ from sign-off's by several ps
# (reference_offset.tcl). On run r26's derivative sign-off read the ADC
# input group 5 ps below the estimate after global routing, under its
# floor. With FLOORS_HELD set, each endpoint group is timed here on the
# extracted layout, with the slack of a path from an input port moved to
# the mean arrival of each corner, and a group below its sign-off floor plus
# a margin gets back the delay of the hold buffers on its worst paths, one
# buffer at a time, as long as the hold at FF keeps the same margin over its
# floor.
if {!([info exists ::env(FLOORS_HELD)] && $::env(FLOORS_HELD))} {
    return
}

# Timing reads the extraction through a SPEF file.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_floors.spef
read_spef $::env(RESULTS_DIR)/5_2_route_floors.spef

# ------------------------------------------------------------------------------
# Hold buffers given back
# ------------------------------------------------------------------------------
set floor_margin 5.0
set hold_floor   10.0
set group_floors {
    {u_loop.skew_b[*}                                           23.0
    {u_loop.skew_a[*}                                           34.7
    {u_loop.lock$* u_loop.window_count_q* u_loop.error_sum_q*}  42.3
    {u_loop.integ* u_loop.nco_* u_loop.pterm_q*}                31.8
    {u_read_?.adc_q*}                                           10.4
}

source [file join [file dirname [info script]] reference_offset.tcl]
set port_offsets [port_reference_offsets $::env(RESULTS_DIR)/5_1_grt.sdc]
lassign [dict get $port_offsets {adc_a_data[0]}] ::setup_offset ::hold_offset

proc from_port {end check} {
    set path [lindex [find_timing_paths -to $end -path_delay $check] 0]
    expr {$path ne "" && [get_ports -quiet [get_full_name [get_property $path startpoint]]] ne ""}
}

proc setup_slack {end} {
    set slack [get_property $end slack_max]
    if {$slack eq "" || $slack eq "INF"} { return "" }
    if {[from_port $end max]} { set slack [expr {$slack + $::setup_offset}] }
    return $slack
}

proc hold_slack {end} {
    set slack [get_property $end slack_min]
    if {$slack eq "" || $slack eq "INF"} { return "" }
    if {[from_port $end min]} { set slack [expr {$slack + $::hold_offset}] }
    return $slack
}

proc hold_buffers {end} {
    set found {}
    foreach path [find_timing_paths -to $end -path_delay max] {
        foreach point [get_property $path points] {
            set cell [get_cells -quiet -of_objects [get_property $point pin]]
            if {$cell eq "" || [get_full_name $cell] in $found} continue
            if {[string match hold* [get_full_name $cell]] && [string match {BUFx[3-9]*} [get_property $cell ref_name]]} {
                lappend found [get_full_name $cell]
            }
        }
    }
    return $found
}

proc worst_hold {cell} {
    set worst ""
    foreach end [get_fanout -flat -endpoints_only -from [get_pins -of_objects [get_cells $cell] -filter "direction == output"]] {
        set slack [hold_slack $end]
        if {$slack eq ""} continue
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

global_route -start_incremental
set block [ord::get_db_block]
set touched {}
set given 0
foreach {patterns floor} $group_floors {
    foreach end [get_pins -quiet -of_objects [get_cells -quiet $patterns] -filter "direction == input && name == D"] {
        set slack [setup_slack $end]
        if {$slack eq "" || $slack >= $floor + $floor_margin} continue
        foreach name [hold_buffers $end] {
            set master [get_property [get_cells $name] ref_name]
            set smaller [regsub {^BUFx[0-9a-z]+_} $master BUFx2_]
            replace_cell $name $smaller
            set hold [worst_hold $name]
            if {$hold eq "" || $hold < $hold_floor + $floor_margin} {
                replace_cell $name $master
                continue
            }
            puts [format "Route floors: %s %s to %s, setup %.1f to %.1f ps, hold %.1f ps" \
                $name $master $smaller $slack [setup_slack $end] $hold]
            incr given
            foreach iterm [[$block findInst $name] getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
            }
            set slack [setup_slack $end]
            if {$slack >= $floor + $floor_margin} break
        }
    }
}

# ------------------------------------------------------------------------------
# Routing of the touched nets
# ------------------------------------------------------------------------------
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
if {$given > 0} {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
        -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
}
puts "Route floors: $given hold buffers made smaller, [dict size $touched] nets routed again"

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_floors.spef
read_spef $::env(RESULTS_DIR)/5_2_route_floors.spef
report_worst_slack -max
report_worst_slack -min
