# ==============================================================================
# endpoint_groups.tcl           Worst setup slack by endpoint group
# ==============================================================================

# The groups follow the path classes of the run records: the loop-control
# registers, the multiplier and sum stages, the ADC input registers and the
# register port. A product group holds the product registers or the
# carry-save vectors that stand in their place. The caller sets out and
# groups_title.
set endpoint_groups {
    "skew integrator B"          {u_loop.skew_b\[*}
    "skew integrator A"          {u_loop.skew_a\[*}
    "lock window compare"        {u_loop.lock$* u_loop.window_count_q* u_loop.error_sum_q*}
    "loop integrator and NCO"    {u_loop.integ* u_loop.nco_* u_loop.pterm_q*}
    "interpolator products"      {u_read_?.interp_product*}
    "interpolator sums"          {u_read_?.y_q*}
    "equalizer products"         {u_read_?.eq_product*}
    "equalizer sums"             {u_read_?.psum* u_joint.*}
    "ADC input registers"        {u_read_?.adc_q*}
    "store"                      {u_store.*}
    "core read data"             {u_regcore.core_rdata*}
    "register port core side"    {u_regcore.*}
}

set channel [open $out/groups.txt w]
puts $channel "$groups_title: worst setup slack (ps) by endpoint group\n"
foreach {title patterns} $endpoint_groups {
    set worst ""
    set where ""
    set count 0
    foreach pattern $patterns {
        foreach pin [get_pins -quiet -of_objects [get_cells -quiet $pattern] -filter "direction == input && name == D"] {
            incr count
            set slack [get_property $pin slack_max]
            if {$slack eq "" || $slack eq "INF"} continue
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set where [get_full_name $pin]
            }
        }
    }
    if {$worst eq ""} {
        puts $channel [format "%-26s %9s %6d" $title "none" $count]
    } else {
        puts $channel [format "%-26s %9.1f %6d  %s" $title $worst $count $where]
    }
}
close $channel
