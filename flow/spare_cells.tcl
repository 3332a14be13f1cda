# ==============================================================================
# spare_cells.tcl               Spare cell islands for metal-only changes
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Island contents
# ------------------------------------------------------------------------------
# stem, master, count in a control island, count in another island, tie net
# The control mix follows the trial change and the release 1.1 change mapped
# onto the spare types, in which NAND2 and NOR2 make two thirds of the gates.
set ::spare_kinds {
    inv  INVx2_ASAP7_75t_L     3 2 hi
    buf  BUFx4_ASAP7_75t_L     1 1 hi
    nand NAND2xp5_ASAP7_75t_L  6 2 hi
    nor  NOR2xp33_ASAP7_75t_L  7 2 lo
    aoi  AOI22xp5_ASAP7_75t_L  1 1 hi
    oai  OAI22xp5_ASAP7_75t_L  2 1 lo
    xor  XOR2xp5_ASAP7_75t_L   1 1 hi
    dff  SDFHx1_ASAP7_75t_L    3 2 lo
}
set control_pitch 14.0
set other_pitch   20.0
set ::control_logic {u_loop.* u_detector.* u_regcore.* u_regport.*}

proc dbu {um} { expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])} }
proc um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

# ------------------------------------------------------------------------------
# Standard-cell area
# ------------------------------------------------------------------------------
# Rows are keyed by their bottom edge. The rows were cut around the macro
# halos, so a row line can hold several segments. Fixed cells (taps, end
# caps, macros) and placement blockages are the obstacles; the movable cells
# of global placement are not, because legalization makes room for the
# islands.
set ::lines {}
set row_height 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_height [$box dy]
    set ::site_width [[$row getSite] getWidth]
    dict lappend ::lines [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set ::line_keys [lsort -integer [dict keys $::lines]]
set ::row_height $row_height

set ::obstacles {}
proc add_obstacle {x0 y0 x1 y1} {
    foreach y $::line_keys {
        if {$y + $::row_height <= $y0 || $y >= $y1} continue
        dict lappend ::obstacles $y [list $x0 $x1]
    }
}

foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
    set box [$inst getBBox]
    add_obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    add_obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# span_free LINE X0 X1: the span lies in one segment of the line and clear
# of every obstacle on it
proc span_free {line x0 x1} {
    if {![dict exists $::lines $line]} { return 0 }
    set inside 0
    foreach segment [dict get $::lines $line] {
        lassign $segment left right
        if {$x0 >= $left && $x1 <= $right} { set inside 1; break }
    }
    if {!$inside} { return 0 }
    if {[dict exists $::obstacles $line]} {
        foreach obstacle [dict get $::obstacles $line] {
            lassign $obstacle left right
            if {$x1 > $left && $x0 < $right} { return 0 }
        }
    }
    return 1
}

proc line_orient {line x} {
    foreach segment [dict get $::lines $line] {
        lassign $segment left right orient
        if {$x >= $left && $x < $right} { return $orient }
    }
    return R0
}

# ------------------------------------------------------------------------------
# Macro blocks and pin channels
# ------------------------------------------------------------------------------
# Macros with the same bottom edge form one block. Its box, halo included,
# gets no lattice island. A gap between two macros of a block that holds
# rows is a pin channel, a dead end that gets islands of its own, one for
# every 21 um of its depth and two at least, evenly spaced along it.
set halo [dbu $::env(MACRO_HALO)]
set macro_rows {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend macro_rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
}

set ::macro_zones {}
set channels {}
dict for {bottom macros} $macro_rows {
    set macros [lsort -integer -index 0 $macros]
    set left   [lindex $macros 0 0]
    set right  [lindex $macros end 1]
    set top    [lindex $macros 0 3]
    lappend ::macro_zones [list [expr {$left - $halo}] [expr {$bottom - $halo}] \
                               [expr {$right + $halo}] [expr {$top + $halo}]]
    for {set index 1} {$index < [llength $macros]} {incr index} {
        set west [lindex $macros [expr {$index - 1}] 1]
        set east [lindex $macros $index 0]
        if {$east - $west > 2 * $halo + [dbu 2.0]} {
            lappend channels [list [expr {$west + $halo}] $bottom [expr {$east - $halo}] $top]
        }
    }
}

proc channel_islands {depth} {
    expr {max(2, int(round($depth / double([dbu 21.0]))))}
}

proc in_macro_zone {x y} {
    foreach zone $::macro_zones {
        lassign $zone x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}

# ------------------------------------------------------------------------------
# Control logic region
# ------------------------------------------------------------------------------
# The registers of the loop, detector and register port mark where a late
# change is most likely. Their spread after global placement is the region
# of the denser grid, and a point of that grid takes an island only where
# one of them lies within 10 um.
set ::control_points {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set name [$inst getName]
    set match 0
    foreach pattern $::control_logic {
        if {[string match $pattern $name]} { set match 1; break }
    }
    if {!$match} continue
    set box [$inst getBBox]
    lappend ::control_points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[llength $::control_points] < 100} {
    utl::error FLW 80 "spares: only [llength $::control_points] registers of the loop, detector and register port found"
}

set xs [lsort -integer [lmap point $::control_points {lindex $point 0}]]
set ys [lsort -integer [lmap point $::control_points {lindex $point 1}]]
set ::control_region [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
puts [format "Spares: control region %.1f %.1f %.1f %.1f um from %d registers" \
          {*}[lmap value $::control_region {um $value}] [llength $::control_points]]

proc near_control {x y} {
    set reach [dbu 10.0]
    foreach point $::control_points {
        lassign $point px py
        if {abs($px - $x) + abs($py - $y) <= $reach} { return 1 }
    }
    return 0
}

# ------------------------------------------------------------------------------
# Island places
# ------------------------------------------------------------------------------
# lattice X0 Y0 X1 Y1 PITCH: points at the centres of equal cells of at most
# PITCH over the box
proc lattice {x0 y0 x1 y1 pitch} {
    set columns [expr {max(1, int(ceil(double($x1 - $x0) / [dbu $pitch])))}]
    set rows    [expr {max(1, int(ceil(double($y1 - $y0) / [dbu $pitch])))}]
    set points {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend points [list [expr {$x0 + ($x1 - $x0) * (2 * $column + 1) / (2 * $columns)}] \
                                 [expr {$y0 + ($y1 - $y0) * (2 * $row + 1) / (2 * $rows)}]]
        }
    }
    return $points
}

set core [$block getCoreArea]
set targets {}
foreach point [lattice {*}$::control_region $control_pitch] {
    if {![in_macro_zone {*}$point] && [near_control {*}$point]} { lappend targets [list control {*}$point] }
}
foreach point [lattice [$core xMin] [$core yMin] [$core xMax] [$core yMax] $other_pitch] {
    if {![in_macro_zone {*}$point] && ![near_control {*}$point]} { lappend targets [list other {*}$point] }
}
foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set count [channel_islands [expr {$y1 - $y0}]]
    for {set index 0} {$index < $count} {incr index} {
        set fraction [expr {(2 * $index + 1) / (2.0 * $count)}]
        lappend targets [list channel $x [expr {round($y0 + $fraction * ($y1 - $y0))}]]
    }
}

# ------------------------------------------------------------------------------
# Island cells
# ------------------------------------------------------------------------------
# Each island takes two rows, split to about equal width, so that it fits
# the 5.84 um of rows in a pin channel.
proc island_cells {kind} {
    set cells {}
    foreach {stem master control other tie} $::spare_kinds {
        set count [expr {$kind eq "control" ? $control : $other}]
        for {set index 0} {$index < $count} {incr index} {
            lappend cells [list $stem$index $master $tie]
        }
    }
    lappend cells {tielo TIELOx1_ASAP7_75t_L ""} {tiehi TIEHIx1_ASAP7_75t_L ""}
    return $cells
}

proc split_rows {cells} {
    set widths {}
    foreach cell $cells {
        lappend widths [list $cell [[[ord::get_db] findMaster [lindex $cell 1]] getWidth]]
    }
    set rows {{} {}}
    set sums {0 0}
    foreach entry [lsort -integer -decreasing -index 1 $widths] {
        lassign $entry cell width
        set row [expr {[lindex $sums 0] <= [lindex $sums 1] ? 0 : 1}]
        lset rows $row [concat [lindex $rows $row] [list $cell]]
        lset sums $row [expr {[lindex $sums $row] + $width}]
    }
    list $rows $sums
}

# find_place X Y WIDTHS: the nearest pair of adjacent row lines and start
# site where both rows of the island fit, within 10 um
proc find_place {x y widths} {
    lassign $widths lower upper
    set span [expr {max($lower, $upper)}]
    set reach [dbu 10.0]
    set candidates {}
    foreach line $::line_keys {
        set dy [expr {abs($line + $::row_height - $y)}]
        if {$dy <= $reach && [dict exists $::lines [expr {$line + $::row_height}]]} {
            lappend candidates [list $line $dy]
        }
    }
    set best ""
    foreach candidate [lsort -integer -index 1 $candidates] {
        lassign $candidate line dy
        if {$best ne "" && $dy >= [lindex $best 0]} break
        set next [expr {$line + $::row_height}]
        set start [expr {(($x - $span / 2) / $::site_width) * $::site_width}]
        for {set step 0} {$step * $::site_width <= $reach} {incr step} {
            if {$best ne "" && $dy + $step * $::site_width >= [lindex $best 0]} break
            foreach x0 [list [expr {$start + $step * $::site_width}] [expr {$start - $step * $::site_width}]] {
                set cost [expr {$dy + abs($x0 + $span / 2 - $x)}]
                if {$best ne "" && $cost >= [lindex $best 0]} continue
                if {[span_free $line $x0 [expr {$x0 + $lower}]] && [span_free $next $x0 [expr {$x0 + $upper}]]} {
                    set best [list $cost $line $x0]
                }
            }
        }
    }
    return $best
}

# ------------------------------------------------------------------------------
# Islands
# ------------------------------------------------------------------------------
# Spare gates and ties are dont_touch, so that repair neither sizes nor
# removes them. Spare flops are left free, since the tree builder stops on a
# dont_touch flop. Every input goes to a tie, the flops' clock included, so
# that no spare output can toggle.
set ::counters {control 0 other 0 channel 0}
set ::islands {}

proc add_island {kind x y} {
    set block [ord::get_db_block]
    set cells [island_cells [expr {$kind eq "control" ? "control" : "other"}]]
    lassign [split_rows $cells] rows widths
    set place [find_place $x $y $widths]
    if {$place eq ""} {
        puts [format "Spares: no room for a %s island near %.1f %.1f um" $kind [um $x] [um $y]]
        return 0
    }
    lassign $place cost line x0
    dict incr ::counters $kind
    set prefix [dict get {control c other o channel p} $kind]
    set island [format "%s%02d" $prefix [dict get $::counters $kind]]

    set low  [odb::dbNet_create $block spare_${island}_lo]
    set high [odb::dbNet_create $block spare_${island}_hi]
    foreach row {0 1} {
        set row_line [expr {$line + $row * $::row_height}]
        set orient [line_orient $row_line $x0]
        set cursor $x0
        foreach cell [lindex $rows $row] {
            lassign $cell name master_name tie
            set master [[ord::get_db] findMaster $master_name]
            set inst [odb::dbInst_create $block $master spare_${island}_$name]
            $inst setOrient $orient
            $inst setLocation $cursor $row_line
            $inst setPlacementStatus FIRM
            set cursor [expr {$cursor + [$master getWidth]}]
            switch $name {
                tielo   { [$inst findITerm L] connect $low }
                tiehi   { [$inst findITerm H] connect $high }
                default {
                    set net [expr {$tie eq "lo" ? $low : $high}]
                    foreach mterm [$master getMTerms] {
                        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
                        [$inst findITerm [$mterm getName]] connect $net
                    }
                }
            }
            if {![$master isSequential]} { $inst setDoNotTouch 1 }
        }
        add_obstacle $x0 $row_line $cursor [expr {$row_line + $::row_height}]
    }
    lappend ::islands [list $island $kind $x0 $line [expr {$x0 + max([lindex $widths 0], [lindex $widths 1])}] \
                           [expr {$line + 2 * $::row_height}]]
    return 1
}

# farthest_site: the row site, sampled at 1 um, farthest from every island
# box, and its distance
proc farthest_site {} {
    set worst 0
    set worst_at {0 0}
    set step [dbu 1.0]
    foreach line $::line_keys {
        set yc [expr {$line + $::row_height / 2}]
        foreach segment [dict get $::lines $line] {
            lassign $segment left right
            for {set xc $left} {$xc < $right} {incr xc $step} {
                set nearest ""
                foreach island $::islands {
                    lassign $island name kind x0 y0 x1 y1
                    set dx [expr {$xc < $x0 ? $x0 - $xc : ($xc > $x1 ? $xc - $x1 : 0)}]
                    set dy [expr {$yc < $y0 ? $y0 - $yc : ($yc > $y1 ? $yc - $y1 : 0)}]
                    if {$nearest eq "" || $dx + $dy < $nearest} { set nearest [expr {$dx + $dy}] }
                }
                if {$nearest > $worst} {
                    set worst $nearest
                    set worst_at [list $xc $yc]
                }
            }
        }
    }
    list $worst {*}$worst_at
}

set dropped 0
foreach target [lsort -index 2 -integer [lsort -index 1 -integer $targets]] {
    if {![add_island {*}$target]} { incr dropped }
}

# Where the control registers spread wider than the lattice's points near
# them, a control island is added at the register farthest from every
# control island, until none lies beyond 12 um. The check allows 14 um, and
# the rest is left for the registers that legalization moves.
proc farthest_control {} {
    set worst 0
    set worst_at {0 0}
    foreach point $::control_points {
        lassign $point xc yc
        set nearest ""
        foreach island $::islands {
            lassign $island name kind x0 y0 x1 y1
            if {$kind ne "control"} continue
            set dx [expr {$xc < $x0 ? $x0 - $xc : ($xc > $x1 ? $xc - $x1 : 0)}]
            set dy [expr {$yc < $y0 ? $y0 - $yc : ($yc > $y1 ? $yc - $y1 : 0)}]
            if {$nearest eq "" || $dx + $dy < $nearest} { set nearest [expr {$dx + $dy}] }
        }
        if {$nearest eq ""} { set nearest [dbu 1000.0] }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_at [list $xc $yc]
        }
    }
    list $worst {*}$worst_at
}

set control_reach [dbu 12.0]
for {set added 0} {$added < 20} {incr added} {
    lassign [farthest_control] worst x y
    if {$worst <= $control_reach} break
    if {![add_island control $x $y]} break
}

# The lattice leaves corners of the west region and the halo edges farther
# than the reach. An island is added at the farthest site until none is.
set reach [dbu 19.0]
for {set added 0} {$added < 12} {incr added} {
    lassign [farthest_site] worst x y
    if {$worst <= $reach} break
    if {![add_island other $x $y]} break
}
global_connect

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------
lassign [farthest_site] worst x y
set spare_count 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { incr spare_count }
}
puts [format "Spares: %d control, %d other, %d channel islands, %d cells, %d lattice places without room" \
          [dict get $::counters control] [dict get $::counters other] [dict get $::counters channel] $spare_count $dropped]
puts [format "Spares: farthest row site %.1f um from an island, at %.1f %.1f um" [um $worst] [um $x] [um $y]]
