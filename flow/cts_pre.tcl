# ==============================================================================
# cts_pre.tcl                   Clock wire model and SRAM clock pins
# ==============================================================================

# The platform estimates clock wires at 51 ohm/um, but the tree is routed
# mainly on M5 at 19 ohm/um.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# Clock gates at the centre of their sinks
# ------------------------------------------------------------------------------
# The placer puts a gate near its enable logic, so the tree below it starts
# with a long wire and a large buffer. Each gate is moved to the centre of the
# sinks on its output, leaf gates first so that a root gate then sees where
# its leaf gates went. The store gate drives SRAMs only and stays.
set block [ord::get_db_block]

proc gate_sinks {gate} {
    set sinks {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$iterm isOutputSignal]} { lappend sinks [$iterm getInst] }
    }
    return $sinks
}

proc is_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

set gates {}
foreach inst [$block getInsts] {
    if {[is_gate $inst]} { lappend gates $inst }
}
set leaf_gates {}
set root_gates {}
foreach gate $gates {
    set feeds_gate 0
    set feeds_macro 0
    foreach sink [gate_sinks $gate] {
        if {[is_gate $sink]} { set feeds_gate 1 }
        if {[[$sink getMaster] isBlock]} { set feeds_macro 1 }
    }
    if {$feeds_macro} continue
    if {$feeds_gate} { lappend root_gates $gate } else { lappend leaf_gates $gate }
}

set moved 0
foreach gate [concat $leaf_gates $root_gates] {
    set sinks [gate_sinks $gate]
    if {[llength $sinks] == 0} continue
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
        set box [$sink getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set box [$gate getBBox]
    $gate setLocation [expr {$sum_x / [llength $sinks] - [$box getDX] / 2}] \
                      [expr {$sum_y / [llength $sinks] - [$box getDY] / 2}]
    incr moved
}
detailed_placement
puts "Clock tree: $moved clock gates moved to the centre of their sinks"

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers. Their clock pins are taken off until the
# register tree stands.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend ::sram_clock_pins [list [$inst getName] [[$pin getNet] getName]]
    $pin disconnect
}
puts "Clock tree: [llength $::sram_clock_pins] SRAM clock pins held back"

# ------------------------------------------------------------------------------
# Registers on hand-built branches
# ------------------------------------------------------------------------------
# Registers clocked straight from clk_core, or straight from the loop root
# gate, sit beside gates whose own trees are deep. The tree builder would give
# each group of them a chain of buffers to match, and those chains run in
# every mode. They are taken off here and get a branch of their own after the
# tree is built.
proc hold_back_registers {net} {
    set held {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
        lappend held [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        $iterm disconnect
    }
    return $held
}

set loop_gate [$block findInst u_clocks.u_gate_loop.u_icg]
set ::branches [dict create \
    always_on [hold_back_registers [$block findNet clk_core]] \
    loop      [hold_back_registers [[$loop_gate findITerm GCLK] getNet]]]

# A layout whose flow settings name a write buffer gate (STORE_BUFFER_GATE,
# the four-SRAM derivative) hangs that gate's registers on a branch too, so
# that they are clocked with the rest while the store root gate clocks the
# SRAMs ahead.
if {[info exists ::env(STORE_BUFFER_GATE)] && $::env(STORE_BUFFER_GATE) ne ""} {
    set buffer_gate [$block findInst $::env(STORE_BUFFER_GATE)]
    if {$buffer_gate eq "NULL"} {
        utl::error FLW 90 "Clock tree: no instance $::env(STORE_BUFFER_GATE) for STORE_BUFFER_GATE"
    }
    dict set ::branches store_buffer [hold_back_registers [[$buffer_gate findITerm GCLK] getNet]]
}
dict for {name pins} $::branches {
    puts "Clock tree: [llength $pins] register clock pins held back for the $name branch"
}
