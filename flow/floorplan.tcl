# ==============================================================================
# floorplan.tcl                 Outline from the synthesized area
# ==============================================================================

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Measured area
# ------------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area  [expr {$cell_area + $area}]
        incr cell_count
    }
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# Core corners sit on a 2.16 um grid, the least common multiple of the row
# (0.27), site (0.054) and M4 track (0.048) pitches, so that macros placed
# flush with the top and bottom core edges land on the M4 tracks. The width
# is a whole number of sites, as initialize_floorplan would round it so.
set grid        2.16
set site        0.054

set utilization $::env(START_UTILIZATION)
set aspect      $::env(OUTLINE_ASPECT)
set core_target [expr {($cell_area + $macro_area) / $utilization}]

set core_height [expr {round(sqrt($core_target / $aspect) / $grid) * $grid}]
set core_width  [expr {round($core_target / $core_height / $site) * $site}]

# Since RTL freeze the outline is the one derived then, and the derivation
# above only shows how far the netlist has moved from it.
if {[info exists ::env(FROZEN_CORE)]} {
    puts [format "Floorplan: derived core     %.3f x %.3f um" $core_width $core_height]
    lassign $::env(FROZEN_CORE) core_width core_height
}

set margin      $grid
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
                          [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
unset -nocomplain ::env(CORE_UTILIZATION)

set start_util [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

puts "Floorplan: standard cells   [format %8d $cell_count]"
puts "Floorplan: cell area        [format %10.1f $cell_area] um2"
puts "Floorplan: macro area       [format %10.1f $macro_area] um2"
puts "Floorplan: core             [format {%.3f x %.3f} $core_width $core_height] um"
puts "Floorplan: die              [format {%.3f x %.3f} $die_width $die_height] um"
puts "Floorplan: aspect           [format %.3f [expr {$core_width / $core_height}]]"
puts "Floorplan: utilization      [format %.1f $start_util] %"
