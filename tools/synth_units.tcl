# ==============================================================================
# synth_units.tcl               gatesyn synthesis with every unit kept
# ==============================================================================

# Every module below the top keeps the ports of its text and is built on its
# own, so that each one can be proven alone against its reference. The rest
# of the settings are those of the layout's synthesis.
set_keep_hierarchy -ports rtr_*

source [file join [file dirname [info script]] synth.tcl]
