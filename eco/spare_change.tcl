# ==============================================================================
# spare_change.tcl              Metal-only change on the spare cells
# ==============================================================================

set platform  $::env(PLATFORM_DIR)
set prefix    $::env(ECO_PREFIX)
set out       $::env(ECO_OUT)

# ------------------------------------------------------------------------------
# Libraries, database and constraints
# ------------------------------------------------------------------------------
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_${tag}_nldm_*.lib*] {
        read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $platform/lib/NLDM/$::env(SRAM_MACRO).lib
}

read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $platform/setRC.tcl
source $::env(ECO_ROUTE_SETTINGS)

# The released parasitics give the clock arrivals that the new flops are
# matched against. Estimates replace them once the change is routed.
read_spef $::env(ECO_START_SPEF)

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
set ::eco_cells   {}
set ::eco_pins    {}
set ::eco_enables {}
proc eco_cell {name master pins} { lappend ::eco_cells [list $name $master $pins] }
proc eco_pin {inst pin ref} { lappend ::eco_pins [list $inst $pin $ref] }
proc eco_enable {inst pin ref} { lappend ::eco_enables [list $inst $pin $ref] }
source $::env(ECO_CHANGES)
puts "ECO: [llength $::eco_cells] new cells, [llength $::eco_pins] changed register pins,\
      [llength $::eco_enables] changed clock gate enables"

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
# registers and clock gates whose inputs the change moves count as loads of
# the new net.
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
foreach entry [concat $::eco_pins $::eco_enables] {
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

# A new cell that loads a released pin with little setup slack at SS is
# drawn to that pin's cell alone and placed first, so that its wire is laid
# on the new net and not on the released one. A spare input and 20 um of
# wire on a weak output cost about 20 ps.
set critical_slack 50.0
set critical {}
foreach entry $gates {
    lassign $entry name master pins
    foreach {pin ref} $pins {
        if {[lindex $ref 0] ne "old" || ($pin eq "CLK" && $master eq $flop_master)} continue
        set driver [$block findInst [db_name [lindex $ref 1]]]
        if {[[$driver getMaster] isBlock]} continue
        set slack [get_property [get_pins [$driver getName]/[lindex $ref 2]] slack_max]
        if {$slack eq "" || $slack >= $critical_slack} continue
        dict lappend critical $name [centre $driver]
        puts [format "ECO: %s loads %s/%s, %.1f ps of setup slack, and is placed beside it" \
                  $name [$driver getName] [lindex $ref 2] $slack]
    }
}
dict for {name places} $critical {
    dict set anchors $name $places
    dict set neighbours $name {}
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# ------------------------------------------------------------------------------
# Clock domains of the new flops
# ------------------------------------------------------------------------------
# The change list clocks a new flop from the released gate or root that
# clocks its partners in the target netlist. The domain's leaves are the nets
# below that source, through buffers only, that clock flops. Arrivals and
# slews are those of the released parasitics at SS.
set leaf_slew_limit 60.0

proc mean {values} {
    expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}
}

proc clock_source {ref} {
    global block
    lassign $ref kind name pin
    switch $kind {
        old  { return [[[$block findInst [db_name $name]] findITerm $pin] getNet] }
        port { return [[$block findBTerm $name] getNet] }
    }
    utl::error FLW 76 "ECO: clock $ref is not a released net"
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc flop_clock_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
            lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    return $pins
}

set domains {}
set leaf_info {}
foreach entry $gates {
    lassign $entry name master pins
    if {$master ne $flop_master} continue
    set source [clock_source [dict get $pins CLK]]
    dict set domain_of $name [$source getName]
    if {[dict exists $domains [$source getName]]} continue

    set leaves {}
    set queue [list $source]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
        set sinks [flop_clock_pins $net]
        if {[llength $sinks] == 0} continue
        lappend leaves [$net getName]
        dict set domain_clock [$source getName] [get_full_name [lindex [get_property [lindex $sinks 0] clocks] 0]]
        set slew [tcl::mathfunc::max {*}[lmap pin $sinks { get_property $pin slew_max }]]
        dict set leaf_info [$net getName] [dict create net $net driver [net_driver $net] sinks [llength $sinks] \
            arrival [mean [lmap pin $sinks { get_property $pin arrival_max_rise }]] slew $slew \
            open [expr {$slew <= $leaf_slew_limit}]]
    }
    if {[llength $leaves] == 0} {
        utl::error FLW 77 "ECO: no flop is clocked below [$source getName]"
    }
    dict set domains [$source getName] $leaves
    puts "ECO: clock domain [$source getName], [llength $leaves] leaves"
    foreach leaf $leaves {
        set info [dict get $leaf_info $leaf]
        puts [format "ECO:   %-28s %3d flops  %6.1f ps  slew %5.1f ps%s" $leaf [dict get $info sinks] \
                  [dict get $info arrival] [dict get $info slew] [expr {[dict get $info open] ? "" : "  full"}]]
    }
}

