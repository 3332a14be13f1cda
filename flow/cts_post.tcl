# ==============================================================================
# cts_post.tcl                  SRAM clocks back, timing repair on the tree
# ==============================================================================

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------
# The SRAMs sit behind the store root gate, which the tree placed as one of
# its sinks. Each SRAM block gets a buffer of its own at the middle of its
# four clock pins, driven by that gate.
set sram_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set store_gate  ""
set blocks      {}

foreach entry $::sram_clock_pins {
    lassign $entry inst_name net_name
    set pin [[$block findInst $inst_name] findITerm clk]
    set store_net [$block findNet $net_name]
    lassign [$pin getAvgXY] found x y
    set side [expr {$y > [[$block getCoreArea] yCenter] ? "north" : "south"}]
    dict lappend blocks $side [list $pin $x $y]
}

foreach iterm [$store_net getITerms] {
    if {[$iterm isOutputSignal]} { set store_gate [$iterm getInst] }
}
$store_gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]

dict for {side pins} $blocks {
    set leaf [odb::dbNet_create $block "clk_store_$side"]
    set sum_x 0
    set sum_y 0
    foreach entry $pins {
        lassign $entry pin x y
        $pin connect $leaf
        incr sum_x $x
        incr sum_y $y
    }
    set buffer [odb::dbInst_create $block $sram_buffer "clk_store_buffer_$side"]
    [$buffer findITerm A] connect $store_net
    [$buffer findITerm Y] connect $leaf
    $buffer setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
    $buffer setPlacementStatus PLACED
}

global_connect

# ------------------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------------------
# The port budgets count from the mean register arrival, which exists only
# now, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(CLOSURE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Hand-built branches
# ------------------------------------------------------------------------------
# Each branch groups its registers by place, at most 16 to a leaf buffer, and
# hangs the leaves on a chain of small buffers from its source net. The chain
# is lengthened until the branch's latest leaf is clocked with the rest. It has
# one stage at least, so that the source sees a single input: six leaves and
# their wires on the loop gate's output slowed its whole domain by 70 ps.
# Each leaf is then trimmed to the target on its own, because the leaves of
# one branch lay up to 12 ps apart when only the branch was matched.
proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc mean_arrival {pins} {
    return [mean [lmap pin $pins { get_property $pin arrival_max_rise }]]
}

proc latest_leaf {leaves} {
    return [tcl::mathfunc::max {*}[lmap leaf $leaves { mean_arrival [lindex $leaf 1] }]]
}

# insert MASTER ahead of the input pin INPUT, at the pin's instance
proc insert_ahead {input master inst_name net_name} {
    set block  [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $inst_name]
    set link   [odb::dbNet_create $block $net_name]
    set source [$input getNet]
    $input disconnect
    $input connect $link
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $link
    $buffer setLocation {*}[[$input getInst] getLocation]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# take out BUFFER, which drives INPUT alone
proc remove_ahead {buffer input} {
    set source [[$buffer findITerm A] getNet]
    set link   [$input getNet]
    $input disconnect
    $input connect $source
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $link
}

# lift_pin ITERM: moves a clock input pin from its net to the net ahead of
# that net's buffer, one level up the tree. Returns 0, and moves nothing,
# where the net has no buffer driver or the net ahead is a clock port's.
proc lift_pin {iterm} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
    set upper [[$driver findITerm A] getNet]
    if {[llength [$upper getBTerms]] > 0} { return 0 }
    $iterm disconnect
    $iterm connect $upper
    estimate_parasitics -placement
    return 1
}

proc max_slew {pins} {
    return [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin slew_max }]]
}

# Leaf sizes and buffers ahead are tried in every combination, and the one
# nearest the target stays. A buffer ahead moves a leaf further than most
# gaps, so the leaf size sets the rest. A size whose register clock pins
# slew past 75 ps at SS on this estimate is passed over: sign-off allows 60
# ps at TT, which read 1.5 times faster, and a BUFx2 on 16 registers gave 63.
set ::leaf_slew_limit 75.0

