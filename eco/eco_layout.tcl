# ==============================================================================
# eco_layout.tcl                Functional change on the routed database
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

# Start places of every cell but fill, to prove afterwards that none has moved
set start_places {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

# ------------------------------------------------------------------------------
# The change from the netlist comparison
# ------------------------------------------------------------------------------
set ::eco_cells {}
set ::eco_pins  {}
proc eco_cell {name master pins} { lappend ::eco_cells [list $name $master $pins] }
proc eco_pin {inst pin ref} { lappend ::eco_pins [list $inst $pin $ref] }
source $::env(ECO_CHANGES)
puts "ECO: [llength $::eco_cells] new cells, [llength $::eco_pins] changed register pins"

remove_fillers
global_route -start_incremental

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

# The database escapes the brackets of a register's name.
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc resolve {ref} {
    global block prefix
    lassign $ref kind name pin
    switch $kind {
        new {
            if {![dict exists $::new_nets $name]} {
                dict set ::new_nets $name [odb::dbNet_create $block ${prefix}_net_[incr ::net_index]]
            }
            return [touch [dict get $::new_nets $name]]
        }
        port {
            return [touch [[$block findBTerm $name] getNet]]
        }
        old {
            set inst [$block findInst [db_name $name]]
            if {$inst eq "NULL"} {
                utl::error FLW 60 "ECO: released cell $name is not in the database"
            }
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block ${prefix}_net_[incr ::net_index]]
                $iterm connect $net
            }
            return [touch $net]
        }
    }
    utl::error FLW 61 "ECO: unknown reference $ref"
}

# ------------------------------------------------------------------------------
# New cells
# ------------------------------------------------------------------------------
# Registers become scan flops, as the flow's swap makes them. Gates get names
# of the change's own, because synthesis numbers them afresh.
set new_insts {}
set registers {}
set clock_pins {}
set index 0
foreach entry $::eco_cells {
    lassign $entry name master pins
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
        set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] [db_name $name]]
        lappend registers $inst
    } else {
        set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_[incr index]]
    }
    lappend new_insts $inst
    foreach {pin ref} $pins {
        if {$pin eq "CLK" && [[$inst getMaster] isSequential]} {
            if {[lindex $ref 0] ne "old" || [lindex $ref 1] ne $root_gate || [lindex $ref 2] ne "GCLK"} {
                utl::error FLW 62 "ECO: $name is clocked by $ref, not by $root_gate"
            }
            lappend clock_pins [$inst findITerm CLK]
            continue
        }
        [$inst findITerm $pin] connect [resolve $ref]
    }
}

