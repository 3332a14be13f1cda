# ==============================================================================
# check_floorplan.tcl           Placed design against floorplan targets
# ==============================================================================
# Reads PLACED_DEF with the ASAP7 views and the settings in FLOW_CONFIG (one
# file, or a base file and the files that override it, in that order), and
# exits with 1 on any miss.

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$::env(SRAM_MACRO).lef
read_def $::env(PLACED_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set misses 0

proc um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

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
# Flow settings
# ------------------------------------------------------------------------------
set settings {}
foreach file $::env(FLOW_CONFIG) {
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
            dict set settings $name $value
        }
    }
    close $channel
}

proc setting {name} {
    global settings
    if {![dict exists $settings $name]} { return "" }
    dict get $settings $name
}

verdict [expr {[setting MIN_ROUTING_LAYER] eq "M2"}] "lowest signal routing layer M2 ([setting MIN_ROUTING_LAYER])"
verdict [expr {[setting MAX_ROUTING_LAYER] eq "M7"}] "highest signal routing layer M7 ([setting MAX_ROUTING_LAYER])"

set halo    [setting MACRO_HALO]
set nominal [setting SRAM_CHANNEL]
verdict [expr {$halo ne "" && $halo > 0}] "macro halo set ($halo um)"

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------
set die  [$block getDieArea]
set core [$block getCoreArea]
set core_left   [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right  [um [$core xMax]]
set core_top    [um [$core yMax]]
set core_area   [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set aspect      [expr {($core_right - $core_left) / ($core_top - $core_bottom)}]

verdict [expr {abs($aspect - 1.5) <= 0.1}] [format "core aspect about 1.5 (%.3f)" $aspect]

set macros {}
set cell_area  0.0
set macro_area 0.0
set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] in {CORE_WELLTAP ENDCAP}} continue
    set cell_area [expr {$cell_area + $area}]
    set name [$master getName]
    if {[string match DFFHQN* $name] || [string match SDFH* $name]} { incr flops }
    if {[string match SDFH* $name]} { incr scan_flops }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# The outline is sized at 54% from the synthesized netlist, and scan flops,
# ties and port buffers add a few points before global placement.
verdict [expr {$utilization >= 50.0 && $utilization <= 60.0}] [format "utilization near 54%% (%.1f%%)" $utilization]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
# Only the reset synchronizer flops stay plain.
verdict [expr {$flops > 0 && $scan_flops >= 0.95 * $flops}] "scan flops present ($scan_flops of $flops flops)"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# The rows come from the flow settings (edge:stems west to east), and each
# pair of stems is a facing pair, MY then R0. Whatever the rows, the macros
# must hold the store's 131,072 bits, which the master's name gives.
set expected {}
set pairs {}
set row_ends {}
foreach entry [setting SRAM_ROWS] {
    lassign [split $entry :] side names
    set names [split $names ,]
    set column 0
    foreach name $names {
        dict set expected $name [list $side [expr {$column % 2 == 0 ? "MY" : "R0"}] $column]
        incr column
    }
    foreach {west east} $names { lappend pairs $west $east }
    dict set row_ends [lindex $names end] 1
}
set setback [expr {[setting SRAM_EAST_SETBACK] eq "" ? 0.0 : [setting SRAM_EAST_SETBACK]}]
set tolerance 0.001
set site 0.054

verdict [expr {[dict size $expected] > 0}] "SRAM rows set ([setting SRAM_ROWS])"
verdict [expr {[llength $macros] == [dict size $expected]}] \
    "SRAM macros as the rows name them ([llength $macros] of [dict size $expected])"

set bits 0
foreach inst $macros {
    if {[regexp {_(\d+)x(\d+)$} [[$inst getMaster] getName] -> words width]} {
        incr bits [expr {$words * $width}]
    }
}
verdict [expr {$bits == 131072}] "SRAM macros hold the store's 131072 bits ($bits)"

