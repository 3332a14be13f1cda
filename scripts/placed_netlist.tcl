# ==============================================================================
# placed_netlist.tcl            Netlist of the placed database
# ==============================================================================

set out $::env(NETLIST_DIR)

read_db $::env(PLACED_DB)
write_verilog $out/placed.v

# ------------------------------------------------------------------------------
# Copy without scan outputs
# ------------------------------------------------------------------------------
# The RTL ties scan_out low until the chains are stitched, so the equivalence
# check compares a copy without those ports. The database is not written back.
set block [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
        incr removed
    }
}
if {$removed != 8} {
    puts "FAIL  expected 8 scan outputs, found $removed"
    exit 1
}
write_verilog $out/placed_noscan.v
