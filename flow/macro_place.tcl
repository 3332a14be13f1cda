# ==============================================================================
# macro_place.tcl               SRAM rows of facing pairs
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_left   [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]

set site    0.054
set channel $::env(SRAM_CHANNEL)
set halo    $::env(MACRO_HALO)
set setback [expr {[info exists ::env(SRAM_EAST_SETBACK)] ? double($::env(SRAM_EAST_SETBACK)) : 0.0}]

# ------------------------------------------------------------------------------
# SRAM instances
# ------------------------------------------------------------------------------
# SRAM_ROWS names each row as edge:stem,stem,..., west to east, where the stem
# is the part of the wrapper's name after u_sram_.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend srams $inst }
}

proc find_sram {name} {
    set found {}
    foreach inst $::srams {
        if {[string match "*u_store*u_sram_${name}*u_macro" [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        utl::error FLW 1 "SRAM $name: expected one macro instance, found [llength $found]"
    }
    return [lindex $found 0]
}

set rows {}
foreach entry $::env(SRAM_ROWS) {
    lassign [split $entry :] edge names
    if {$edge ni {north south}} { utl::error FLW 5 "SRAM row $entry: the edge must be north or south" }
    lappend rows $edge [lmap name [split $names ,] { find_sram $name }]
}

set placed [tcl::mathop::+ {*}[lmap {edge insts} $rows { llength $insts }]]
if {$placed != [llength $srams]} {
    utl::error FLW 6 "SRAM rows name $placed macros, the netlist holds [llength $srams]"
}

proc snap_down {value step} { expr {floor($value / $step + 1e-6) * $step} }

# ------------------------------------------------------------------------------
# Columns
# ------------------------------------------------------------------------------
# Each row is made of facing pairs: an MY macro with its pins on its east edge,
# a channel, and an R0 macro with its pins on its west edge. Columns are set
# from the east end of the row westwards. Without a setback the east column is
# flush with the core edge; every other column is snapped down onto the site
# grid, so the channels come out within one site of the nominal width.
set master  [[lindex $srams 0] getMaster]
set width   [expr {[$master getWidth] / double($dbu)}]
set height  [expr {[$master getHeight] / double($dbu)}]
set between [expr {2 * $halo}]

proc columns {count} {
    global core_right setback width channel between site
    set x [expr {$core_right - $setback - $width}]
    if {$setback > 0} { set x [snap_down $x $site] }
    set columns [list $x]
    for {set index [expr {$count - 2}]} {$index >= 0} {incr index -1} {
        set gap [expr {$index % 2 == 0 ? $channel : $between}]
        set x [snap_down [expr {$x - $gap - $width}] $site]
        set columns [linsert $columns 0 $x]
    }
    return $columns
}

# ------------------------------------------------------------------------------
# Rows
# ------------------------------------------------------------------------------
# The positions are on the grid already, so place_macro takes them exactly.
# A north row lands on the M4 tracks because the core height is a whole
# multiple of 2.16 um. A row on the south edge keeps MY and R0 as well, since
# flipping the macros would put their pins half an M4 pitch off the tracks.
foreach {edge insts} $rows {
    set y [expr {$edge eq "north" ? $core_top - $height : $core_bottom}]
    set index 0
    foreach inst $insts x [columns [llength $insts]] {
        set orient [expr {$index % 2 == 0 ? "MY" : "R0"}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM

        # The rows under the halo are cut later by tapcell, but global
        # placement ignores rows, so the halo is also a hard blockage.
        set box [$inst getBBox]
        set keep [expr {round($halo * $dbu)}]
        odb::dbBlockage_create $block [expr {[$box xMin] - $keep}] [expr {[$box yMin] - $keep}] \
                                      [expr {[$box xMax] + $keep}] [expr {[$box yMax] + $keep}]
        regexp {u_sram_([a-z0-9]+)} [$inst getName] -> name
        puts [format "Macro %-4s %-34s %8.3f %8.3f %s" $name [$inst getName] $x $y $orient]
        incr index
    }
    set xs [columns [llength $insts]]
    puts [format "Macro row %s: %.3f x %.3f um from x %.3f, channels %s um, %.3f um from the east core edge" \
              $edge [expr {[lindex $xs end] + $width - [lindex $xs 0]}] $height [lindex $xs 0] \
              [join [lmap {west east} $xs { format %.3f [expr {$east - $west - $width}] }] " and "] \
              [expr {$core_right - [lindex $xs end] - $width}]]
}
