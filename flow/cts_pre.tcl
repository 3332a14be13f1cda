# ==============================================================================
# cts_pre.tcl                   Clock wire model and SRAM clock pins
# ==============================================================================

# The platform estimates clock wires at 51 ohm/um, but the tree is routed
# mainly on M5 at 19 ohm/um.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers. Their clock pins are taken off until the
# register tree stands.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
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

set block [ord::get_db_block]
set loop_gate [$block findInst u_clocks.u_gate_loop.u_icg]
set ::branches [dict create \
    always_on [hold_back_registers [$block findNet clk_core]] \
    loop      [hold_back_registers [[$loop_gate findITerm GCLK] getNet]]]
dict for {name pins} $::branches {
    puts "Clock tree: [llength $pins] register clock pins held back for the $name branch"
}
