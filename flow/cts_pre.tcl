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
