# ==============================================================================
# global_place_post.tcl         Scan stitch and spare cells after placement
# ==============================================================================

# The spare islands come after the stitch, so that no chain takes a spare
# flop, and before legalization, which makes room for them.
set hook_dir [file dirname [info script]]
source [file join $hook_dir scan_stitch.tcl]
source [file join $hook_dir spare_cells.tcl]
