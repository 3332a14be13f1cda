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
def = "build/recanati_tr/orfs/results/asap7/recanati_tr/base/6_final.def"
gds = "build/recanati_tr/orfs/results/asap7/recanati_tr/base/6_final.gds"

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
# Scan pins in functional mode
# --------------------------------------------------------------------------
# The chains end on functional registers, so the scan pins are timed in
# functional mode too, on the formatter budget of the south edge.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]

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

# --------------------------------------------------------------------------
# Crossings
# --------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.req_level", "u_regcore.core_ack"]
reason = "request and acknowledge levels of the register-port handshake"

[[crossing]]
scheme = "qualified"
from = ["u_regport.held_addr", "u_regport.held_write", "u_regport.held_wdata", "u_regport.stage_q"]
reason = "held request words, read by the core only while its synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_regcore.core_rdata"]
reason = "core read data, taken by the clk_cfg side only when its synchronized acknowledge rises"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous resets into the reset synchronizers of their own domains"

# --------------------------------------------------------------------------
# Power
# --------------------------------------------------------------------------
# The full-load window of the workload run, after the fill time.
[power]
workload = "test=workload"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"
