# ==========================================================================
# recanati_tr_1200.toml : sign-off of the 1.2 GHz grade
# ==========================================================================

include = ["signoff/recanati_tr_1200.limits.toml", "signoff/recanati_tr_common.toml"]
design = "design_1200.json"

[vars]
layout         = "recanati_tr"
variant        = "base"
macro          = "fakeram_256x64"
floorplan_case = "tests/cases/floorplan_bad"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------
[[mode]]
name = "func"
sdc = ["constraints/func_1200.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# --------------------------------------------------------------------------
# Scan pins in functional mode
# --------------------------------------------------------------------------
# The chains end on functional registers, so the scan pins are timed in
# functional mode too, on the formatter budget of the south edge.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

# --------------------------------------------------------------------------
# Cell power
# --------------------------------------------------------------------------
# The 1.2 GHz grade draws no more standard-cell power than the 1.1 GHz grade
# of release 2.2 in the same sign-off check: 33.2576 mW less 25.0312 mW of
# SRAM estimate in the recording run of run r18. The SRAMs stay out, so
# their estimate enters neither side.
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 8.226
