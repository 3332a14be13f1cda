# ==========================================================================
# recanati_tr.toml : sign-off of the 1.1 GHz grade
# ==========================================================================

include = ["signoff/recanati_tr.limits.toml", "signoff/recanati_tr_common.toml"]
design = "design.json"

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
sdc = ["constraints/func_1100.sdc"]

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
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]
