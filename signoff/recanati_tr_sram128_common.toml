# ==========================================================================
# recanati_tr_sram128_common.toml : store cases of the 256x128 derivative
# ==========================================================================

# --------------------------------------------------------------------------
# Store and write buffer cases
# --------------------------------------------------------------------------
# The write buffer's cases that the locked benches do not reach. Sign-off
# runs it for coverage and mutants only, as the other extra benches.
[[extra_bench]]
top = "recanati_tr_store_tb"
files = ["model/rtr_model.sv", "tb/rtr_readback_pkg.sv", "tb/recanati_tr_store_tb.sv"]
plusargs = ["+test=load_after_write", "+test=read_other_half", "+test=both_halves",
            "+test=second_write_waits", "+test=merge_in_write_back", "+test=reset_drain"]

# --------------------------------------------------------------------------
# Own checks of the write buffer on their bad inputs
# --------------------------------------------------------------------------
# A store write that never waits for its SRAM's entry, and valid bits that
# the reset drain keeps, so that the store bench and the four-state check
# must each fail.
[[fault]]
name = "store_wait_removed"
patch = "tests/cases/store_wait_removed/wait_removed.patch"
command = "make VARIANT=$variant store_bench THREADS=1"
says = "BENCH FAIL second_write_waits"

[[fault]]
name = "xcheck_store_unreset"
patch = "tests/cases/xcheck_store_unreset/entry_unreset.patch"
command = "make VARIANT=$variant xcheck VERIFY_THREADS=1"
says = "afe_a_gain is X"