set boxes {}
dict for {name place} $expected {
    lassign $place side orient column
    set found {}
    foreach inst $macros {
        if {[string match "*u_store*u_sram_${name}*u_macro" [$inst getName]]} { set found $inst }
    }
    if {$found eq ""} {
        verdict 0 "macro u_sram_$name present"
        continue
    }
    set box [$found getBBox]
    set left [um [$box xMin]]; set bottom [um [$box yMin]]
    set right [um [$box xMax]]; set top [um [$box yMax]]
    dict set boxes $name [list $left $bottom $right $top]

    verdict [expr {[$found getOrient] eq $orient}] "u_sram_$name orientation $orient ([$found getOrient])"
    verdict [expr {[$found getPlacementStatus] in {FIRM LOCKED COVER}}] "u_sram_$name fixed ([$found getPlacementStatus])"
    if {$side eq "north"} {
        verdict [expr {abs($top - $core_top) < $tolerance}] "u_sram_$name flush with the north core edge"
    } else {
        verdict [expr {abs($bottom - $core_bottom) < $tolerance}] "u_sram_$name flush with the south core edge"
    }
    if {[dict exists $row_ends $name] && $setback == 0} {
        verdict [expr {abs($right - $core_right) < $tolerance}] "u_sram_$name flush with the east core edge"
    } elseif {[dict exists $row_ends $name]} {
        set sites [expr {($left - $core_left) / $site}]
        verdict [expr {abs($sites - round($sites)) < 0.01 && abs($core_right - $right - $setback) <= $site}] \
            [format "u_sram_%s on the site grid, %.3f um from the east core edge (%.3f)" $name $setback \
                 [expr {$core_right - $right}]]
    } else {
        set sites [expr {($left - $core_left) / $site}]
        verdict [expr {abs($sites - round($sites)) < 0.01}] "u_sram_$name on the site grid"
    }
}

foreach {west east} $pairs {
    if {![dict exists $boxes $west] || ![dict exists $boxes $east]} continue
    set width [expr {[lindex [dict get $boxes $east] 0] - [lindex [dict get $boxes $west] 2]}]
    verdict [expr {abs($width - $nominal) <= $site}] [format "channel u_sram_%s to u_sram_%s %.3f um" $west $east $width]
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------
proc overlaps {x0 y0 x1 y1 edges margin} {
    lassign $edges left bottom right top
    expr {$x1 > $left - $margin + 0.001 && $x0 < $right + $margin - 0.001 &&
          $y1 > $bottom - $margin + 0.001 && $y0 < $top + $margin - 0.001}
}

# Rows under a halo would let legalization put cells there.
set cut 0
foreach row [$block getRows] {
    set box [$row getBBox]
    dict for {name edges} $boxes {
        if {[overlaps [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] $edges $halo]} { incr cut }
    }
}
verdict [expr {$cut == 0}] "no row within $halo um of an SRAM ($cut found)"

# Global placement ignores rows, so each halo must also be a placement blockage.
set covered 0
dict for {name edges} $boxes {
    lassign $edges left bottom right top
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[um [$box xMin]] <= $left - $halo + 0.001 && [um [$box yMin]] <= $bottom - $halo + 0.001 &&
            [um [$box xMax]] >= $right + $halo - 0.001 && [um [$box yMax]] >= $top + $halo - 0.001} {
            incr covered
            break
        }
    }
}
verdict [expr {$covered == [dict size $boxes]}] "placement blockage over every SRAM halo ($covered of [dict size $boxes])"

