# ==============================================================================
# views.tcl                     Hand-off views of the routed block
# ==============================================================================

set platform $::env(PLATFORM_DIR)
set corner   $::env(VIEWS_CORNER)
set out      $::env(VIEWS_DIR)

# ------------------------------------------------------------------------------
# One corner a session
# ------------------------------------------------------------------------------
# With several corners loaded, every view takes the slow clock-to-output.
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_${corner}_nldm_*.lib*] {
    read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

read_db $::env(FINAL_DB)

set ::clock_tree_built 1
read_sdc $out/recanati_tr.sdc

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# ASAP7 has one set of extraction rules, so the SPEF differs between corners
# only by name.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/recanati_tr_$corner.spef
read_spef $out/recanati_tr_$corner.spef

# ------------------------------------------------------------------------------
# Timing view
# ------------------------------------------------------------------------------
# The model carries the tree's own latency, not a source latency.
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name recanati_tr_$corner $out/recanati_tr_$corner.lib

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/recanati_tr.lef
}
