# ==============================================================================
# layout_image.tcl              Picture of the routed layout
# ==============================================================================

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$::env(SRAM_MACRO).lef
read_def $::env(IMAGE_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ------------------------------------------------------------------------------
# Spare islands
# ------------------------------------------------------------------------------
# The islands are too small to see at this resolution, so their boxes are
# written out and marked on the picture afterwards.
set islands {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_([a-z][0-9]+)_} [$inst getName] -> island]} continue
    set box [$inst getBBox]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $islands $island]} {
        lassign [dict get $islands $island] x0 y0 x1 y1
        set edges [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    dict set islands $island $edges
}
# A spare is used once an input has left its island's tie nets. Used spares
# follow the islands in the list, so that they are drawn over them.
proc tied {net island} {
    if {$net eq "NULL"} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp "^spare_${island}_tie(lo|hi)\$" [[$iterm getInst] getName]]} { return 1 }
    }
    return 0
}

set used {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_([a-z][0-9]+)_(.*)$} [$inst getName] -> island cell]} continue
    if {$cell in {tielo tiehi}} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [tied [$iterm getNet] $island]} continue
        set box [$inst getBBox]
        lappend used [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        break
    }
}

set boxes [open $::env(IMAGE_BOXES) w]
puts $boxes [format "die %.3f %.3f %.3f %.3f" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
                                                   {expr {double($value) / $dbu}}]]
dict for {island edges} $islands {
    puts $boxes [format "%s %.3f %.3f %.3f %.3f" $island {*}[lmap value $edges {expr {double($value) / $dbu}}]]
}
foreach entry $used {
    puts $boxes [format "%s %.3f %.3f %.3f %.3f used" [lindex $entry 0] \
                     {*}[lmap value [lrange $entry 1 end] {expr {double($value) / $dbu}}]]
}
close $boxes

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------
# The mesh and fill hide the cells, so supplies and fill stay out.
save_image -resolution 0.2 \
    -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}] \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    $::env(IMAGE_OUT)