# Global placement stops at an overflow of about 10%, so a few cells still
# overlap a blockage before legalization. More than 1% of cells means the
# keep-outs are not seen.
set cells 0
set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
    incr cells
    set box [$inst getBBox]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    dict for {name edges} $boxes {
        if {[overlaps $x $y $x $y $edges $halo]} { incr intruders }
    }
}
set share [expr {$cells ? 100.0 * $intruders / $cells : 0.0}]
verdict [expr {$share <= 1.0}] [format "cells centred in an SRAM halo at most 1%% (%d, %.2f%%)" $intruders $share]

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# Islands are named spare_<island>_<cell>: c for the control islands over the
# loop, detector and register port, o for the others and p for those in the
# SRAM pin channels.
set control_mix {
    inv0 INVx2 inv1 INVx2 inv2 INVx2 buf0 BUFx4
    nand0 NAND2xp5 nand1 NAND2xp5 nand2 NAND2xp5 nand3 NAND2xp5 nand4 NAND2xp5 nand5 NAND2xp5
    nor0 NOR2xp33 nor1 NOR2xp33 nor2 NOR2xp33 nor3 NOR2xp33 nor4 NOR2xp33 nor5 NOR2xp33 nor6 NOR2xp33
    aoi0 AOI22xp5 oai0 OAI22xp5 oai1 OAI22xp5 xor0 XOR2xp5
    dff0 SDFHx1 dff1 SDFHx1 dff2 SDFHx1 tielo TIELOx1 tiehi TIEHIx1
}
set other_mix {
    inv0 INVx2 inv1 INVx2 buf0 BUFx4 nand0 NAND2xp5 nand1 NAND2xp5 nor0 NOR2xp33 nor1 NOR2xp33
    aoi0 AOI22xp5 oai0 OAI22xp5 xor0 XOR2xp5 dff0 SDFHx1 dff1 SDFHx1 tielo TIELOx1 tiehi TIEHIx1
}
set reach_limit 20.0
set control_reach 14.0

set islands {}
set spare_insts {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_([cop][0-9]+)_([a-z]+[0-9]*)$} [$inst getName] -> island cell]} continue
    dict set islands $island $cell [[$inst getMaster] getName]
    lappend spare_insts $inst
}
# A pin channel takes an island for every 21 um of its depth, two at least,
# as the flow places them.
proc channel_islands {depth} { expr {max(2, int(round($depth / 21.0)))} }

set channel_expected 0
foreach {west east} $pairs {
    if {![dict exists $boxes $west]} continue
    lassign [dict get $boxes $west] left bottom right top
    incr channel_expected [channel_islands [expr {$top - $bottom}]]
}

set counts {c 0 o 0 p 0}
foreach island [dict keys $islands] { dict incr counts [string index $island 0] }
verdict [expr {[dict get $counts c] >= 10 && [dict get $counts o] >= 14 && [dict get $counts p] == $channel_expected}] \
    [format "spare islands present (%d control, %d other, %d channel, %d cells)" \
         [dict get $counts c] [dict get $counts o] [dict get $counts p] [llength $spare_insts]]

# Mix and flavour of each island
set wrong 0
dict for {island cells} $islands {
    set mix [expr {[string index $island 0] eq "c" ? $control_mix : $other_mix}]
    set expected {}
    dict for {cell stem} $mix { dict set expected $cell ${stem}_ASAP7_75t_L }
    if {[lsort -stride 2 -index 0 $cells] ne [lsort -stride 2 -index 0 $expected]} {
        if {$wrong < 10} { puts "      island $island holds [lsort [dict values $cells]]" }
        incr wrong
    }
}
verdict [expr {$wrong == 0}] "spare islands each hold their LVT mix ($wrong of [dict size $islands] wrong)"

# Tied inputs: before any metal-only change every input of a spare cell is
# on a net that its own island's tie cell drives.
set floating 0
foreach inst $spare_insts {
    regexp {^spare_([cop][0-9]+)_} [$inst getName] -> island
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
        set net [$iterm getNet]
        set tied 0
        if {$net ne "NULL"} {
            foreach other [$net getITerms] {
                if {![$other isOutputSignal]} continue
                set driver [[$other getInst] getName]
                if {$driver eq "spare_${island}_tielo" || $driver eq "spare_${island}_tiehi"} { set tied 1 }
            }
        }
        if {!$tied} {
            if {$floating < 10} { puts "      spare input [$inst getName]/[$mterm getName] not on its island's tie" }
            incr floating
        }
    }
}
verdict [expr {$floating == 0}] "spare inputs all tied to their island's tie cells ($floating not)"

