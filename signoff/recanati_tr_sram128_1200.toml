# ==========================================================================
# recanati_tr_sram128_1200.toml : sign-off of the 256x128 derivative, 1.2 GHz
# ==========================================================================

include = ["signoff/recanati_tr_sram128_1200.limits.toml", "signoff/recanati_tr_common.toml",
           "signoff/recanati_tr_sram128_common.toml"]
design = "design_sram128_1200.json"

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
# The goal of the 1.2 GHz grade of release 3.0 holds for the derivative
# too: 8.226 mW is the 1.1 GHz grade of release 2.2 in the same sign-off
# check (run r18). The SRAM estimate stays out of both sides.
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 8.226
