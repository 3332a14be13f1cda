# ==============================================================================
# func_1100.sdc                Recanati-TR functional mode, 1.1 GHz grade
# ==============================================================================
# Times in ps.

# ------------------------------------------------------------------------------
# Grade
# ------------------------------------------------------------------------------
# The formatter, sequence detector and scan pins take 410 ps, as the
# specification gives them.
set core_period    909
set digital_budget 410

# ------------------------------------------------------------------------------
# Crossing bounds
# ------------------------------------------------------------------------------
# The held address, direction and data leave clk_cfg on the edge that raises
# the request, and the core reads them two clk_core edges after its first
# synchronizer stage samples that request, so they have two periods at least.
# The bound of one period leaves the second to the clock tree skew between
# the domains, which the bound ignores, and to the synchronizer's settling.
set cfg_to_core_bound $core_period

# The core loads core_rdata on the edge that raises the acknowledge, and it
# changes only during an access. clk_cfg takes it into cfg_rdata or the
# staging register two clk_cfg edges (10 ns) after its first synchronizer
# stage samples the acknowledge. One clk_core period lies far inside that.
set core_to_cfg_bound $core_period

source [file join [file dirname [info script]] func_common.sdc]
