# ==============================================================================
# spare_change.tcl              Metal-only change on the spare cells
# ==============================================================================

set platform  $::env(PLATFORM_DIR)
set prefix    $::env(ECO_PREFIX)
set root_gate $::env(ECO_CLOCK_ROOT)
set out       $::env(ECO_OUT)

# ------------------------------------------------------------------------------
# Libraries, database and constraints
# ------------------------------------------------------------------------------
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_${tag}_nldm_*.lib*] {
        read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
}

read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $platform/setRC.tcl
source $::env(ECO_ROUTE_SETTINGS)

# Start state of every instance, fill and taps included, to prove at the end
# that the base layers are unchanged
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

# ------------------------------------------------------------------------------
# The change from the netlist comparison
# ------------------------------------------------------------------------------
set ::eco_cells {}
set ::eco_pins  {}
proc eco_cell {name master pins} { lappend ::eco_cells [list $name $master $pins] }
proc eco_pin {inst pin ref} { lappend ::eco_pins [list $inst $pin $ref] }
source $::env(ECO_CHANGES)
puts "ECO: [llength $::eco_cells] new cells, [llength $::eco_pins] changed register pins"

# Synthesis gives plain flops, which the spare scan flops stand for. Tie
# cells of the change become the tie nets of the island that reads them.
set flop_master  DFFHQNx1_ASAP7_75t_L
set spare_flop   SDFHx1_ASAP7_75t_L
set tie_masters  {TIELOx1_ASAP7_75t_L lo TIEHIx1_ASAP7_75t_L hi}

set ::constants {}
set gates {}
foreach entry $::eco_cells {
    lassign $entry name master pins
    if {[dict exists $tie_masters $master]} {
        foreach {pin ref} $pins { dict set ::constants [lindex $ref 1] [dict get $tie_masters $master] }
        continue
    }
    lappend gates $entry
}

# ------------------------------------------------------------------------------
# Spare islands
# ------------------------------------------------------------------------------
# A spare is free while every input sits on its island's tie nets.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc mean_place {places} {
    set count [llength $places]
    list [expr {round([tcl::mathop::+ 0 {*}[lmap place $places { lindex $place 0 }]] / double($count))}] \
         [expr {round([tcl::mathop::+ 0 {*}[lmap place $places { lindex $place 1 }]] / double($count))}]
}

set islands {}
set free {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_([a-z][0-9]+)_([a-z]+[0-9]*)$} [$inst getName] -> island cell]} continue
    dict lappend islands $island [centre $inst]
    if {$cell in {tielo tiehi}} continue
    set ties [list spare_${island}_lo spare_${island}_hi]
    set tied 1
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni $ties} { set tied 0 }
    }
    if {$tied} {
        dict lappend free [[$inst getMaster] getName] [list $island $inst]
    }
}
if {[dict size $islands] == 0} {
    utl::error FLW 70 "ECO: the start database holds no spare cells"
}
dict for {island places} $islands {
    dict set island_centre $island [mean_place $places]
}
puts "ECO: [dict size $islands] spare islands"
dict for {master spares} $free {
    puts [format "ECO:   %-24s %3d free" $master [llength $spares]]
}

