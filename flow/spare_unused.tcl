# ==============================================================================
# spare_unused.tcl              Test for an unused spare flop
# ==============================================================================

# Unused spare flops have their clock, data and scan pins tied low and their
# output open until a metal-only change uses them. Steps that look at every
# flop pass over them by name; a used one is on a chain like any other.
proc unused_spare {inst} {
    if {![regexp {^spare_([a-z][0-9]+)_dff[0-9]+$} [$inst getName] -> island]} { return 0 }
    foreach pin {CLK D SE SI} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || [$net getName] ne "spare_${island}_lo"} { return 0 }
    }
    expr {[[$inst findITerm QN] getNet] eq "NULL"}
}