proc trim_leaf {input pins target name} {
    set leaf  [$input getInst]
    set best  {}
    foreach trim_master {"" BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L} {
        foreach count [expr {$trim_master eq "" ? {0} : {1 2}}] {
            set buffers {}
            for {set step 0} {$step < $count} {incr step} {
                lappend buffers [insert_ahead $input [[ord::get_db] findMaster $trim_master] \
                                     ${name}_$step ${name}_link_$step]
            }
            foreach size {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L} {
                $leaf swapMaster [[ord::get_db] findMaster $size]
                estimate_parasitics -placement
                set gap [expr {abs([mean_arrival $pins] - $target)}]
                set slew [max_slew $pins]
                if {$slew > $::leaf_slew_limit} {
                    set gap [expr {1000.0 + $slew}]
                }
                if {$best eq "" || $gap < [lindex $best 0]} {
                    set best [list $gap $trim_master $count $size]
                }
            }
            foreach buffer [lreverse $buffers] {
                remove_ahead $buffer $input
            }
        }
    }

    lassign $best gap trim_master count size
    for {set step 0} {$step < $count} {incr step} {
        insert_ahead $input [[ord::get_db] findMaster $trim_master] ${name}_$step ${name}_link_$step
    }
    $leaf swapMaster [[ord::get_db] findMaster $size]
    estimate_parasitics -placement
    puts [format "Clock leaf %s: %s with %d %s ahead, %.1f ps against %.1f ps" \
              [$leaf getName] $size $count [expr {$count ? $trim_master : "buffers"}] \
              [mean_arrival $pins] $target]
    return $count
}

proc place_groups {entries count} {
    set sorted [lsort -integer -index 1 $entries]
    set centres {}
    for {set index 0} {$index < $count} {incr index} {
        lappend centres [lrange [lindex $sorted [expr {(2 * $index + 1) * [llength $sorted] / (2 * $count)}]] 1 2]
    }
    for {set round 0} {$round < 20} {incr round} {
        set members [lrepeat $count {}]
        foreach entry $entries {
            lassign $entry pin x y
            set distances [lmap centre $centres {
                expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}
            }]
            set best [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
            lset members $best [concat [lindex $members $best] [list $entry]]
        }
        set centres [lmap group $members {
            list [expr {round([mean [lmap entry $group { lindex $entry 1 }]])}] \
                 [expr {round([mean [lmap entry $group { lindex $entry 2 }]])}]
        }]
    }
    return [list $members $centres]
}

