# ==========================================================================
# recanati_tr.toml : sign-off configuration of the block
# ==========================================================================

include = "signoff/recanati_tr.limits.toml"
design = "design.json"

# --------------------------------------------------------------------------
# Layout files
# --------------------------------------------------------------------------
[files]
synth = "build/recanati_tr/synth/synth.v"
def = "build/recanati_tr/place/placed.def"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x64"

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"