# Leaves whose sinks already see more than the slew limit at SS take no new
# flop, because sign-off holds clock pin slew to 60 ps at TT.
proc open_leaves {domain} {
    global domains leaf_info
    set open {}
    foreach leaf [dict get $domains $domain] {
        if {[dict get $leaf_info $leaf open]} { lappend open $leaf }
    }
    if {[llength $open] == 0} {
        utl::error FLW 78 "ECO: every leaf of $domain is at its slew limit"
    }
    return $open
}

proc leaf_distance {leaf place} {
    global leaf_info
    distance [centre [dict get $leaf_info $leaf driver]] $place
}

proc nearest_leaf_distance {domain place} {
    tcl::mathfunc::min {*}[lmap leaf [open_leaves $domain] { leaf_distance $leaf $place }]
}

# ------------------------------------------------------------------------------
# A free spare of the nearest island for each new cell
# ------------------------------------------------------------------------------
# Cells with most released places are taken first. A cell that joins only new
# cells is drawn to its neighbours' spares, or to their own targets until
# those are taken. A flop also counts its wire to the nearest open clock
# leaf of its domain.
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
        set weight [expr {[dict exists $critical $name] ? 1000 : [llength [dict get $anchors $name]]}]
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
        if {$master eq $spare_flop} {
            set clock [nearest_leaf_distance [dict get $domain_of $name] [centre $inst]]
            set key [list [expr {[lindex $key 0] + $clock}] [expr {[lindex $key 1] + $clock}]]
        }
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
set ::start_pins {}
set ::net_index 0

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [lsort $pins]
}

proc touch {net} {
    if {![dict exists $::touched [$net getName]]} {
        dict set ::start_pins [$net getName] [net_pins $net]
    }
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
        if {$pin eq "CLK" && $master eq $flop_master} continue
        [$inst findITerm $pin] connect [resolve $ref $island]
    }
    if {$master eq $flop_master} {
        lappend registers $inst
        dict set register_name [$inst getName] $name
    }
    $inst setDoNotTouch $held
}

# Changed inputs of released registers and clock gate enables. A constant
# comes from the nearest island's tie net. A gate's test enable stays on
# scan_en.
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

foreach entry [concat $::eco_pins $::eco_enables] {
    lassign $entry name pin ref
    set inst [$block findInst [db_name $name]]
    set iterm [$inst findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect [resolve $ref [nearest_island [centre $inst]]]
}

# ------------------------------------------------------------------------------
# Clock: a leaf of its own domain for each new flop
# ------------------------------------------------------------------------------
# No buffer can be added, so a new flop joins a released leaf. Its partners
# are the clk_core registers that feed its input and those that its output
# reaches, clock gates included. Each open leaf is priced by the distance of
# its arrival from the partners' mean plus its wire to the spare, at 1 ps for
# each um: the leaves of a domain are trimmed to within a few ps, while a
# long clock wire loads every sink of the leaf. A leaf takes at most four
# new flops.
#
# With ECO_LEAF_COST=hold (the derivative's setting) the price also holds
# the skew that eats hold margin: the time by which the leaf arrives after
# the latest partner that launches into the new flop, and before the
# earliest partner that captures from it. A leaf inside that span adds
# nothing; one outside it pays each ps twice, once as distance from the
# mean and once as hold margin taken.
proc clock_pin_of {pin} {
    if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} { return "" }
    if {[get_property $cell is_macro]} { return "" }
    lindex [get_pins -of_objects $cell -filter "is_clock"] 0
}