proc build_branch {name held source_net {lift ""}} {
    set block        [ord::get_db_block]
    set leaf_master  [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set chain_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

    set entries {}
    foreach entry $held {
        lassign $entry inst_name pin_name
        set inst [$block findInst $inst_name]
        lassign [$inst getLocation] x y
        lappend entries [list [$inst findITerm $pin_name] $x $y]
    }
    lassign [place_groups $entries [expr {([llength $entries] + 15) / 16}]] members centres

    set branch_pins {}
    set downstream {}
    set leaves {}
    set index 0
    foreach group $members centre $centres {
        set leaf_net [odb::dbNet_create $block clk_${name}_leaf_$index]
        set leaf [odb::dbInst_create $block $leaf_master clk_${name}_leaf_buffer_$index]
        [$leaf findITerm A] connect $source_net
        [$leaf findITerm Y] connect $leaf_net
        lappend downstream [$leaf findITerm A]
        $leaf setLocation {*}$centre
        $leaf setPlacementStatus PLACED
        set leaf_pins {}
        foreach entry $group {
            set pin [lindex $entry 0]
            $pin connect $leaf_net
            lappend leaf_pins [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]
        }
        lappend leaves [list [$leaf findITerm A] $leaf_pins]
        lappend branch_pins {*}$leaf_pins
        incr index
    }
    set chain_x [expr {round([mean [lmap centre $centres { lindex $centre 0 }]])}]
    set chain_y [expr {round([mean [lmap centre $centres { lindex $centre 1 }]])}]

    set other_pins {}
    foreach pin [get_pins -of_objects [all_registers -edge_triggered -clock clk_core] -filter "is_clock"] {
        if {[lsearch -exact $branch_pins $pin] < 0} { lappend other_pins $pin }
    }

    # stages are added at the source end while that brings the latest leaf nearer
    estimate_parasitics -placement
    set stages 0
    set current [latest_leaf $leaves]
    set target  [mean_arrival $other_pins]
    while {$stages == 0 || $current < $target} {
        set master [expr {$stages == 0 ? $leaf_master : $chain_master}]
        set buffer [odb::dbInst_create $block $master clk_${name}_chain_$stages]
        set link [odb::dbNet_create $block clk_${name}_link_$stages]
        foreach pin $downstream {
            $pin disconnect
            $pin connect $link
        }
        [$buffer findITerm A] connect $source_net
        [$buffer findITerm Y] connect $link
        $buffer setLocation $chain_x $chain_y
        $buffer setPlacementStatus PLACED
        set downstream [list [$buffer findITerm A]]
        incr stages
        estimate_parasitics -placement
        set previous $current
        set current [latest_leaf $leaves]
        set target  [mean_arrival $other_pins]
        if {$stages > 1 && $current - $target > $target - $previous} {
            # one stage too many: the last one is taken out again
            foreach iterm [$link getITerms] {
                if {[$iterm isOutputSignal]} continue
                $iterm disconnect
                $iterm connect $source_net
            }
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $link
            incr stages -1
            estimate_parasitics -placement
            break
        }
    }

    # A gate whose registers all hang on this branch (LIFT, its clock pin) is
    # a plain sink of the tree, so the branch starts a gate and a chain stage
    # late. The clock pin moves up the tree a level at a time while the latest
    # leaf is late. A level that leaves it early by more than twice the
    # previous level's lateness is taken back, since the trim below can only
    # delay a leaf by a few buffers.
    if {$lift ne ""} {
        set current [latest_leaf $leaves]
        while {$current > $target} {
            set net [$lift getNet]
            if {![lift_pin $lift]} break
            set previous $current
            set current [latest_leaf $leaves]
            set target  [mean_arrival $other_pins]
            if {$current < $target && $target - $current > 2 * ($previous - $target)} {
                $lift disconnect
                $lift connect $net
                estimate_parasitics -placement
                set current [latest_leaf $leaves]
                break
            }
        }
        puts [format "Clock branch %s: gate clock on %s, latest leaf %.1f ps against %.1f ps" \
                  $name [[$lift getNet] getName] $current $target]
    }

    # each leaf then takes the leaf size and the buffers ahead of it that bring
    # it nearest the target
    set trims 0
    set index 0
    foreach leaf $leaves {
        lassign $leaf input leaf_pins
        incr trims [trim_leaf $input $leaf_pins $target clk_${name}_trim_$index]
        incr index
    }

    set leaf_means [lmap leaf $leaves { mean_arrival [lindex $leaf 1] }]
    puts [format "Clock branch %s: %d registers on %d leaves, %d chain stages, %d trim buffers, leaves %.1f to %.1f ps against %.1f ps" \
              $name [llength $branch_pins] [llength $centres] $stages $trims \
              [tcl::mathfunc::min {*}$leaf_means] [tcl::mathfunc::max {*}$leaf_means] $target]
}

set root_net ""
foreach iterm [[$block findNet clk_core] getITerms] {
    if {![$iterm isOutputSignal]} { set root_net [[[$iterm getInst] findITerm Y] getNet] }
}
set loop_net [[[$block findInst u_clocks.u_gate_loop.u_icg] findITerm GCLK] getNet]
build_branch always_on [dict get $::branches always_on] $root_net
build_branch loop      [dict get $::branches loop]      $loop_net
if {[dict exists $::branches store_buffer]} {
    set buffer_gate [$block findInst $::env(STORE_BUFFER_GATE)]
    build_branch store_buffer [dict get $::branches store_buffer] \
        [[$buffer_gate findITerm GCLK] getNet] [$buffer_gate findITerm CLK]
}

set sram_names [lmap entry $::sram_clock_pins { lindex $entry 0 }]
set arrivals {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered -clock clk_core] -filter "is_clock"] {
    if {[get_full_name [get_cells -of_objects $pin]] ni $sram_names} {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
}
puts [format "Register clock arrivals on clk_core: %.1f to %.1f ps" \
          [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]

# ------------------------------------------------------------------------------
# Store gate tap
# ------------------------------------------------------------------------------
# Behind the gate and the block buffers the SRAMs would be clocked after the
# registers, and their 50 ps hold need would grow by that much at every
# input. The gate is moved up the tree, a level at a time, until the SRAMs
# are clocked a little ahead of the mean register arrival or the gate hangs
# on the root buffer. The estimate reads this wire slow, so the extracted
# SRAM clocks come out further ahead.
set sram_lead 10

proc sram_arrival {} {
    set latest 0.0
    foreach entry $::sram_clock_pins {
        set pin [get_pins "[lindex $entry 0]/clk"]
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    return $latest
}

set gate_clock [$store_gate findITerm CLK]
set mean [mean_clock_arrival clk_core slow]
while {[sram_arrival] > $mean - $sram_lead} {
    if {![lift_pin $gate_clock]} break
    puts [format "Store gate on %s: SRAM clock %.1f ps, register mean %.1f ps" \
              [[$gate_clock getNet] getName] [sram_arrival] $mean]
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
