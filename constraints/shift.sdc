# ==============================================================================
# shift.sdc                     Recanati-TR scan shift mode constraints
# ==============================================================================
# Times in ps, loads in fF.

if {![info exists ::clock_tree_built]} { set ::clock_tree_built 0 }

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
set shift_period 10000

create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_cfg  -period $shift_period [get_ports clk_cfg]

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
# Every scan flop and clock gate is held in shift.
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

set_load 4 [all_outputs]
set_load 8 [get_ports afe_*]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# clk_core: chains 0 to 6 and the core interfaces
# ------------------------------------------------------------------------------
set core_outside [at_mean_arrival clk_core]

set core_inputs  [get_ports {adc_* fmt_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {afe_* sd_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$core_outside -max 2000 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs

# ------------------------------------------------------------------------------
# clk_cfg: chain 7 and the register port
# ------------------------------------------------------------------------------
set cfg_outside [at_mean_arrival clk_cfg]

set cfg_inputs  [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata* scan_in[7]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata* scan_out[7]}]

set_input_delay  {*}$cfg_outside -max 2000 $cfg_inputs
set_input_delay  {*}$cfg_outside -min 0    $cfg_inputs
set_output_delay {*}$cfg_outside -max 2000 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0    $cfg_outputs

# ------------------------------------------------------------------------------
# Crossings between clk_core and clk_cfg
# ------------------------------------------------------------------------------
# The clocks stay asynchronous in shift, and the chains never cross between
# them. The functional crossings keep a bound of one shift cycle.
set crossing_bound $shift_period

# Asynchronous clocks: bound the wire, not the phase.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# Asynchronous clocks: bound the wire, not the phase.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------
# Asserted asynchronously and released through a synchronizer, so the wire to
# the synchronizer is bounded to one shift cycle.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
# Released through a synchronizer, so there is no hold relation at the port.
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
