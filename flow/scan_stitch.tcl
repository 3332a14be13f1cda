# ==============================================================================
# scan_stitch.tcl               Scan chains stitched by location
# ==============================================================================

set block   [ord::get_db_block]
set db      [ord::get_db]
set dbu     [$block getDbUnitsPerMicron]

set ::core_chains 7
set ::cfg_chain   7

# Synchronizer first stages must not end a chain, or the crossing check fails.
set ::sync_first_stages {u_regcore.u_req_sync.meta* u_regport.u_ack_sync.meta*}

# ------------------------------------------------------------------------------
# Clock of each scan flop
# ------------------------------------------------------------------------------
# A pin is traced back through buffers, inverters and clock gates to its
# port. The result is the port name and the count of inversions on the way.
proc source_port {iterm} {
    set net [$iterm getNet]
    set inversions 0
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [list [$bterm getName] $inversions] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} break
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match BUF* $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^(INV|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
            incr inversions
        } else {
            break
        }
    }
    return [list "" 0]
}

# Unused spare flops have their clock and scan pins tied low until a
# metal-only change uses them, so they are passed over by name. A used one
# joins a chain in that change.
proc unused_spare {inst} {
    if {![regexp {^spare_([a-z][0-9]+)_dff[0-9]+$} [$inst getName] -> island]} { return 0 }
    set net [[$inst findITerm CLK] getNet]
    expr {$net ne "NULL" && [$net getName] eq "spare_${island}_lo"}
}

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set flops {core {} cfg {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [unused_spare $inst]} continue
    set name [$inst getName]
    if {[string match *u_core_reset* $name] || [string match *u_cfg_reset* $name]} {
        utl::error FLW 20 "scan: reset synchronizer flop $name is a scan flop"
    }
    lassign [location $inst] x y
    switch [lindex [source_port [$inst findITerm CLK]] 0] {
        clk_core { dict lappend flops core [list $inst $x $y] }
        clk_cfg  { dict lappend flops cfg  [list $inst $x $y] }
        default  { utl::error FLW 21 "scan: $name has no clock from a clock port" }
    }
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------
# A chain covers one strip of the core. It runs north through the west half
# of the strip and back south through the east half, so that both ends lie
# near the scan pins on the south edge.
proc order_strip {members} {
    set members [lsort -integer -index 1 $members]
    set half    [expr {[llength $members] / 2}]
    set north   [lsort -integer -index 2 [lrange $members 0 [expr {$half - 1}]]]
    set south   [lsort -integer -decreasing -index 2 [lrange $members $half end]]
    set order   [concat $north $south]

    set last [lindex $order end]
    foreach pattern $::sync_first_stages {
        if {[string match $pattern [[lindex $last 0] getName]]} {
            set order [lreplace $order end-1 end $last [lindex $order end-1]]
        }
    }
    return $order
}

set chains {}

set core_flops [lsort -integer -index 1 [dict get $flops core]]
set core_count [llength $core_flops]
for {set chain 0} {$chain < $::core_chains} {incr chain} {
    set first [expr {$chain * $core_count / $::core_chains}]
    set last  [expr {($chain + 1) * $core_count / $::core_chains - 1}]
    dict set chains $chain [list clk_core [order_strip [lrange $core_flops $first $last]]]
}

dict set chains $::cfg_chain [list clk_cfg [order_strip [dict get $flops cfg]]]

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------
# The scan ports get buffers like every other port. The RTL ties scan_out
# low, so that tie cell is removed first.
set port_buffer [$db findMaster BUFx2_ASAP7_75t_R]

proc port_location {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax], ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax], ([$box yMin] + [$box yMax]) / 2))}]
    list $x $y
}

proc add_port_buffer {master name input output bterm} {
    set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    lassign [port_location $bterm] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------
set scan_en_net [[$block findBTerm scan_en] getNet]

set stitched {}

set map_file $::env(SCAN_CHAIN_MAP)
file mkdir [file dirname $map_file]
set map [open $map_file w]
puts $map "# chain position instance clock inverted"
puts $map "# inverted: the register holds the complement of the bit shifted in at scan_in."

foreach chain [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $chain] clock members

    set in_bterm  [$block findBTerm "scan_in\[$chain\]"]
    set out_bterm [$block findBTerm "scan_out\[$chain\]"]
    set in_net    [$in_bterm getNet]
    set out_net   [$out_bterm getNet]

    foreach iterm [$out_net getITerms] {
        set tie [$iterm getInst]
        if {![string match TIELO* [[$tie getMaster] getName]]} {
            utl::error FLW 22 "scan: scan_out\[$chain\] is driven by [$tie getName], not a tie cell"
        }
        odb::dbInst_destroy $tie
    }

    set chain_in [odb::dbNet_create $block "scan_chain_in_$chain"]
    add_port_buffer $port_buffer "scan_in_buffer_$chain" $in_net $chain_in $in_bterm
    set previous $chain_in

    set position 0
    set length   0
    set last_xy  [port_location $in_bterm]
    foreach member $members {
        lassign $member inst x y
        lassign [source_port [$inst findITerm SE]] enable_port enable_inversions
        if {$enable_port ne "scan_en" || $enable_inversions % 2 != 0} {
            utl::error FLW 23 "scan: SE of [$inst getName] is not driven by scan_en"
        }
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${chain}_$position"]
            [$inst findITerm QN] connect $previous
        }

        set length [expr {$length + abs($x - [lindex $last_xy 0]) + abs($y - [lindex $last_xy 1])}]
        set last_xy [list $x $y]
        puts $map [format "%d %d %s %s %d" $chain $position [$inst getName] $clock [expr {$position % 2}]]
        dict set stitched [$inst getName] $chain
        incr position
    }

    add_port_buffer $port_buffer "scan_out_buffer_$chain" $previous $out_net $out_bterm

    puts $map "# chain $chain: $position registers, scan_out\[$chain\] shows the complement of the last"
    puts [format "Scan chain %d  %-8s %5d registers  %8.1f um" $chain $clock $position [expr {double($length) / $dbu}]]
}
close $map

# The new port buffers need their supply pins joined.
global_connect

# ------------------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------------------
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [unused_spare $inst]} continue
    if {![dict exists $stitched [$inst getName]]} {
        utl::error FLW 24 "scan: [$inst getName] is on no chain"
    }
}

# ------------------------------------------------------------------------------
# scan_en tree
# ------------------------------------------------------------------------------
# Placement buffers scan_en like any large net. The port must reach the
# 2,400 SE pins through that tree, never directly.
set direct [llength [$scan_en_net getITerms]]
if {$direct > 32} {
    utl::error FLW 25 "scan: scan_en drives $direct pins without a buffer tree"
}
puts "Scan enable: port drives $direct pins"
