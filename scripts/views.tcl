# ==============================================================================
# views.tcl                     Hand-off views of the routed block
# ==============================================================================

set platform $::env(PLATFORM_DIR)
set corner   $::env(VIEWS_CORNER)
set out      $::env(VIEWS_DIR)
set step     $::env(VIEWS_STEP)

# ------------------------------------------------------------------------------
# One corner a session
# ------------------------------------------------------------------------------
# With several corners loaded, every view takes the slow clock-to-output.
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_${corner}_nldm_*.lib*] {
    read_liberty $lib
}
read_liberty $platform/lib/NLDM/$::env(SRAM_MACRO).lib

read_db $::env(FINAL_DB)

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# ASAP7 has one set of extraction rules, so the SPEF differs between corners
# only by name. The extract step writes it, and each grade's model reads it.
if {$step eq "extract"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/recanati_tr_$corner.spef
}

# ------------------------------------------------------------------------------
# Timing view of one grade
# ------------------------------------------------------------------------------
# A driving cell, on a clock port too, is counted into every arc of the
# model, which then shows the SoC hold margin that flat timing does not.
# The model carries the tree's own latency, not a source latency.
if {$step eq "model"} {
    set grade     $::env(VIEWS_GRADE)
    set grade_out $out/grade_$grade
    read_spef $out/recanati_tr_$corner.spef

    set ::clock_tree_built 1
    read_sdc $grade_out/recanati_tr_model.sdc

    set applied $grade_out/applied_$corner.sdc
    write_sdc $applied
    set file [open $applied]
    set constraints [read $file]
    close $file
    file delete $applied
    foreach line [split $constraints "\n"] {
        if {[string match "set_driving_cell*" $line]} {
            utl::error FLW 20 "views: the model constraints drive a port: $line"
        }
    }

    set_propagated_clock [all_clocks]
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name recanati_tr_${grade}_$corner $grade_out/recanati_tr_$corner.lib
}

# ------------------------------------------------------------------------------
# Netlist and abstract, once
# ------------------------------------------------------------------------------
# The full netlist keeps taps, fill and decap with their supplies, for LVS at
# the SoC.
#
# The M9 straps are the supply pins, and the abstract would list them again
# as obstructions. Their wires and the V8 cuts under them are dropped in
# this session only, and the database is not written. The routed layers M1
# to M7 then close over the whole block, and the M8 straps keep their own
# shapes, so the SoC sees the gaps between them.
if {$step eq "extract" && $corner eq "SS"} {
    write_verilog -include_pwr_gnd $out/recanati_tr.v

    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} { set via [$box getBlockVia] }
                    set level [[$via getBottomLayer] getRoutingLevel]
                } else {
                    set level [[$box getTechLayer] getRoutingLevel]
                }
                if {$level == 9 || ([$box isVia] && $level == 8)} {
                    odb::dbSBox_destroy $box
                }
            }
        }
    }

    write_abstract_lef -bloat_factor 0 -edge_detail 0 $out/recanati_tr.lef
}
