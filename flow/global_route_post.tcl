# ==============================================================================
# global_route_post.tcl         scan_en, port buffers, threshold recovery
# ==============================================================================

# Both modes hold scan_en constant, so the flow's design repair passes over the
# inverter tree that timing repair builds for it, while sign-off still limits
# the slew there. The case is lifted for one round of design repair, with a
# margin because the routed slew came out 4% above the estimate.
global_route -start_incremental

unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20
set_case_analysis 0 [get_ports scan_en]

# Timing repair can take out the buffer of an input with few loads, such as
# core_rst_n, while sign-off wants a buffer at every port that switches.
# Such an input gets one again. The scan_en tree starts with inverters,
# which serve as well.
set block [ord::get_db_block]
set added 0
foreach port [get_ports -quiet * -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name in {clk_core clk_cfg}} continue
    set net [[$block findBTerm $name] getNet]
    set unbuffered 0
    foreach iterm [$net getITerms] {
        if {![string match {[BI][UN][FV]*} [[[$iterm getInst] getMaster] getName]]} { set unbuffered 1 }
    }
    if {$unbuffered} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] \
            -buffer_name port_buffer_$added -net_name port_net_$added
        puts "Port buffer: $name had none"
        incr added
    }
}

detailed_placement
check_placement -verbose
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------------------
# Loop-control floors
# ------------------------------------------------------------------------------
# Each loop-control group keeps its release 2.2 slack less 4 ps at sign-off,
# which reads about 8 ps better than this estimate, so the floors below are
# those less 5 ps. A group under its floor gets a path limit of the period
# less the floor for one setup repair, which then sees the floor as zero
# slack, and the limit is taken off again. Repair resizes freely here, and
# threshold recovery below takes SLVT back down outside these cones.
set group_floors {
    {u_loop.skew_b[*}                                           18.0
    {u_loop.skew_a[*}                                           29.7
    {u_loop.lock$* u_loop.window_count_q* u_loop.error_sum_q*}  37.3
    {u_loop.integ* u_loop.nco_* u_loop.pterm_q*}                26.8
}

# With FLOORS_HELD set, the ADC input registers (floor +10.4 ps) join the
# groups, and every group keeps its limit during the repair, because a
# repair that raises one group may otherwise resize another under its floor.
# Release 3.0's layout was made without this and is kept as released.
set held [expr {[info exists ::env(FLOORS_HELD)] && $::env(FLOORS_HELD)}]
if {$held} {
    lappend group_floors {u_read_?.adc_q*} 5.4
}

set raised 0
set limited {}
foreach {patterns floor} $group_floors {
    set cells [get_cells -quiet $patterns]
    set worst ""
    foreach pin [get_pins -of_objects $cells -filter "direction == input && name == D"] {
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack eq "INF"} continue
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq "" || ($worst >= $floor && !$held)} continue
    set ends [get_pins -of_objects $cells -filter "direction == input && name == D"]
    set_max_delay [expr {[get_property [get_clocks clk_core] period] - $floor}] -to $ends
    lappend limited {*}$ends
    if {$worst >= $floor} continue
    puts [format "Loop-control floor: %s at %.1f ps against %.1f ps" [lindex $patterns 0] $worst $floor]
    incr raised
}
if {$raised} {
    global_route -start_incremental
    repair_timing -setup -setup_margin 0
    detailed_placement
    global_route -end_incremental
    unset_path_exceptions -setup -to $limited
    estimate_parasitics -global_routing
}

# ------------------------------------------------------------------------------
# Threshold recovery
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] threshold_recovery.tcl]
repair_timing -hold -hold_margin 15

# ------------------------------------------------------------------------------
# Hold margin at the inputs
# ------------------------------------------------------------------------------
# The formatter and register-port inputs end at registers of the always-on
# branch, which is clocked after the mean arrival that their budgets count
# from, and their hold slack fell 7 to 10 ps from this estimate to the
# extracted layout. An input path under 25 ps of hold here gets a BUFx2 at
# its register, where setup has 45 ps to spare: the buffer takes about 20
# ps at the slow corner, which leaves the ADC input floor of +10.4 ps and a
# margin. Both are read against the mean arrival of each corner, as
# sign-off reads them: on run r27's eight-SRAM layout the flow's reference
# pin was 29 ps late at the slow corner and 17 ps at the fast one, and the
# formatter and ADC inputs signed off under 5 ps of hold.
set input_hold_margin 25
set input_setup_room 45
source [file join [file dirname [info script]] reference_offset.tcl]
set port_offsets [port_reference_offsets $::env(RESULTS_DIR)/4_cts.sdc]
set added 0
global_route -start_incremental
foreach port [get_ports -quiet * -filter "direction == input"] {
    if {[get_full_name $port] in {clk_core clk_cfg scan_en}} continue
    lassign {0.0 0.0} setup_offset hold_offset
    if {[dict exists $port_offsets [get_full_name $port]]} {
        lassign [dict get $port_offsets [get_full_name $port]] setup_offset hold_offset
    }
    foreach end [get_fanout -flat -endpoints_only -from $port] {
        set hold  [get_property $end slack_min]
        set setup [get_property $end slack_max]
        if {$hold ne "" && $hold ne "INF"} { set hold [expr {$hold + $hold_offset}] }
        if {$setup ne "" && $setup ne "INF"} { set setup [expr {$setup + $setup_offset}] }
        if {$hold eq "" || $hold eq "INF" || $hold >= $input_hold_margin} continue
        if {$setup eq "" || $setup eq "INF" || $setup < $input_setup_room} continue
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $end] \
            -buffer_name input_hold_$added -net_name input_hold_net_$added
        incr added
    }
}
detailed_placement
check_placement -verbose
global_route -end_incremental
puts "Input hold margin: $added input paths under $input_hold_margin ps got a buffer"

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
