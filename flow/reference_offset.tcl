# ==============================================================================
# reference_offset.tcl          Port budget references against the mean arrival
# ==============================================================================

# The port budgets count from one register clock pin a clock, picked near
# the mean arrival when the constraints were read on the tree and kept after
# that. Sign-off picks the pin nearest the mean of each corner alone, so a
# path from an input port reads differently there once the tree has moved.
# The offsets take a slack from the flow's pin to the mean arrival: setup
# at the slow corner and hold at the fast one.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1

proc clock_sinks {clock} {
    if {[info commands ::clock_arrival::sinks] ne ""} {
        return [::clock_arrival::sinks $clock]
    }
    set by_corner {}
    lassign [::clock_arrival::measure $clock] clock_name arrivals means
    dict for {pin corners} $arrivals {
        dict for {corner time} $corners { dict set by_corner $corner $pin [sta::time_sta_ui $time] }
    }
    return $by_corner
}

# {port {setup_offset hold_offset}} for every input port with a reference pin
proc port_reference_offsets {sdc_file} {
    set pattern {-clock \[get_clocks \{([^\}]*)\}\].*-reference_pin \[get_pins \{([^\}]*)\}\] \[get_ports \{([^\}]*)\}\]}
    set references {}
    foreach line [split [read [open $sdc_file]] "\n"] {
        if {![string match "set_input_delay *" $line]} continue
        if {[regexp -- $pattern $line -> clock pin port]} { dict set references $port [list $clock $pin] }
    }
    if {![dict size $references]} {
        error "Reference offset: no input delay with a reference pin in $sdc_file"
    }

    set pin_offsets {}
    foreach clock [lsort -unique [lmap {port reference} $references { lindex $reference 0 }]] {
        set pins [lsort -unique [lmap {port reference} $references {
            if {[lindex $reference 0] ne $clock} continue
            lindex $reference 1
        }]]
        dict for {corner arrivals} [clock_sinks $clock] {
            set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
            dict for {pin time} $arrivals {
                if {[get_full_name $pin] in $pins} { dict set pin_offsets $clock [get_full_name $pin] $corner [expr {$time - $mean}] }
            }
        }
        foreach pin $pins {
            if {![dict exists $pin_offsets $clock $pin slow] || ![dict exists $pin_offsets $clock $pin fast]} {
                error "Reference offset: no clock arrival at the reference pin $pin of $clock in both corners"
            }
            puts [format "Reference offset: %s of %s, setup %+.1f ps, hold %+.1f ps to the mean arrival" $pin $clock \
                [dict get $pin_offsets $clock $pin slow] [expr {-[dict get $pin_offsets $clock $pin fast]}]]
        }
    }

    set offsets {}
    dict for {port reference} $references {
        lassign $reference clock pin
        dict set offsets $port [list [dict get $pin_offsets $clock $pin slow] [expr {-[dict get $pin_offsets $clock $pin fast]}]]
    }
    return $offsets
}
