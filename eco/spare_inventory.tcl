# ==============================================================================
# spare_inventory.tcl           Spare cells by island and their reach
# ==============================================================================

read_db $::env(FINAL_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ------------------------------------------------------------------------------
# Registers of the control logic
# ------------------------------------------------------------------------------
# Gate names carry no module, so the loop, detector and register port are
# found by their registers.
set groups {loop u_loop.* detector u_detector.* regport {u_regcore.* u_regport.*}}
set control {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    dict for {group patterns} $groups {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} { dict lappend control $group [centre $inst] }
        }
    }
}

# ------------------------------------------------------------------------------
# Islands
# ------------------------------------------------------------------------------
set types {inv buf nand nor aoi oai xor dff}
set islands {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_([a-z][0-9]+)_([a-z]+)[0-9]*$} [$inst getName] -> island type]} continue
    dict lappend islands $island [list $inst $type]
}

proc tied {inst island} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni [list spare_${island}_lo spare_${island}_hi]} { return 0 }
    }
    return 1
}

set report [open $::env(INVENTORY_OUT) w]
puts $report [format "%-7s %8s %8s  %-31s %7s %7s %7s" island x y "free inv buf nand nor aoi oai xor dff" \
                  loop detect regport]

set totals {}
foreach island [lsort [dict keys $islands]] {
    set xs {}
    set ys {}
    set counts {}
    foreach type $types { dict set counts $type 0 }
    foreach entry [dict get $islands $island] {
        lassign $entry inst type
        lassign [centre $inst] x y
        lappend xs $x
        lappend ys $y
        if {$type in $types && [tied $inst $island]} { dict incr counts $type }
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]

    set reach {}
    set near 0
    foreach group {loop detector regport} {
        set best ""
        foreach place [dict get $control $group] {
            set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
            if {$best eq "" || $distance < $best} { set best $distance }
        }
        set best [expr {$best / $dbu}]
        lappend reach $best
        if {$best <= 20.0} { set near 1 }
    }

    set kind [string index $island 0]
    set sets [list all $kind]
    if {$near} { lappend sets near }
    foreach set $sets {
        dict incr totals "$set islands"
        foreach type $types { dict incr totals "$set $type" [dict get $counts $type] }
    }
    puts $report [format "%-7s %8.1f %8.1f  %3d %3d %4d %3d %3d %3d %3d %3d %7.1f %7.1f %7.1f" $island \
                      [expr {$x / $dbu}] [expr {$y / $dbu}] {*}[dict values $counts] {*}$reach]
}

# ------------------------------------------------------------------------------
# Totals, and a change against them
# ------------------------------------------------------------------------------
# near: islands within 20 um (Manhattan, from the island's centre) of a
# register of the loop, the detector or the register port.
set change {}
if {$::env(INVENTORY_CHANGES) ne ""} {
    foreach type $types { dict set change $type 0 }
    set file [open $::env(INVENTORY_CHANGES)]
    while {[gets $file line] >= 0} {
        if {[lindex $line 0] ne "eco_cell"} continue
        set master [lindex $line 2]
        foreach {pattern type} {INV* inv BUF* buf NAND2* nand NOR2* nor AOI22* aoi OAI22* oai XOR2* xor DFF* dff} {
            if {[string match $pattern $master]} { dict incr change $type }
        }
    }
    close $file
}

puts $report ""
puts $report [format "%-10s %7s  %4s %4s %5s %4s %4s %4s %4s %4s %6s" set islands inv buf nand nor aoi oai xor dff gates]
foreach set {all c o p near} {
    if {![dict exists $totals "$set islands"]} continue
    set values [lmap type $types { dict get $totals "$set $type" }]
    set gates [tcl::mathop::+ {*}[lrange $values 0 end-1]]
    puts $report [format "%-10s %7d  %4d %4d %5d %4d %4d %4d %4d %4d %6d" $set [dict get $totals "$set islands"] \
                      {*}$values $gates]
}
if {[dict size $change] > 0} {
    set values [dict values $change]
    puts $report [format "%-10s %7s  %4d %4d %5d %4d %4d %4d %4d %4d %6d" change - {*}$values \
                      [tcl::mathop::+ {*}[lrange $values 0 end-1]]]
}
close $report
