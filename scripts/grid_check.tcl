# ==============================================================================
# grid_check.tcl                Power grid connectivity at the floorplan
# ==============================================================================
# Reads FLOORPLAN_DB, where macros and taps are placed on the grid, and fails
# when a supply net is cut or a macro or tap supply pin is left off it.

read_db $::env(FLOORPLAN_DB)

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts "FAIL  power grid $net: $message"
        exit 1
    }
    puts "pass  power grid $net connected"
}