# Keep-outs and island boxes
set over 0
set island_boxes {}
foreach inst $spare_insts {
    set box [$inst getBBox]
    set x0 [um [$box xMin]]; set y0 [um [$box yMin]]
    set x1 [um [$box xMax]]; set y1 [um [$box yMax]]
    dict for {name edges} $boxes {
        if {[overlaps $x0 $y0 $x1 $y1 $edges $halo]} {
            if {$over < 10} { puts "      [$inst getName] over u_sram_$name or its halo" }
            incr over
        }
    }
    regexp {^spare_([cop][0-9]+)_} [$inst getName] -> island
    if {[dict exists $island_boxes $island]} {
        lassign [dict get $island_boxes $island] bx0 by0 bx1 by1
        dict set island_boxes $island [list [expr {min($bx0, $x0)}] [expr {min($by0, $y0)}] \
                                            [expr {max($bx1, $x1)}] [expr {max($by1, $y1)}]]
    } else {
        dict set island_boxes $island [list $x0 $y0 $x1 $y1]
    }
}
verdict [expr {$over == 0}] "spare cells clear of every SRAM and halo ($over over)"

# An island is two rows of at most 6 um, so that its box stands for its
# cells in the reach below.
set loose 0
dict for {island box} $island_boxes {
    lassign $box x0 y0 x1 y1
    if {$x1 - $x0 > 6.0 || $y1 - $y0 > 0.541} {
        if {$loose < 10} { puts [format "      island %s spans %.2f x %.2f um" $island [expr {$x1 - $x0}] [expr {$y1 - $y0}]] }
        incr loose
    }
}
verdict [expr {$loose == 0}] "spare islands each within two rows and 6 um ($loose spread)"

proc box_distance {x y box} {
    lassign $box x0 y0 x1 y1
    set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0.0)}]
    set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0.0)}]
    expr {$dx + $dy}
}

proc nearest_island {x y island_boxes {prefix ""}} {
    set nearest ""
    dict for {island box} $island_boxes {
        if {$prefix ne "" && ![string match $prefix* $island]} continue
        set distance [box_distance $x $y $box]
        if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    return $nearest
}

# Each pin channel holds its own channel islands. A control island
# may stand there too, where loop or register-port registers were placed in
# the channel, and is not counted.
set channel_misses 0
foreach {west east} $pairs {
    if {![dict exists $boxes $west] || ![dict exists $boxes $east]} continue
    set left  [expr {[lindex [dict get $boxes $west] 2] + $halo}]
    set right [expr {[lindex [dict get $boxes $east] 0] - $halo}]
    set bottom [lindex [dict get $boxes $west] 1]
    set top    [lindex [dict get $boxes $west] 3]
    set inside 0
    dict for {island box} $island_boxes {
        if {![string match p* $island]} continue
        lassign $box x0 y0 x1 y1
        if {$x0 >= $left - 0.001 && $x1 <= $right + 0.001 && $y0 >= $bottom && $y1 <= $top} { incr inside }
    }
    set wanted [channel_islands [expr {$top - $bottom}]]
    if {$inside != $wanted} {
        puts "      channel u_sram_$west to u_sram_$east holds $inside channel islands, wanted $wanted"
        incr channel_misses
    }
}
verdict [expr {$channel_misses == 0}] "spare islands, channel islands in each SRAM pin channel by its depth ($channel_misses channels wrong)"

# Reach: every standard cell within the limit of an island, Manhattan from
# the cell's centre to the island's box. A cell that global placement left
# over an SRAM or its halo is passed over, since legalization moves it out
# (the count of those is held above). The registers of the loop, detector
# and register port must lie within the control grid's pitch of a control
# island.
set worst 0.0
set worst_cell ""
set control_registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set name [$inst getName]
    if {[string match spare_* $name]} continue
    set box [$inst getBBox]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    if {[$master isSequential] && [regexp {^u_(loop|detector|regcore|regport)\.} $name]} {
        lappend control_registers [list $x $y]
    }
    set in_keep_out 0
    dict for {macro edges} $boxes {
        if {[overlaps $x $y $x $y $edges $halo]} { set in_keep_out 1 }
    }
    if {$in_keep_out} continue
    set distance [nearest_island $x $y $island_boxes]
    if {$distance eq ""} { set distance 1e9 }
    if {$distance > $worst} {
        set worst $distance
        set worst_cell $name
    }
}
verdict [expr {$worst <= $reach_limit}] [format "spare islands within %.0f um of every standard cell (farthest %.1f um, %s)" \
                                          $reach_limit $worst $worst_cell]

