# ==============================================================================
# scan_swap.tcl                 Plain flops swapped for scan flops
# ==============================================================================

set block   [ord::get_db_block]
set db      [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

# Reset synchronizers and the two reset flops behind them stay plain, so that
# shifting never toggles a reset.
set ::scan_plain_patterns {*u_clocks*u_core_reset* *u_clocks*u_cfg_reset*}

proc keep_plain {name} {
    foreach pattern $::scan_plain_patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------
# SDFH has only QN, like DFFHQN, and passes D through with SE low, so the swap
# keeps polarity. Until the chains are stitched SI takes the D net, so the flop
# loads the same value in either mode.
set swapped 0
set kept    0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} continue

    set name [$inst getName]
    if {[keep_plain $name]} {
        incr kept
        continue
    }

    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }

    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]

    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_en
    [$scan findITerm SI] connect [dict get $nets D]
    incr swapped
}

puts "Scan swap: $swapped flops now SDFH, $kept kept plain"