# ------------------------------------------------------------------------------
# Places that each new cell joins
# ------------------------------------------------------------------------------
# A new cell is drawn to the released cells and ports on its nets. Released
# registers whose inputs the change moves count as loads of the new net.
proc ref_place {ref} {
    global block
    lassign $ref kind name pin
    switch $kind {
        old {
            set inst [$block findInst [db_name $name]]
            if {$inst eq "NULL"} {
                utl::error FLW 71 "ECO: released cell $name is not in the database"
            }
            return [centre $inst]
        }
        port {
            set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
            return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return ""
}

# The database escapes the brackets of a register's name.
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

set net_cells {}
set net_loads {}
foreach entry $gates {
    lassign $entry name master pins
    foreach {pin ref} $pins {
        if {[lindex $ref 0] eq "new" && ![dict exists $::constants [lindex $ref 1]]} {
            dict lappend net_cells [lindex $ref 1] $name
        }
    }
}
foreach entry $::eco_pins {
    lassign $entry register pin ref
    if {[lindex $ref 0] eq "new"} {
        dict lappend net_loads [lindex $ref 1] [centre [$block findInst [db_name $register]]]
    }
}

set anchors {}
set neighbours {}
foreach entry $gates {
    lassign $entry name master pins
    set places {}
    set others {}
    foreach {pin ref} $pins {
        if {$pin eq "CLK" && $master eq $flop_master} continue
        if {[lindex $ref 0] ne "new"} {
            lappend places [ref_place $ref]
            continue
        }
        set net [lindex $ref 1]
        if {[dict exists $::constants $net]} continue
        if {[dict exists $net_loads $net]} { lappend places {*}[dict get $net_loads $net] }
        foreach other [dict get $net_cells $net] {
            if {$other ne $name} { lappend others $other }
        }
    }
    dict set anchors $name $places
    dict set neighbours $name [lsort -unique $others]
}

# ------------------------------------------------------------------------------
# A free spare of the nearest island for each new cell
# ------------------------------------------------------------------------------
# Cells with most released places are taken first. A cell that joins only new
# cells is drawn to its neighbours' spares, or to their own targets until
# those are taken.
set assigned {}
set targets {}
proc target_of {name} {
    global anchors neighbours assigned targets
    set places [dict get $anchors $name]
    foreach other [dict get $neighbours $name] {
        if {[dict exists $assigned $other]} {
            lappend places [centre [dict get $assigned $other]]
        } elseif {[dict exists $targets $other]} {
            lappend places [dict get $targets $other]
        }
    }
    if {[llength $places] == 0} { return "" }
    return [mean_place $places]
}

for {set round 0} {$round < 6} {incr round} {
    foreach entry $gates {
        set place [target_of [lindex $entry 0]]
        if {$place ne ""} { dict set targets [lindex $entry 0] $place }
    }
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

set masters {}
foreach entry $gates {
    lassign $entry name master pins
    dict set masters $name [expr {$master eq $flop_master ? $spare_flop : $master}]
}

set table {}
set pending [lmap entry $gates { lindex $entry 0 }]
while {[llength $pending] > 0} {
    set best ""
    foreach name $pending {
        set weight [llength [dict get $anchors $name]]
        foreach other [dict get $neighbours $name] {
            if {[dict exists $assigned $other]} { incr weight }
        }
        if {$best eq "" || $weight > $best_weight} {
            set best $name
            set best_weight $weight
        }
    }
    set name $best
    set pending [lsearch -all -inline -exact -not $pending $name]
    set place [target_of $name]
    if {$place eq ""} {
        utl::error FLW 72 "ECO: $name joins no placed cell"
    }
    dict set targets $name $place

    set master [dict get $masters $name]
    if {![dict exists $free $master] || [llength [dict get $free $master]] == 0} {
        utl::error FLW 73 "ECO: no free spare $master is left for $name"
    }
    set choice ""
    foreach candidate [dict get $free $master] {
        lassign $candidate island inst
        set key [list [distance [dict get $island_centre $island] $place] [distance [centre $inst] $place]]
        if {$choice eq "" || [lindex $key 0] < [lindex $choice_key 0]
                || ([lindex $key 0] == [lindex $choice_key 0] && [lindex $key 1] < [lindex $choice_key 1])} {
            set choice $candidate
            set choice_key $key
        }
    }
    dict set free $master [lsearch -all -inline -exact -not [dict get $free $master] $choice]
    lassign $choice island inst
    dict set assigned $name $inst
    dict set island_of $name $island
}

# ------------------------------------------------------------------------------
# Nets named by the change
# ------------------------------------------------------------------------------
set ::new_nets  {}
set ::touched   {}
set ::net_index 0

proc touch {net} {
    dict set ::touched [$net getName] $net
    return $net
}

proc tie_net {island value} {
    global block
    set net [$block findNet spare_${island}_$value]
    if {$net eq "NULL"} {
        utl::error FLW 74 "ECO: island $island has no tie net spare_${island}_$value"
    }
    $net setDoNotTouch 0
    return [touch $net]
}

proc resolve {ref island} {
    global block prefix
    lassign $ref kind name pin
    switch $kind {
        new {
            if {[dict exists $::constants $name]} {
                return [tie_net $island [dict get $::constants $name]]
            }
            if {![dict exists $::new_nets $name]} {
                dict set ::new_nets $name [odb::dbNet_create $block ${prefix}_net_[incr ::net_index]]
            }
            return [touch [dict get $::new_nets $name]]
        }
        port {
            return [touch [[$block findBTerm $name] getNet]]
        }
        old {
            set iterm [[$block findInst [db_name $name]] findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block ${prefix}_net_[incr ::net_index]]
                $iterm connect $net
            }
            return [touch $net]
        }
    }
    utl::error FLW 75 "ECO: unknown reference $ref"
}

# ------------------------------------------------------------------------------
# Spares off their ties and onto the change
# ------------------------------------------------------------------------------
# Spare gates are dont_touch, which also bars new connections, so the flag is
# lifted for the change and set again afterwards.
set registers {}
set clock_pins {}
foreach entry $gates {
    lassign $entry name master pins
    set inst   [dict get $assigned $name]
    set island [dict get $island_of $name]
    set held   [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        [$iterm getNet] setDoNotTouch 0
        touch [$iterm getNet]
        $iterm disconnect
    }
    foreach {pin ref} $pins {
        if {$pin eq "CLK" && $master eq $flop_master} {
            if {[lindex $ref 0] ne "old" || [lindex $ref 1] ne $root_gate || [lindex $ref 2] ne "GCLK"} {
                utl::error FLW 76 "ECO: $name is clocked by $ref, not by $root_gate"
            }
            lappend clock_pins [$inst findITerm CLK]
            continue
        }
        [$inst findITerm $pin] connect [resolve $ref $island]
    }
    if {$master eq $flop_master} {
        lappend registers $inst
        dict set register_name [$inst getName] $name
    }
    $inst setDoNotTouch $held
}

# Changed inputs of released registers. A constant comes from the nearest
# island's tie net.
proc nearest_island {place} {
    global island_centre
    set best ""
    dict for {island centre} $island_centre {
        if {$best eq "" || [distance $centre $place] < $best_distance} {
            set best $island
            set best_distance [distance $centre $place]
        }
    }
    return $best
}

foreach entry $::eco_pins {
    lassign $entry name pin ref
    set inst [$block findInst [db_name $name]]
    set iterm [$inst findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect [resolve $ref [nearest_island [centre $inst]]]
}

# ------------------------------------------------------------------------------
# Clock: leaves of the root gate's hand-built branch
# ------------------------------------------------------------------------------
# No buffer can be added, so a new register takes the nearest leaf that holds
# fewer than 16 registers, and a leaf takes at most four new ones.
proc leaf_source {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} { return [$inst getName] }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc leaf_load {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { incr count }
    }
    return $count
}

set leaves {}
foreach net [$block getNets] {
    if {![string match $::env(ECO_CLOCK_LEAVES) [$net getName]]} continue
    if {[leaf_source $net] ne $root_gate} {
        utl::error FLW 77 "ECO: leaf [$net getName] is not below $root_gate"
    }
    lappend leaves $net
}
if {[llength $clock_pins] > 0 && [llength $leaves] == 0} {
    utl::error FLW 78 "ECO: no clock leaf matches $::env(ECO_CLOCK_LEAVES)"
}

set added {}
set clock_wire {}
foreach pin $clock_pins {
    set place [centre [$pin getInst]]
    set best ""
    foreach net $leaves {
        if {[leaf_load $net] >= 16} continue
        if {[dict exists $added [$net getName]] && [dict get $added [$net getName]] >= 4} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set source [centre [$iterm getInst]] }
        }
        if {$best eq "" || [distance $place $source] < $best_distance} {
            set best $net
            set best_distance [distance $place $source]
        }
    }
    if {$best eq ""} {
        utl::error FLW 79 "ECO: every leaf below $root_gate holds 16 registers"
    }
    $pin connect [touch $best]
    dict incr added [$best getName]
    dict set clock_wire [[$pin getInst] getName] [list [$best getName] $best_distance]
    puts [format "ECO: %s clocked from %s, %.1f um from its buffer" \
              [[$pin getInst] getName] [$best getName] [expr {double($best_distance) / $dbu}]]
}