set far_control 0
set worst_control 0.0
foreach point $control_registers {
    set distance [nearest_island {*}$point $island_boxes c]
    if {$distance eq ""} { set distance 1e9 }
    if {$distance > $control_reach} { incr far_control }
    set worst_control [expr {max($worst_control, $distance)}]
}
verdict [expr {[llength $control_registers] > 0 && $far_control == 0}] \
    [format "loop, detector and register port registers within %.0f um of a control island (%d of %d farther, farthest %.1f um)" \
         $control_reach $far_control [llength $control_registers] $worst_control]

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# The spans are those of the SRAM blocks of the floorplan at RTL freeze
# (PIN_FRAME), which every configuration keeps.
set die_width  [um [$die xMax]]
set die_height [um [$die yMax]]
set middle     [expr {$die_height / 2}]
set frame      [setting PIN_FRAME]
verdict [expr {[llength $frame] == 4}] "pin frame set ($frame)"
if {[llength $frame] == 4} {
    lassign $frame frame_width frame_height frame_channel frame_halo
    set block_west [expr {$core_right - 4 * $frame_width - 2 * $frame_channel - 2 * $frame_halo}]
    set south_top  [expr {$core_bottom + $frame_height}]
    set north_low  [expr {$core_top - $frame_height}]
} else {
    set block_west $core_right
    set south_top  $middle
    set north_low  $middle
}

# pattern side layer low high: the pin centre must lie within low..high along its edge
set rules [list \
    {adc_a_*}  west  M4 $middle     $die_height \
    {afe_a_*}  west  M4 $middle     $die_height \
    {adc_b_*}  west  M4 0           $middle \
    {afe_b_*}  west  M4 0           $middle \
    {clk_core} west  M4 [expr {$middle - 2}] [expr {$middle + 2}] \
    {sd_*}     east  M4 $south_top  $north_low \
    {fmt_*}    south M5 0           $block_west \
    {cfg_*}    south M5 0           $block_west \
    {clk_cfg}  south M5 0           $block_west \
    {*_rst_n}  south M5 0           $block_west \
    {scan_*}   south M5 0           $block_west]

set wrong 0
set unplaced 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set rule ""
    foreach {pattern side layer low high} $rules {
        if {[string match $pattern $name]} { set rule [list $side $layer $low $high]; break }
    }
    if {$rule eq ""} {
        verdict 0 "pin $name belongs to a known interface"
        continue
    }
    lassign $rule side layer low high
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} { incr unplaced; continue }
    foreach bpin $pins {
        foreach box [$bpin getBoxes] {
            set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
            set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
            set at_side [expr {[um [$box xMin]] <= 0.001 ? "west" :
                               [um [$box xMax]] >= $die_width - 0.001 ? "east" :
                               [um [$box yMin]] <= 0.001 ? "south" : "north"}]
            set along [expr {$at_side in {west east} ? $y : $x}]
            set box_layer [[$box getTechLayer] getName]
            if {$at_side ne $side || $box_layer ne $layer || $along < $low || $along > $high} {
                if {$wrong < 10} { puts [format "      %s on %s %s at %.2f, wanted %s %s %.1f..%.1f" $name $at_side $box_layer $along $side $layer $low $high] }
                incr wrong
            }
        }
    }
}
verdict [expr {$unplaced == 0}] "every pin placed ($unplaced without a place)"
verdict [expr {$wrong == 0}] "pins on their interface's side, layer and span ($wrong wrong)"

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------
if {$misses} {
    puts "check_floorplan: $misses misses"
    exit 1
}
puts "check_floorplan: all targets met"
