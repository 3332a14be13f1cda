# ==============================================================================
# final_report.tcl              Layer values for the final report
# ==============================================================================

# The platform gives the M8 and M9 straps no resistance, which stops the drop
# analysis (PSM-0021). These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
