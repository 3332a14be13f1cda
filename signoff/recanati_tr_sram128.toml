# ==========================================================================
# recanati_tr_sram128.toml : sign-off of the 256x128 derivative, 1.1 GHz
# ==========================================================================

include = ["signoff/recanati_tr_sram128.limits.toml", "signoff/recanati_tr_common.toml",
           "signoff/recanati_tr_sram128_common.toml"]
design = "design_sram128.json"

[vars]
layout         = "recanati_tr_sram128"
variant        = "sram128"
macro          = "fakeram_256x128"
floorplan_case = "tests/cases/floorplan_bad_sram128"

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