# ------------------------------------------------------------------------------
# Scan: the used spare flops join the nearest link of a clk_core chain
# ------------------------------------------------------------------------------
# The chains come from the start map. The new flops go between the two flops
# of the branch's link that they lengthen least, take its scan enable net,
# and the map is written again with them in place.
set chains {}
set map [open $::env(ECO_START_CHAIN_MAP)]
while {[gets $map line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lassign $line chain position name clock
    dict lappend chains $chain [list $name $clock]
}
close $map

proc inst_distance {a b} {
    distance [centre $a] [centre $b]
}

set branch_leaves {}
foreach net $leaves { dict set branch_leaves [$net getName] 1 }
proc on_branch {inst} {
    global branch_leaves
    set net [[$inst findITerm CLK] getNet]
    expr {$net ne "NULL" && [dict exists $branch_leaves [$net getName]]}
}

if {[llength $registers] > 0} {
    set order [list [lindex $registers 0]]
    set rest [lrange $registers 1 end]
    while {[llength $rest] > 0} {
        set last [lindex $order end]
        set rest [lsort -command [list apply {{last a b} {expr {[inst_distance $last $a] - [inst_distance $last $b]}}} $last] $rest]
        lappend order [lindex $rest 0]
        set rest [lrange $rest 1 end]
    }

    set best ""
    dict for {chain members} $chains {
        if {[lindex $members 0 1] ne "clk_core"} continue
        for {set position 0} {$position + 1 < [llength $members]} {incr position} {
            set from [$block findInst [lindex $members $position 0]]
            set to   [$block findInst [lindex $members [expr {$position + 1}] 0]]
            if {![on_branch $from] || ![on_branch $to]} continue
            set longer [expr {[inst_distance $from [lindex $order 0]] + [inst_distance [lindex $order end] $to]
                              - [inst_distance $from $to]}]
            if {$best eq "" || $longer < $best_longer} {
                set best [list $chain $position $from $to]
                set best_longer $longer
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 80 "ECO: no chain link has both flops on the branch below $root_gate"
    }
    lassign $best chain position from to
    set scan_enable [[$from findITerm SE] getNet]
    set previous [[$to findITerm SI] getNet]
    touch $previous
    [$to findITerm SI] disconnect
    foreach flop $order {
        [$flop findITerm SE] connect [touch $scan_enable]
        [$flop findITerm SI] connect [touch $previous]
        set previous [[$flop findITerm QN] getNet]
    }
    [$to findITerm SI] connect [touch $previous]
    puts [format "ECO: %d flops joined chain %d after position %d (%s), %.1f um more scan wire" \
              [llength $order] $chain $position [$from getName] [expr {double($best_longer) / $dbu}]]

    set members [dict get $chains $chain]
    set joined [lrange $members 0 $position]
    foreach flop $order {
        lappend joined [list [$flop getName] clk_core]
    }
    dict set chains $chain [concat $joined [lrange $members [expr {$position + 1}] end]]
}

set map [open $::env(ECO_CHAIN_MAP) w]
puts $map "# chain position instance clock inverted"
puts $map "# inverted: the register holds the complement of the bit shifted in at scan_in."
dict for {chain members} $chains {
    set position 0
    foreach member $members {
        lassign $member name clock
        puts $map [format "%d %d %s %s %d" $chain $position $name $clock [expr {$position % 2}]]
        incr position
    }
    puts $map "# chain $chain: $position registers, scan_out\[$chain\] shows the complement of the last"
}
close $map

# ------------------------------------------------------------------------------
# Base layers unchanged
# ------------------------------------------------------------------------------
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne $now} {
        incr changed
        puts "ECO: cell $name is new, moved or resized"
    }
}
if {$changed > 0 || [llength [$block getInsts]] != [dict size $start_cells]} {
    utl::error FLW 81 "ECO: $changed cells differ from the start database"
}

# ------------------------------------------------------------------------------
# Routing of the touched nets
# ------------------------------------------------------------------------------
dict for {name net} $::touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: [dict size $::touched] nets to route"
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1 -output_drc $out/eco_route_drc.rpt

# ------------------------------------------------------------------------------
# Spares used
# ------------------------------------------------------------------------------
# The distance is taken from the spare to the mean place of the released
# cells that the new cell joins, or of its neighbours' spares where it joins
# none.
estimate_parasitics -global_routing

proc pin_slack {inst pin kind} {
    set slack [get_property [get_pins [$inst getName]/$pin] $kind]
    if {$slack eq "" || abs($slack) > 1e20} { return "-" }
    format %.1f $slack
}

set report [open $out/spares_used.txt w]
set header [format "%-22s %-24s %-42s %9s %9s %9s" spare master "new cell" "um" "setup ps" "hold ps"]
puts $report $header
puts "ECO: $header"
set largest 0
foreach entry $gates {
    lassign $entry name master pins
    set inst  [dict get $assigned $name]
    set place [dict get $targets $name]
    if {[llength [dict get $anchors $name]] > 0} { set place [mean_place [dict get $anchors $name]] }
    set um [expr {double([distance [centre $inst] $place]) / $dbu}]
    set largest [expr {max($largest, $um)}]
    set output [expr {[string match SDFH* [[$inst getMaster] getName]] ? "QN" : "Y"}]
    set line [format "%-22s %-24s %-42s %9.1f %9s %9s" [$inst getName] [[$inst getMaster] getName] $name $um \
                  [pin_slack $inst $output slack_max] [pin_slack $inst $output slack_min]]
    puts $report $line
    puts "ECO: $line"
}
puts $report [format "%d spares used, largest distance %.1f um" [llength $gates] $largest]
puts "ECO: [llength $gates] spares used, largest distance [format %.1f $largest] um"

# ------------------------------------------------------------------------------
# Loop-control cones
# ------------------------------------------------------------------------------
# The spares are LVT and may lie far from the cone they join, so a change in
# the loop or detector may need a register stage. A cone counts when the
# change feeds a register of u_loop or u_detector, or loads a released pin
# whose fanout reaches one. Such a pin is judged on its released paths into
# those registers, which the added load slows.
proc loop_register {name} {
    expr {[string match u_loop.* $name] || [string match u_detector.* $name]}
}

proc loop_endpoints {pin} {
    set ends {}
    foreach endpoint [get_fanout -from $pin -endpoints_only -flat] {
        if {[catch {get_full_name [get_cells -of_objects $endpoint]} cell]} continue
        if {[loop_register $cell]} { lappend ends $endpoint }
    }
    return $ends
}

set cones {}
foreach inst $registers {
    set name [dict get $register_name [$inst getName]]
    if {[loop_register $name]} { dict set cones "$name (on [$inst getName])" [list [get_pins [$inst getName]/D] {}] }
}
foreach entry $::eco_pins {
    lassign $entry name pin ref
    if {[loop_register $name]} { dict set cones "$name $pin" [list [get_pins [db_name $name]/$pin] {}] }
}
foreach entry $gates {
    foreach {pin ref} [lindex $entry 2] {
        if {[lindex $ref 0] ne "old" || $pin eq "CLK"} continue
        set driver [$block findInst [db_name [lindex $ref 1]]]
        if {[[$driver getMaster] isBlock]} continue
        set driver_pin [get_pins [$driver getName]/[lindex $ref 2]]
        set ends [loop_endpoints $driver_pin]
        if {[llength $ends] > 0} {
            dict set cones "load on [$driver getName]/[lindex $ref 2]" [list $driver_pin $ends]
        }
    }
}

set stage_needed 0
dict for {cone entry} $cones {
    lassign $entry pin ends
    if {[llength $ends] == 0} {
        set slack [get_property $pin slack_max]
    } else {
        set slack ""
        foreach path [find_timing_paths -through $pin -to $ends -path_delay max] {
            set path_slack [get_property $path slack]
            if {$slack eq "" || $path_slack < $slack} { set slack $path_slack }
        }
    }
    set line [format "loop-control cone %-52s setup %8.1f ps" $cone $slack]
    if {$slack < 0} {
        set stage_needed 1
        append line "  register stage needed"
    }
    puts $report $line
    puts "ECO: $line"
}
set verdict [expr {$stage_needed ? "needed" : "not needed"}]
puts $report "register stage on a loop-control cone: $verdict ([dict size $cones] cones)"
puts "ECO: register stage on a loop-control cone: $verdict ([dict size $cones] cones)"
close $report

foreach inst $registers {
    report_checks -to [$inst getName]/D -path_delay max -format full_clock_expanded -digits 1
    report_checks -to [$inst getName]/D -path_delay min -format full_clock_expanded -digits 1
}
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------------------
# Save
# ------------------------------------------------------------------------------
write_db $::env(ECO_OUT_DB)
puts "ECO: [llength $gates] spares used, [dict size $::touched] nets rerouted, no cell added, moved or resized"
