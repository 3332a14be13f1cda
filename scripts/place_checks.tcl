# ==============================================================================
# place_checks.tcl              Placed design: constraints, macros, supplies
# ==============================================================================
# Reads PLACED_DB at SS with the constraints in PLACE_SDC and prints one FAIL
# line for each miss. Unmatched names in the constraints are found in the log
# by scripts/scan_log.sh.

set platform $::env(PLATFORM_DIR)

foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_nldm_*.lib*] {
    read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

read_db $::env(PLACED_DB)
read_sdc $::env(PLACE_SDC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set misses 0

proc verdict {ok text} {
    global misses
    if {$ok} {
        puts "pass  $text"
    } else {
        puts "FAIL  $text"
        incr misses
    }
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
verdict [check_setup -unconstrained_endpoints] "no unconstrained endpoint"
verdict [check_setup -no_clock -multiple_clock -loops -generated_clocks] "every register clocked, no loop"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
set core   [$block getCoreArea]
set boxes  {}
set macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    set name [$inst getName]
    set box  [$inst getBBox]
    set status [$inst getPlacementStatus]

    verdict [expr {$status in {FIRM LOCKED}}] "$name fixed ($status)"
    verdict [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                   [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] "$name inside the core"
    verdict [expr {[$inst getOrient] in {R0 MY MX R180}}] "$name orientation [$inst getOrient]"

    set grid [expr {round(0.001 * $dbu)}]
    verdict [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}] "$name on the manufacturing grid"

    foreach {other other_box} $boxes {
        set apart [expr {[$box xMax] <= [$other_box xMin] || [$other_box xMax] <= [$box xMin] ||
                         [$box yMax] <= [$other_box yMin] || [$other_box yMax] <= [$box yMin]}]
        verdict $apart "$name clear of $other"
    }
    lappend boxes $name $box
}
verdict [expr {$macros == 8}] "eight SRAM macros ($macros)"

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
# Every supply pin of every instance must sit on a supply net of its kind.
set loose 0
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        set type [[$term getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr loose
            if {$loose <= 10} { puts "loose supply pin [$inst getName]/[[$term getMTerm] getName]" }
        }
    }
}
verdict [expr {$loose == 0}] "every supply pin on its supply net ($loose loose)"

puts "place checks: $misses misses"
if {$misses > 0} {
    exit 1
}
