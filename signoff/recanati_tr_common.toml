# ==========================================================================
# recanati_tr_common.toml : layout, crossings and own checks of every grade
# ==========================================================================

# --------------------------------------------------------------------------
# Layout files
# --------------------------------------------------------------------------
# Each grade's own file sets the variables: layout (its build folder under
# build/), variant (the make VARIANT), macro (the SRAM master) and
# floorplan_case (the layout's bad floorplan).
[files]
synth = "build/$layout/synth/synth.v"
def = "build/$layout/orfs/results/asap7/recanati_tr/base/6_final.def"
gds = "build/$layout/orfs/results/asap7/recanati_tr/base/6_final.gds"

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------
[[macro]]
name = "$macro"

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
# The main bench with checks on the root and NCO clock gates. Sign-off runs
# it for coverage and mutants only, not on the netlists or at a release.
[[extra_bench]]
top = "recanati_tr_gating_tb"
files = ["model/rtr_model.sv", "tb/rtr_readback_pkg.sv", "tb/recanati_tr_tb.sv", "tb/recanati_tr_gating_tb.sv"]
plusargs = ["+test=idle", "+test=single", "+test=saturation", "+test=core_reset", "+test=cfg_reset", "+test=lock_loss"]

# --------------------------------------------------------------------------
# Reader mode cases
# --------------------------------------------------------------------------
# Skew hold across reader modes, reads closer than the minimum gap and taps
# over the full 8-bit range. As with the gate checks, sign-off runs it for
# coverage and mutants only.
[[extra_bench]]
top = "recanati_tr_mode_tb"
files = ["model/rtr_model.sv", "tb/rtr_readback_pkg.sv", "tb/recanati_tr_mode_tb.sv"]
plusargs = ["+test=single_hold", "+test=mode_hold", "+test=close_single", "+test=close_dual", "+test=tap_range"]

# --------------------------------------------------------------------------
# Acquisition, lock window and overrun cases
# --------------------------------------------------------------------------
# Reads from start phases across one symbol in both reader modes and with
# short windows, LOCK_CTRL lowered mid-read, and the overrun flag across core
# resets. Sign-off runs it for coverage and mutants only.
[[extra_bench]]
top = "recanati_tr_acquire_tb"
files = ["model/rtr_model.sv", "tb/rtr_readback_pkg.sv", "tb/recanati_tr_acquire_tb.sv"]
plusargs = ["+test=phase_single", "+test=phase_dual", "+test=phase_short", "+test=off_high_single +reps=1",
            "+test=off_high_dual +reps=1", "+test=short_single +reps=10", "+test=short_dual +reps=10",
            "+test=window_lowered", "+test=loss_lowered", "+test=step_latency", "+test=overrun_reset"]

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
# Each command gets one core from the sign-off run. The layout checks keep the
# built layout as it is (make -o), because a planted flow setting or constraint
# file would otherwise start a new layout in the copy.
[[fault]]
name = "xcheck_unreset"
patch = "tests/cases/xcheck_unreset/lock_unreset.patch"
command = "make VARIANT=$variant xcheck VERIFY_THREADS=1"
says = "power-up: sd_lock is X"

[[fault]]
name = "scan_swapped"
build = """awk -f tests/cases/scan_swapped/swap.awk build/$layout/scan/chains.txt > chains_swapped.txt \
  && mv chains_swapped.txt build/$layout/scan/chains.txt"""
command = """make VARIANT=$variant scan_shift VERIFY_THREADS=1 \
  -o $PWD/build/$layout/orfs/results/asap7/recanati_tr/base/6_final.def"""
says = "SCAN FAIL chain 3 position 10"
needs = ["build/$layout/orfs/results/asap7/recanati_tr/base/6_final.v"]

[[fault]]
name = "floorplan_bad"
build = """cp $floorplan_case/config.mk flow/config.mk \
  && cp $floorplan_case/placed.def build/$layout/place/placed.def"""
command = "make VARIANT=$variant check_floorplan THREADS=1 -o build/$layout/place/placed.def"
says = "FAIL  pins on their interface's side"
needs = ["build/$layout/place/placed.def"]

[[fault]]
name = "place_sdc_bad"
build = "cp tests/cases/place_sdc_bad/func_common.sdc constraints/func_common.sdc"
command = "make VARIANT=$variant ci-place THREADS=1 -o build/$layout/place/placed.def"
says = "place checks: 1 misses"
needs = ["build/$layout/orfs/results/asap7/recanati_tr/base/2_floorplan.odb",
         "build/$layout/orfs/results/asap7/recanati_tr/base/3_3_place_gp.odb",
         "build/$layout/place/placed.def"]
