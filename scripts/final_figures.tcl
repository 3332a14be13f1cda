# ==============================================================================
# final_figures.tcl             Cell mix and utilization of the final layout
# ==============================================================================
# Reads FINAL_DB and writes FIGURES_OUT; exits 1 when the SLVT share passes
# its limit.

set slvt_limit 32.0

read_db $::env(FINAL_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ------------------------------------------------------------------------------
# Cells by threshold voltage
# ------------------------------------------------------------------------------
# Taps, fill and decap are not logic, so they stay out of the counts.
set cells      0
set slvt       0
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] ne "CORE"} continue
    set name [$master getName]
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} continue
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL $name]} { incr slvt }
}

set core_area   [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set share       [expr {100.0 * $slvt / $cells}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

set file [open $::env(FIGURES_OUT) w]
puts $file [format "%-20s %10d" "cells" $cells]
puts $file [format "%-20s %10.1f um2" "cell area" $cell_area]
puts $file [format "%-20s %10.1f %%" "utilization" $utilization]
puts $file [format "%-20s %10.1f %%  limit %.0f %%" "SLVT share" $share $slvt_limit]
close $file

if {$share > $slvt_limit} {
    puts "FAIL  SLVT share [format %.1f $share] % over $slvt_limit %"
    exit 1
}
puts "pass  SLVT share [format %.1f $share] %"
