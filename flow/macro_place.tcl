# ==============================================================================
# macro_place.tcl               SRAM blocks in the east corners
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

proc find_sram {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
        if {[string match "*u_store*u_sram_${name}*u_macro" [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        utl::error FLW 1 "SRAM $name: expected one fakeram_256x64 instance, found [llength $found]"
    }
    return [lindex $found 0]
}

proc snap_down {value step} { expr {floor($value / $step + 1e-6) * $step} }

# ------------------------------------------------------------------------------
# Columns
# ------------------------------------------------------------------------------
# Each block is two facing pairs: an MY macro with its pins on its east edge,
# a channel, and an R0 macro with its pins on its west edge. Columns are set
# from the east core edge westwards. The east column is flush with the core
# edge, and the others are snapped down onto the site grid, so the channels
# come out within one site of the nominal width.
set width   [expr {[[[find_sram t0] getMaster] getWidth] / double($dbu)}]
set height  [expr {[[[find_sram t0] getMaster] getHeight] / double($dbu)}]
set between [expr {2 * $halo}]

set x4 [expr {$core_right - $width}]
set x3 [snap_down [expr {$x4 - $channel - $width}] $site]
set x2 [snap_down [expr {$x3 - $between - $width}] $site]
set x1 [snap_down [expr {$x2 - $channel - $width}] $site]

set columns [list $x1 MY $x2 R0 $x3 MY $x4 R0]

# ------------------------------------------------------------------------------
# Blocks
# ------------------------------------------------------------------------------
# The positions are on the grid already, so place_macro takes them exactly.
# The north row lands on the M4 tracks because the core height is a whole
# multiple of 2.16 um.
# Reader B's block mirrors reader A's about the horizontal middle line by
# position only. Flipping the macros as well would put their pins half an M4
# pitch off the tracks, so both blocks keep MY and R0.
set north [expr {$core_top - $height}]
set south $core_bottom

set reader_a {p0 t0 t1 t2}
set reader_b {p1 t3 t4 t5}

foreach {row names} [list $north $reader_a $south $reader_b] {
    foreach name $names {x orient} $columns {
        set inst [find_sram $name]
        place_macro -macro_name [$inst getName] -location [list $x $row] -orientation $orient -exact
        $inst setPlacementStatus FIRM

        # The rows under the halo are cut later by tapcell, but global
        # placement ignores rows, so the halo is also a hard blockage.
        set box [$inst getBBox]
        set keep [expr {round($halo * $dbu)}]
        odb::dbBlockage_create $block [expr {[$box xMin] - $keep}] [expr {[$box yMin] - $keep}] \
                                      [expr {[$box xMax] + $keep}] [expr {[$box yMax] + $keep}]
        puts [format "Macro %-4s %-34s %8.3f %8.3f %s" $name [$inst getName] $x $row $orient]
    }
}

puts [format "Macro block: %.3f x %.3f um, channels %.3f and %.3f um" \
          [expr {$core_right - $x1}] $height \
          [expr {$x2 - $x1 - $width}] [expr {$x4 - $x3 - $width}]]
