# ==============================================================================
# spare_report.tcl              Spare cells of the final layout and leakage
# ==============================================================================

set platform $::env(PLATFORM_DIR)
set corner   $::env(SPARE_CORNER)

foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_${corner}_nldm_*.lib*] {
    read_liberty $lib
}
read_liberty $platform/lib/NLDM/$::env(SRAM_MACRO).lib
read_db $::env(FINAL_DB)

set block [ord::get_db_block]
set names {}
set kinds {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_([cop])[0-9]+_([a-z]+)[0-9]*$} [$inst getName] -> kind cell]} continue
    lappend names [$inst getName]
    dict incr kinds "$kind [[$inst getMaster] getName]"
}
if {[llength $names] == 0} {
    puts "spare_report: FAIL, no spare cell in $::env(FINAL_DB)"
    exit 1
}

# ------------------------------------------------------------------------------
# Leakage
# ------------------------------------------------------------------------------
# Spare inputs are tied, so leakage is all that the cells draw. The report
# lists one line for each instance, which must all be read.
sta::redirect_string_begin
report_power -instances [get_cells $names] -digits 9
set report [sta::redirect_string_end]
set leakage 0.0
set read 0
foreach line [split $report \n] {
    if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(spare_\S+)\s*$} $line -> internal switching leak total name]} {
        set leakage [expr {$leakage + $leak}]
        incr read
    }
}
set out [open $::env(SPARE_OUT) w]
puts $out [format "corner %s: %d spare cells, %d read, leakage %.3f uW" $corner [llength $names] $read [expr {$leakage * 1e6}]]
dict for {key count} [lsort -stride 2 -index 0 $kinds] {
    puts $out [format "  %-3s %-24s %4d" {*}$key $count]
}
close $out
if {$read != [llength $names]} {
    puts "spare_report: FAIL, $read of [llength $names] spare cells read from the power report"
    exit 1
}