# Changed inputs of released registers
foreach entry $::eco_pins {
    lassign $entry name pin ref
    set iterm [[$block findInst [db_name $name]] findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect [resolve $ref]
}

# ------------------------------------------------------------------------------
# Placement near the fan-in
# ------------------------------------------------------------------------------
# Each new cell starts at the mean place of the released cells on its nets,
# or of its new neighbours where it has none. Only new cells are movable, so
# legalization takes free sites and moves nothing of the start database.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set is_new {}
foreach inst $new_insts { dict set is_new [$inst getName] 1 }
set targets {}
for {set round 0} {$round < 6} {incr round} {
    foreach inst $new_insts {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                set name [$neighbour getName]
                if {$neighbour eq $inst} continue
                if {[dict exists $is_new $name]} {
                    if {![dict exists $targets $name]} continue
                    lassign [dict get $targets $name] x y
                } else {
                    lassign [centre $neighbour] x y
                }
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs] > 0} {
            dict set targets [$inst getName] [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                                                   [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
        }
    }
}

foreach inst $new_insts {
    if {![dict exists $targets [$inst getName]]} {
        utl::error FLW 63 "ECO: [$inst getName] has no placed neighbour"
    }
    $inst setLocation {*}[dict get $targets [$inst getName]]
    $inst setPlacementStatus PLACED
}

proc legalize {} {
    global block is_new start_places
    set statuses {}
    foreach inst [$block getInsts] {
        if {[dict exists $is_new [$inst getName]]} continue
        dict set statuses [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    dict for {name status} $statuses {
        [$block findInst $name] setPlacementStatus $status
    }

    set moved 0
    dict for {name place} $start_places {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
            incr moved
            puts "ECO: start cell $name moved"
        }
    }
    if {$moved > 0} {
        utl::error FLW 64 "ECO: $moved cells of the start database moved"
    }
}

legalize

# ------------------------------------------------------------------------------
# Clock: leaves of the root gate's hand-built branch
# ------------------------------------------------------------------------------
# The branch leaves keep at most 16 registers each. A new register takes the
# nearest leaf below that count, and a leaf takes at most four new ones, so
# that its trimmed arrival moves little.
proc leaf_source {net} {
    # The leaf is traced back through its buffers to the gate that drives it.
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

set leaves {}
foreach net [$block getNets] {
    if {![string match $::env(ECO_CLOCK_LEAVES) [$net getName]]} continue
    if {[leaf_source $net] ne $root_gate} {
        utl::error FLW 65 "ECO: leaf [$net getName] is not below $root_gate"
    }
    lappend leaves $net
}
if {[llength $leaves] == 0} {
    utl::error FLW 66 "ECO: no clock leaf matches $::env(ECO_CLOCK_LEAVES)"
}

proc leaf_load {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { incr count }
    }
    return $count
}

set added {}
foreach pin $clock_pins {
    lassign [centre [$pin getInst]] x y
    set best ""
    foreach net $leaves {
        if {[leaf_load $net] >= 16} continue
        if {[dict exists $added [$net getName]] && [dict get $added [$net getName]] >= 4} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lassign [centre [$iterm getInst]] lx ly }
        }
        set distance [expr {abs($x - $lx) + abs($y - $ly)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 67 "ECO: every leaf below $root_gate holds 16 registers"
    }
    $pin connect [touch $best]
    dict incr added [$best getName]
    puts [format "ECO: %s clocked from %s, %.1f um from its buffer" \
              [[$pin getInst] getName] [$best getName] [expr {double($best_distance) / $dbu}]]
}

# ------------------------------------------------------------------------------
# Scan: the new flops join the nearest link of a clk_core chain
# ------------------------------------------------------------------------------
# The chains are read from the start database's chain map, because repair has
# moved some scan inputs to nets of the same value, which a trace through the
# netlist would not follow. The new flops go between the two flops of the
# branch's link that they lengthen least, take its scan enable net, and the
# map is written again with them in place.
set chains {}
set map [open $::env(ECO_START_CHAIN_MAP)]
while {[gets $map line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lassign $line chain position name clock
    dict lappend chains $chain [list $name $clock]
}
close $map

proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# new flops in nearest-neighbour order from the first one
set order [list [lindex $registers 0]]
set rest [lrange $registers 1 end]
while {[llength $rest] > 0} {
    set last [lindex $order end]
    set rest [lsort -command [list apply {{last a b} {expr {[distance $last $a] - [distance $last $b]}}} $last] $rest]
    lappend order [lindex $rest 0]
    set rest [lrange $rest 1 end]
}

# Both flops of the link must hang on the same branch as the new flops, so
# that the shift paths into and out of them see little skew.
set branch_leaves {}
foreach net $leaves { dict set branch_leaves [$net getName] 1 }
proc on_branch {inst} {
    global branch_leaves
    set net [[$inst findITerm CLK] getNet]
    expr {$net ne "NULL" && [dict exists $branch_leaves [$net getName]]}
}

set best ""
dict for {chain members} $chains {
    if {[lindex $members 0 1] ne "clk_core"} continue
    for {set position 0} {$position + 1 < [llength $members]} {incr position} {
        set from [$block findInst [lindex $members $position 0]]
        set to   [$block findInst [lindex $members [expr {$position + 1}] 0]]
        if {![on_branch $from] || ![on_branch $to]} continue
        set added [expr {[distance $from [lindex $order 0]] + [distance [lindex $order end] $to] - [distance $from $to]}]
        if {$best eq "" || $added < $best_added} {
            set best [list $chain $position $from $to]
            set best_added $added
        }
    }
}
if {$best eq ""} {
    utl::error FLW 68 "ECO: no chain link has both flops on the branch below $root_gate"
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
          [llength $order] $chain $position [$from getName] [expr {double($best_added) / $dbu}]]

set members [dict get $chains $chain]
set joined [lrange $members 0 $position]
foreach flop $order {
    lappend joined [list [string map {\\ ""} [$flop getName]] clk_core]
}
dict set chains $chain [concat $joined [lrange $members [expr {$position + 1}] end]]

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
# Repair of what the change broke
# ------------------------------------------------------------------------------
# Only the new gates and the inputs of new and changed registers are
# repaired. A new gate on a late path takes the fastest flavour, then the
# next size; an input early at the fast corner gets buffers ahead of it.
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin  $::env(ECO_HOLD_MARGIN)
set endpoints {}
foreach inst $registers {
    lappend endpoints [$inst findITerm D] [$inst findITerm SI]
}
foreach entry $::eco_pins {
    lappend endpoints [[$block findInst [db_name [lindex $entry 0]]] findITerm [lindex $entry 1]]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc faster_master {master} {
    global db
    set name [$master getName]
    if {[regsub {_ASAP7_75t_(L|R)$} $name _ASAP7_75t_SL faster] && [$db findMaster $faster] ne "NULL"} {
        return [$db findMaster $faster]
    }
    if {[regexp {^(.*)x1(_ASAP7_75t_SL)$} $name -> stem tail] && [$db findMaster ${stem}x2$tail] ne "NULL"} {
        return [$db findMaster ${stem}x2$tail]
    }
    return ""
}

set resized 0
for {set round 0} {$round < 8} {incr round} {
    estimate_parasitics -placement
    set changed 0
    foreach inst $new_insts {
        if {[[$inst getMaster] isSequential]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set slack [get_property [get_pins [pin_name $iterm]] slack_max]
            if {$slack >= $setup_margin} continue
            set faster [faster_master [$inst getMaster]]
            if {$faster eq ""} continue
            $inst swapMaster $faster
            incr changed
        }
    }
    incr resized $changed
    if {$changed == 0} break
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set delayed 0
foreach iterm $endpoints {
    for {set stage 0} {$stage < 4} {incr stage} {
        estimate_parasitics -placement
        set pin [get_pins [pin_name $iterm]]
        if {[get_property $pin slack_min] >= $hold_margin} break
        lassign [centre [$iterm getInst]] x y
        incr delayed
        set buffer [insert_buffer -buffer_cell [$buffer_master getName] -load_pins $pin \
                        -buffer_name ${prefix}_hold_$delayed -net_name ${prefix}_hold_net_$delayed \
                        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
        if {[catch {$buffer getName}]} {
            set buffer [$block findInst [get_full_name $buffer]]
        }
        lappend new_insts $buffer
        dict set is_new [$buffer getName] 1
        foreach buffer_pin [$buffer getITerms] {
            if {[$buffer_pin getNet] ne "NULL"} { touch [$buffer_pin getNet] }
        }
    }
}
puts "ECO: repair: $resized gates made faster, $delayed hold buffers"
if {$resized > 0 || $delayed > 0} {
    legalize
}

# ------------------------------------------------------------------------------
# Routing of the touched nets
# ------------------------------------------------------------------------------
global_connect
dict for {name net} $::touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: [dict size $::touched] nets to route"
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1 -output_drc $out/eco_route_drc.rpt

# ------------------------------------------------------------------------------
# Timing of the changed logic
# ------------------------------------------------------------------------------
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
foreach inst $registers {
    report_checks -through [$inst getName]/QN -path_delay max -format full_clock_expanded -digits 1
    report_checks -to [$inst getName]/D -path_delay max -format full_clock_expanded -digits 1
    report_checks -to [$inst getName]/D -path_delay min -format full_clock_expanded -digits 1
}

# ------------------------------------------------------------------------------
# Fill and save
# ------------------------------------------------------------------------------
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(ECO_OUT_DB)
puts "ECO: [llength $new_insts] cells added, [dict size $::touched] nets rerouted"