proc partner_pins {inst clock {side both}} {
    set pins {}
    if {$side ne "capture"} {
        foreach pin [get_fanin -to [get_pins [$inst getName]/D] -startpoints_only -flat] {
            if {[catch {get_property $pin is_clock} is_clock] || !$is_clock} continue
            lappend pins $pin
        }
    }
    if {$side ne "launch"} {
        foreach pin [get_fanout -from [get_pins [$inst getName]/QN] -endpoints_only -flat] {
            set clock_pin [clock_pin_of $pin]
            if {$clock_pin ne ""} { lappend pins $clock_pin }
        }
    }
    set partners {}
    foreach pin [lsort -unique $pins] {
        set clocks [lmap item [get_property $pin clocks] { get_full_name $item }]
        if {$clock in $clocks} { lappend partners $pin }
    }
    return $partners
}

set leaf_cost [expr {[info exists ::env(ECO_LEAF_COST)] ? $::env(ECO_LEAF_COST) : "mean"}]
if {$leaf_cost ni {mean hold}} {
    utl::error FLW 82 "ECO: ECO_LEAF_COST must be mean or hold, not $leaf_cost"
}
puts "ECO: clock leaf price $leaf_cost"

# hold_cost ARRIVAL LAUNCH CAPTURE: ps by which a leaf at ARRIVAL lies after
# the latest launching partner or before the earliest capturing partner
proc hold_cost {arrival launch capture} {
    set cost 0.0
    if {[llength $launch]} {
        set latest [tcl::mathfunc::max {*}$launch]
        set cost [expr {$cost + max(0.0, $arrival - $latest)}]
    }
    if {[llength $capture]} {
        set earliest [tcl::mathfunc::min {*}$capture]
        set cost [expr {$cost + max(0.0, $earliest - $arrival)}]
    }
    return $cost
}

set added {}
set clock_file [open $out/clock_leaves.txt w]
puts $clock_file "# Generated by eco/spare_change.tcl: clock leaf of each used spare flop, arrivals at SS"
puts $clock_file "# spare register island leaf driver distance_um arrival_ps partners_mean_ps partners"
foreach inst $registers {
    set name   [dict get $register_name [$inst getName]]
    set domain [dict get $domain_of $name]
    set place  [centre $inst]
    set partners [partner_pins $inst [dict get $domain_clock $domain]]
    set target [expr {[llength $partners] ? [mean [lmap pin $partners { get_property $pin arrival_max_rise }]] : ""}]
    set launch  [lmap pin [partner_pins $inst [dict get $domain_clock $domain] launch] { get_property $pin arrival_max_rise }]
    set capture [lmap pin [partner_pins $inst [dict get $domain_clock $domain] capture] { get_property $pin arrival_max_rise }]

    set best ""
    foreach leaf [open_leaves $domain] {
        if {[dict exists $added $leaf] && [dict get $added $leaf] >= 4} continue
        set reach [leaf_distance $leaf $place]
        set arrival [dict get $leaf_info $leaf arrival]
        set offset [expr {$target eq "" ? 0 : abs($arrival - $target)}]
        if {$leaf_cost eq "hold"} { set offset [expr {$offset + [hold_cost $arrival $launch $capture]}] }
        set cost [expr {$offset + double($reach) / $dbu}]
        if {$best eq "" || $cost < [lindex $best 2]} { set best [list $leaf $reach $cost] }
    }
    if {$best eq ""} {
        utl::error FLW 79 "ECO: every open leaf of $domain already takes four new flops"
    }
    lassign $best leaf reach

    [$inst findITerm CLK] connect [touch [dict get $leaf_info $leaf net]]
    dict incr added $leaf
    set island [lindex [split [$inst getName] _] 1]
    set driver [[dict get $leaf_info $leaf driver] getName]
    set um [expr {double($reach) / $dbu}]
    set arrival [dict get $leaf_info $leaf arrival]
    set mean_text [expr {$target eq "" ? "-" : [format %.1f $target]}]
    puts [format "ECO: %s (%s) in %s on %s, %.1f um from %s, arrival %.1f ps, partners' mean %s ps (%d partners)" \
              [$inst getName] $name $island $leaf $um $driver $arrival $mean_text [llength $partners]]
    puts $clock_file [format "%s %s %s %s %s %.1f %.1f %s %s" [$inst getName] $name $island $leaf $driver $um $arrival \
                          $mean_text [lmap pin $partners { get_full_name $pin }]]
}
close $clock_file

