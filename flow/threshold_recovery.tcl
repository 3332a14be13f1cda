# ==============================================================================
# threshold_recovery.tcl        SLVT cells with slack to spare go to LVT
# ==============================================================================

# Repair swaps thresholds on whole cones, also on paths that met, so SLVT
# grows far past the share that timing needs. Each SLVT cell whose worst
# path keeps the margin goes to the LVT cell of the same footprint, the
# cells with most slack first, and a swap that leaves its path under the
# margin is taken back. No cell moves and no wire changes.
#
# The fan-in of the loop-control and register-port registers stays as it
# is, because later metal-only changes on the spares need the margin of
# those paths. So do the paths into and out of the SRAMs, to the outputs
# and to the clock gate enables, whose slack stays far above the margin.
set recovery_margin 20

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Cells kept
# ------------------------------------------------------------------------------
set kept_registers [get_cells -quiet {u_loop.* u_regcore.* u_regport.*} -filter "is_sequential"]
set kept_ends [get_pins -of_objects $kept_registers -filter "direction == input"]
lappend kept_ends {*}[get_pins -quiet -of_objects [get_cells -quiet -hierarchical *u_macro] -filter "direction == input"]
lappend kept_ends {*}[get_pins -quiet -hierarchical *u_icg/ENA]
lappend kept_ends {*}[all_outputs]
set kept {}
foreach cell [get_fanin -only_cells -to $kept_ends] {
    dict set kept [get_full_name $cell] 1
}
set sram_outputs [get_pins -quiet -of_objects [get_cells -quiet -hierarchical *u_macro] -filter "direction == output"]
foreach cell [get_fanout -only_cells -from $sram_outputs] {
    dict set kept [get_full_name $cell] 1
}

# The timer names a register of a bus without the database's escapes
# (u_detector.te_b[2] against u_detector.te_b\[2\]), so without FLOORS_HELD
# no such register matches the kept list and every one may be swapped, as in
# release 3.0's layout, which is kept as released. With FLOORS_HELD (the
# derivative) the names are compared unescaped, so that the registers of the
# kept cones stay too: in the first layout of run r25 one detector register
# taken to LVT cost skew integrator A 16 ps.
set ::held_names [expr {[info exists ::env(FLOORS_HELD)] && $::env(FLOORS_HELD)}]

proc kept_name {inst} {
    if {$::held_names} { return [string map {\\ {}} [$inst getName]] }
    return [$inst getName]
}

proc cell_slack {inst} {
    set worst ""
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
        if {$slack eq "" || $slack eq "INF"} continue
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

# ------------------------------------------------------------------------------
# Swaps
# ------------------------------------------------------------------------------
set candidates {}
set slvt_cells 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_SL $name]} continue
    incr slvt_cells
    if {[dict exists $kept [kept_name $inst]]} continue
    set lvt [[ord::get_db] findMaster [regsub {_SL$} $name _L]]
    if {$lvt eq "NULL"} continue
    set slack [cell_slack $inst]
    if {$slack eq "" || $slack < $recovery_margin} continue
    lappend candidates [list $inst $slack $lvt]
}

set swapped 0
foreach entry [lsort -real -decreasing -index 1 $candidates] {
    lassign $entry inst slack lvt
    set slvt [$inst getMaster]
    $inst swapMaster $lvt
    set after [cell_slack $inst]
    if {$after ne "" && $after < $recovery_margin} {
        $inst swapMaster $slvt
    } else {
        incr swapped
    }
}
puts "Threshold recovery: $swapped of $slvt_cells SLVT cells to LVT, [dict size $kept] cells kept"
