# ==============================================================================
# pins.tcl                      Pins by interface, side and layer
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set die_height  [expr {double([$die yMax]) / $dbu}]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]
set middle      [expr {$die_height / 2}]

proc ports {args} {
    set names {}
    foreach pattern $args {
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name] && $name ni $names} { lappend names $name }
        }
    }
    lsort -dictionary $names
}

# spread NAMES along SIDE on LAYER between FROM and TO um, first name at FROM
proc spread {names side layer from to} {
    # M4 and M5 tracks start at 0.012 um on a 0.048 um pitch.
    set track_offset 0.012
    set track_pitch  0.048
    set pin_length   0.192
    set pin_width    0.024
    set inset        [expr {$pin_length / 2}]

    set block     [ord::get_db_block]
    set die_width [expr {double([[$block getDieArea] xMax]) / [$block getDbUnitsPerMicron]}]

    set count [llength $names]
    if {$count == 0} { utl::error FLW 2 "pins: no port for side $side between $from and $to" }
    set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
    if {abs($step) < 2 * $track_pitch && $count > 1} {
        utl::error FLW 3 "pins: $count pins do not fit between $from and $to um"
    }
    set index 0
    foreach name $names {
        set along [expr {$from + $index * $step}]
        set along [expr {round(($along - $track_offset) / $track_pitch) * $track_pitch + $track_offset}]
        switch $side {
            west  { set location [list $inset $along];                        set size [list $pin_length $pin_width] }
            east  { set location [list [expr {$die_width - $inset}] $along];  set size [list $pin_length $pin_width] }
            south { set location [list $along $inset];                        set size [list $pin_width $pin_length] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

# ------------------------------------------------------------------------------
# West: analog front end on M4
# ------------------------------------------------------------------------------
# Reader A above the middle, reader B mirrored below it, clk_core between.
set gap 4.0

set reader_a [ports afe_a_offset* afe_a_gain* adc_a_data*]
set reader_b [ports afe_b_offset* afe_b_gain* adc_b_data*]

spread $reader_a west M4 [expr {$core_top - $gap}]    [expr {$middle + $gap}]
spread [ports clk_core] west M4 $middle $middle
spread $reader_b west M4 [expr {$core_bottom + $gap}] [expr {$middle - $gap}]

# ------------------------------------------------------------------------------
# East: sequence detector on M4, between the SRAM blocks
# ------------------------------------------------------------------------------
# The spans were derived at RTL freeze from the two SRAM blocks of that
# floorplan, and every configuration keeps them, whatever its macros. The
# frame gives that floorplan's macro width and height, channel and halo.
lassign $::env(PIN_FRAME) sram_wide sram_high frame_channel frame_halo
set clear      [expr {$sram_high + 2 * $frame_halo}]

spread [ports sd_*] east M4 [expr {$core_bottom + $clear}] [expr {$core_top - $clear}]

# ------------------------------------------------------------------------------
# South: formatter, register port, resets and scan on M5
# ------------------------------------------------------------------------------
# The register port group ends west of reader B's SRAM block.
set block_west [expr {$core_right - 4 * $sram_wide - 2 * $frame_channel - 2 * $frame_halo}]
set formatter_end [expr {$core_left + 0.15 * ($block_west - $core_left)}]

spread [ports fmt_*] south M5 [expr {$core_left + $gap}] $formatter_end

set register_port [ports cfg_req cfg_write cfg_addr* cfg_wdata* cfg_ack cfg_rdata* clk_cfg cfg_rst_n core_rst_n scan_en scan_in* scan_out*]
spread $register_port south M5 [expr {$formatter_end + $gap}] [expr {$block_west - $gap}]

# ------------------------------------------------------------------------------
# Leftovers
# ------------------------------------------------------------------------------
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[llength [$bterm getBPins]] == 0} { utl::error FLW 4 "pins: port [$bterm getName] has no place" }
}