# ------------------------------------------------------------------------------
# Scan: each used spare flop joins the nearest link of a clk_core chain
# ------------------------------------------------------------------------------
# A flop goes between the two flops of the link that it lengthens least,
# among the links whose flops both hang in its own clock domain, then those
# with one such flop, then any. It takes the link's scan enable net, and the
# map is written again with the flops in place.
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

proc in_domain {inst domain} {
    global domains
    set net [[$inst findITerm CLK] getNet]
    expr {$net ne "NULL" && [$net getName] in [dict get $domains $domain]}
}

foreach flop $registers {
    set domain [dict get $domain_of [dict get $register_name [$flop getName]]]
    set best ""
    dict for {chain members} $chains {
        if {[lindex $members 0 1] ne "clk_core"} continue
        for {set position 0} {$position + 1 < [llength $members]} {incr position} {
            set from [$block findInst [lindex $members $position 0]]
            set to   [$block findInst [lindex $members [expr {$position + 1}] 0]]
            set class [expr {2 - [in_domain $from $domain] - [in_domain $to $domain]}]
            set longer [expr {[inst_distance $from $flop] + [inst_distance $flop $to] - [inst_distance $from $to]}]
            if {$best eq "" || $class < $best_class || ($class == $best_class && $longer < $best_longer)} {
                set best [list $chain $position $from $to]
                set best_class $class
                set best_longer $longer
            }
        }
    }
    lassign $best chain position from to

    set previous [touch [[$to findITerm SI] getNet]]
    [$to findITerm SI] disconnect
    [$flop findITerm SE] connect [touch [[$from findITerm SE] getNet]]
    [$flop findITerm SI] connect $previous
    set output [[$flop findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block ${prefix}_net_[incr ::net_index]]
        [$flop findITerm QN] connect $output
    }
    [$to findITerm SI] connect [touch $output]
    puts [format "ECO: %s joined chain %d after position %d (%s), %.1f um more scan wire, %s" \
              [$flop getName] $chain $position [$from getName] [expr {double($best_longer) / $dbu}] \
              [lindex {"both neighbours in its domain" "one neighbour in its domain" "neighbours in other domains"} $best_class]]

    set members [dict get $chains $chain]
    dict set chains $chain [linsert $members [expr {$position + 1}] [list [$flop getName] clk_core]]
}

set map [open $::env(ECO_CHAIN_MAP) w]
puts $map "# Generated by eco/spare_change.tcl from $::env(ECO_START_CHAIN_MAP) and the used spare flops"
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
# A net that only gains pins keeps its wire, and the router adds the new
# branches, so that its released metal stays on the masks. A net that lost a
# pin is routed again whole, because its old wire still reaches that pin.
set kept 0
set ::kept_wires {}
dict for {name net} $::touched {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set now [net_pins $net]
    set lost 0
    foreach pin [dict get $::start_pins $name] {
        if {$pin ni $now} { set lost 1; break }
    }
    if {!$lost} {
        dict set ::kept_wires $name 1
        incr kept
        continue
    }
    odb::dbWire_destroy $wire
}
puts "ECO: $kept nets keep their wires and gain pins only"
puts "ECO: [dict size $::touched] nets to route"
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1 -output_drc $out/eco_route_drc.rpt

# ------------------------------------------------------------------------------
# Touched nets and the changed netlist
# ------------------------------------------------------------------------------
# The touched nets name the wires that the DRC of the change must cover,
# where they differ from the released ones.
set nets_file [open $out/touched_nets.txt w]
puts $nets_file "# Generated by eco/spare_change.tcl: nets that the change touches, box of their wires in um,"
puts $nets_file "# and whether the net kept its wire and gained branches or was routed again whole"
puts $nets_file [format "# %-40s %8s %8s %8s %8s  %s" net x0 y0 x1 y1 wire]
set union {}
foreach name [lsort [dict keys $::touched]] {
    set net [dict get $::touched $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        puts $nets_file [format "%-42s %s" $name "no wire"]
        continue
    }
    set box [$wire getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$union eq ""} {
        set union $corners
    } else {
        set union [list [expr {min([lindex $union 0], [lindex $corners 0])}] [expr {min([lindex $union 1], [lindex $corners 1])}] \
                        [expr {max([lindex $union 2], [lindex $corners 2])}] [expr {max([lindex $union 3], [lindex $corners 3])}]]
    }
    set how [expr {[dict exists $::kept_wires $name] ? "kept" : "routed"}]
    puts $nets_file [format "%-42s %8.3f %8.3f %8.3f %8.3f  %s" $name {*}[lmap value $corners { expr {double($value) / $dbu} }] $how]
}
puts $nets_file [format "# %d nets, all within %.3f %.3f %.3f %.3f" [dict size $::touched] \
                     {*}[lmap value $union { expr {double($value) / $dbu} }]]
