# ==============================================================================
# func_common.sdc               Recanati-TR functional constraints of both grades
# ==============================================================================
# Times in ps, loads in fF. The grade's file sets core_period, digital_budget
# and the two crossing bounds, then sources this one.

if {![info exists ::clock_tree_built]} { set ::clock_tree_built 0 }

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
set cfg_period  5000

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_cfg  -period $cfg_period  [get_ports clk_cfg]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_*]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

set_load 4 [all_outputs]
set_load 8 [get_ports afe_*]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# clk_core: analog front end, west
# ------------------------------------------------------------------------------
set core_outside [at_mean_arrival clk_core]

set_input_delay  {*}$core_outside -max 590 [get_ports adc_*]
set_input_delay  {*}$core_outside -min 0   [get_ports adc_*]
set_output_delay {*}$core_outside -max 590 [get_ports afe_*]
set_output_delay {*}$core_outside -min 0   [get_ports afe_*]

# ------------------------------------------------------------------------------
# clk_core: formatter, south
# ------------------------------------------------------------------------------
set_input_delay  {*}$core_outside -max $digital_budget [get_ports fmt_*]
set_input_delay  {*}$core_outside -min 0   [get_ports fmt_*]

# ------------------------------------------------------------------------------
# clk_core: sequence detector, east
# ------------------------------------------------------------------------------
set_output_delay {*}$core_outside -max $digital_budget [get_ports sd_*]
set_output_delay {*}$core_outside -min 0   [get_ports sd_*]

# ------------------------------------------------------------------------------
# clk_cfg: register port, south
# ------------------------------------------------------------------------------
set cfg_outside [at_mean_arrival clk_cfg]

set_input_delay  {*}$cfg_outside -max 2250 [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_input_delay  {*}$cfg_outside -min 0    [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_output_delay {*}$cfg_outside -max 2250 [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$cfg_outside -min 0    [get_ports {cfg_ack cfg_rdata*}]

# ------------------------------------------------------------------------------
# Scan pins, south
# ------------------------------------------------------------------------------
# The chains end on functional registers, so scan_out toggles in this mode
# too, and scan_in reaches the first register of each chain. The pins keep
# the formatter budget, so that the flow also repairs hold from scan_in for
# shift mode.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$core_outside -max $digital_budget $core_scan_in
set_input_delay  {*}$core_outside -min 0   $core_scan_in
set_output_delay {*}$core_outside -max $digital_budget $core_scan_out
set_output_delay {*}$core_outside -min 0   $core_scan_out

set_input_delay  {*}$cfg_outside  -max $digital_budget [get_ports {scan_in[7]}]
set_input_delay  {*}$cfg_outside  -min 0   [get_ports {scan_in[7]}]
set_output_delay {*}$cfg_outside  -max $digital_budget [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_outside  -min 0   [get_ports {scan_out[7]}]

# ------------------------------------------------------------------------------
# Crossings between clk_core and clk_cfg
# ------------------------------------------------------------------------------
# Every crossing passes a two-flop synchronizer, and the words beside the
# request or acknowledge stay held until the far side has seen it. The grade's
# file derives each bound from that handshake.
set_max_delay $cfg_to_core_bound -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_max_delay $core_to_cfg_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------
# The resets are asserted asynchronously and released through a synchronizer
# in their own domain, so the wire to the synchronizer is bounded to one cycle.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# Released through a synchronizer, so there is no hold relation at the port.
set_false_path -hold -from [get_ports core_rst_n]
# The register port reset is bounded to one clk_cfg cycle for the same reason.
set_max_delay $cfg_period -ignore_clock_latency -from [get_ports cfg_rst_n]
# Released through a synchronizer, so there is no hold relation at the port.
set_false_path -hold -from [get_ports cfg_rst_n]
