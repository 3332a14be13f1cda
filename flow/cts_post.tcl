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
    set driver ""
    foreach iterm [[$gate_clock getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set upper [[$driver findITerm A] getNet]
    if {[llength [$upper getBTerms]] > 0} break
    $gate_clock disconnect
    $gate_clock connect $upper
    estimate_parasitics -placement
    puts [format "Store gate on %s: SRAM clock %.1f ps, register mean %.1f ps" \
              [$upper getName] [sram_arrival] $mean]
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