close $nets_file

# The comparison of the changed layout with the target reads this netlist,
# with each used spare flop named as the register that it stands for.
write_verilog $out/changed.v
set map_file [open $out/spare_map.txt w]
puts $map_file "# Generated by eco/spare_change.tcl: used spare flop and the register of the change list"
foreach inst $registers {
    puts $map_file "[$inst getName] [dict get $register_name [$inst getName]]"
}
close $map_file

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
set header [format "%-22s %-6s %-24s %-42s %9s %9s %9s" spare island master "new cell" "um" "setup ps" "hold ps"]
puts $report $header
puts "ECO: $header"
set largest 0
set by_island {}
foreach entry $gates {
    lassign $entry name master pins
    set inst   [dict get $assigned $name]
    set island [dict get $island_of $name]
    set place  [dict get $targets $name]
    if {[llength [dict get $anchors $name]] > 0} { set place [mean_place [dict get $anchors $name]] }
    set um [expr {double([distance [centre $inst] $place]) / $dbu}]
    set largest [expr {max($largest, $um)}]
    set type [regsub {x[p0-9].*$} [[$inst getMaster] getName] ""]
    dict update by_island $island counts { dict incr counts $type }
    set output [expr {[string match SDFH* [[$inst getMaster] getName]] ? "QN" : "Y"}]
    set line [format "%-22s %-6s %-24s %-42s %9.1f %9s %9s" [$inst getName] $island [[$inst getMaster] getName] $name $um \
                  [pin_slack $inst $output slack_max] [pin_slack $inst $output slack_min]]
    puts $report $line
    puts "ECO: $line"
}
puts $report [format "%d spares used, largest distance %.1f um" [llength $gates] $largest]
puts "ECO: [llength $gates] spares used, largest distance [format %.1f $largest] um"
foreach island [lsort [dict keys $by_island]] {
    set counts [dict get $by_island $island]
    set line [format "island %-5s %3d used: %s" $island [tcl::mathop::+ {*}[dict values $counts]] \
                  [join [lmap type [lsort [dict keys $counts]] { format "%s %d" $type [dict get $counts $type] }] ", "]]
    puts $report $line
    puts "ECO: $line"
}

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
foreach entry [concat $::eco_pins $::eco_enables] {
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

# A clock gate near its root is clocked early, so its enable has less time
# than a register input.
foreach entry $::eco_enables {
    lassign $entry name pin ref
    set line [format "clock gate enable %-51s setup %8s ps  hold %8s ps" "$name $pin" \
                  [pin_slack [$block findInst [db_name $name]] $pin slack_max] \
                  [pin_slack [$block findInst [db_name $name]] $pin slack_min]]
    puts $report $line
    puts "ECO: $line"
}
close $report

foreach inst $registers {
    report_checks -to [$inst getName]/D -path_delay max -format full_clock_expanded -digits 1
    report_checks -to [$inst getName]/D -path_delay min -format full_clock_expanded -digits 1
}
foreach entry $::eco_enables {
    report_checks -to [db_name [lindex $entry 0]]/[lindex $entry 1] -path_delay max -format full_clock_expanded -digits 1
    report_checks -to [db_name [lindex $entry 0]]/[lindex $entry 1] -path_delay min -format full_clock_expanded -digits 1
}
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------------------
# Save
# ------------------------------------------------------------------------------
write_db $::env(ECO_OUT_DB)
puts "ECO: [llength $gates] spares used, [dict size $::touched] nets rerouted, no cell added, moved or resized"
