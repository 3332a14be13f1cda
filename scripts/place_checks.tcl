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
read_liberty $platform/lib/NLDM/$::env(SRAM_MACRO).lib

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
verdict [check_setup -multiple_clock -loops -generated_clocks] "no register with two clocks, no loop"

# Unused spare flops are passed over by name. Every other register must be
# clocked, and every unused spare flop must be in the report.
source [file join [file dirname [info script]] .. flow spare_unused.tcl]

set unused_spares 0
foreach inst [$block getInsts] {
    if {[unused_spare $inst]} { incr unused_spares }
}

sta::redirect_string_begin
check_setup -verbose -no_clock
set unclocked_report [sta::redirect_string_end]
set unclocked 0
set spares 0
set listed 0
set unread 0
foreach line [split $unclocked_report \n] {
    set pin [string trim $line]
    if {$pin eq ""} continue
    if {[regexp {There are ([0-9]+) unclocked register/latch pins} $pin -> listed]} continue
    if {![regexp {^(\S+)/(\S+)$} $pin -> name pin_name]} {
        incr unread
        puts "unread line of the unclocked report: $pin"
        continue
    }
    set inst [$block findInst $name]
    if {$inst ne "NULL" && $pin_name eq "CLK" && [unused_spare $inst]} {
        incr spares
        continue
    }
    incr unclocked
    if {$unclocked <= 10} { puts "unclocked register pin $pin" }
}
verdict [expr {$unread == 0 && $listed == $unclocked + $spares && $spares == $unused_spares}] \
    "unclocked report read ($listed pins listed, $unread lines unread, $spares of $unused_spares unused spare flops)"
verdict [expr {$unclocked == 0}] "every register clocked ($unclocked unclocked, $spares unused spare flop pins passed over)"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
set core   [$block getCoreArea]
set boxes  {}
set macros 0
set bits   0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    if {[regexp {_(\d+)x(\d+)$} [[$inst getMaster] getName] -> words width]} {
        incr bits [expr {$words * $width}]
    }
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
# Eight 256x64 or four 256x128 macros: the store holds 131,072 bits either way.
verdict [expr {$bits == 131072}] "SRAM macros hold the store's 131072 bits ($macros macros, $bits bits)"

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
