# ==============================================================================
# views_sdc.tcl                 Mode constraints resolved on the routed block
# ==============================================================================

set platform $::env(PLATFORM_DIR)
set corner   $::env(VIEWS_CORNER)
set mode     $::env(VIEWS_MODE)
set out      $::env(VIEWS_DIR)
set resolved $out/recanati_tr_${mode}_$corner.sdc
set slacks   $out/recanati_tr_${mode}_$corner.slack

# ------------------------------------------------------------------------------
# One corner and one mode a session
# ------------------------------------------------------------------------------
# The register nearest the mean arrival differs between corners, so each
# corner gets a file of its own, as sign-off times each corner alone.
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_${corner}_nldm_*.lib*] {
    read_liberty $lib
}
read_liberty $platform/lib/NLDM/$::env(SRAM_MACRO).lib

read_db $::env(FINAL_DB)
read_spef $::env(VIEWS_SPEF)

# worst setup and hold slack of the block and of the paths through each port
proc slacks {} {
    set found [dict create block [list [sta::time_sta_ui [sta::worst_slack_cmd max]] \
                                       [sta::time_sta_ui [sta::worst_slack_cmd min]]]]
    foreach port [get_ports *] {
        dict set found [get_full_name $port] [list [get_property $port slack_max] [get_property $port slack_min]]
    }
    return $found
}

set ::clock_tree_built 1

# ------------------------------------------------------------------------------
# Resolved constraints
# ------------------------------------------------------------------------------
# The source constraints compute the port budgets in the session, against the
# mean register arrival. The timer writes them out as delays against the
# register clock pin of each clock that lies nearest that mean, so the SoC
# reads them without the procedures behind them.
if {$::env(VIEWS_STEP) eq "write"} {
    read_sdc $::env(VIEWS_SDC)
    write_sdc -digits 3 $resolved

    set file [open $resolved]
    set constraints [read $file]
    close $file
    foreach clock {clk_core clk_cfg} {
        if {![regexp "clock \\\[get_clocks \\{$clock\\}\\\] \[^\n\]*-reference_pin" $constraints]} {
            utl::error FLW 21 "views: $resolved holds no port delay on $clock against a register clock pin"
        }
    }

    set file [open $slacks w]
    dict for {name pair} [slacks] { puts $file "$name $pair" }
    close $file
}

# ------------------------------------------------------------------------------
# Same slack from the resolved file
# ------------------------------------------------------------------------------
# Read in a session of its own, the written file must give the worst setup
# and hold slack of the block and of every port that the source constraints
# gave.
if {$::env(VIEWS_STEP) eq "compare"} {
    read_sdc $resolved

    set file [open $slacks]
    set source [dict create]
    foreach line [split [string trim [read $file]] "\n"] {
        dict set source [lindex $line 0] [lrange $line 1 2]
    }
    close $file

    set differ 0
    dict for {name pair} [slacks] {
        foreach value $pair expected [dict get $source $name] check {setup hold} {
            if {$value ne $expected && ($value eq "INF" || $expected eq "INF" || abs($value - $expected) > 0.01)} {
                puts "$mode $corner $name: $check slack $value resolved, $expected from the source"
                incr differ
            }
        }
    }
    lassign [dict get $source block] setup hold
    puts [format "%s %s: worst setup %.3f ps, hold %.3f ps, %d ports, %d slacks differ" \
              $mode $corner $setup $hold [expr {[dict size $source] - 1}] $differ]
    if {$differ} {
        utl::error FLW 22 "views: $resolved times the block otherwise than the source constraints"
    }
}
