# ==========================================================================
# recanati_tr_acquisition_common.toml : acquisition change, both grades
# ==========================================================================

# --------------------------------------------------------------------------
# Layout files of the change
# --------------------------------------------------------------------------
[files]
synth = "build/recanati_tr_acquisition/synth/synth.v"
def = "build/recanati_tr_acquisition/orfs/results/asap7/recanati_tr/base/6_final.def"
gds = "build/recanati_tr_acquisition/orfs/results/asap7/recanati_tr/base/6_final.gds"

# --------------------------------------------------------------------------
# Frozen against the release 2.1 layout
# --------------------------------------------------------------------------
# Every new cell of the change is a spare cell of release 2.1, whose inputs
# leave the tie nets for the change's nets. No cell is added, removed, moved
# or resized, fill included, so only metal and via masks change. The logic
# and clock tree are not kept, because used spares and the changed clock
# gate enable join them. make checks the start layout against the released
# digests before the change stage runs.
[frozen]
start = "build/recanati_tr/orfs/results/asap7/recanati_tr/base/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "metal-only change of release 2.2 on the spare cells of release 2.1"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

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
# Gate checks
# --------------------------------------------------------------------------
# The main bench with checks on the root and NCO clock gates, on the patched
# copy. Sign-off runs it for coverage and mutants only.
[[extra_bench]]
top = "recanati_tr_gating_tb"
files = ["build/recanati_tr_acquisition/src/model/rtr_model.sv", "build/recanati_tr_acquisition/src/tb/rtr_readback_pkg.sv", "build/recanati_tr_acquisition/src/tb/recanati_tr_tb.sv",
         "build/recanati_tr_acquisition/src/tb/recanati_tr_gating_tb.sv"]
plusargs = ["+test=idle", "+test=single", "+test=saturation", "+test=core_reset", "+test=cfg_reset", "+test=lock_loss"]

# --------------------------------------------------------------------------
# Power
# --------------------------------------------------------------------------
# The full-load window of the workload run, after the fill time.
[power]
workload = "test=workload"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"

# --------------------------------------------------------------------------
# Own checks on their bad inputs
# --------------------------------------------------------------------------
# Each command gets one core from the sign-off run. The checks of the change
# call their scripts on its files. The floorplan and placed-constraint checks
# read the released layout, which the change keeps.
[[fault]]
name = "xcheck_unreset"
build = "patch -s -p1 -d build/recanati_tr_acquisition/src < tests/cases/xcheck_unreset/lock_unreset.patch"
command = "VERIFY_THREADS=1 scripts/xcheck.sh --rtl build/recanati_tr_acquisition/src/rtl --out build/recanati_tr_acquisition/verify/xcheck_fault"
says = "power-up: sd_lock is X"

[[fault]]
name = "scan_swapped"
build = """awk -f tests/cases/scan_swapped/swap.awk build/recanati_tr_acquisition/scan/chains.txt > chains_swapped.txt \
  && mv chains_swapped.txt build/recanati_tr_acquisition/scan/chains.txt"""
command = """VERIFY_THREADS=1 scripts/scan_shift.sh --netlist build/recanati_tr_acquisition/orfs/results/asap7/recanati_tr/base/6_final.v \
  --chains build/recanati_tr_acquisition/scan/chains.txt --out build/recanati_tr_acquisition/verify/scan_fault"""
says = "SCAN FAIL chain 3 position 10"
needs = ["build/recanati_tr_acquisition/orfs/results/asap7/recanati_tr/base/6_final.v"]
