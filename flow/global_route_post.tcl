# ==============================================================================
# global_route_post.tcl         scan_en tree repair after global routing
# ==============================================================================

# Both modes hold scan_en constant, so the flow's design repair passes over the
# inverter tree that timing repair builds for it, while sign-off still limits
# the slew there. The case is lifted for one round of design repair, with a
# margin because the routed slew came out 4% above the estimate.
global_route -start_incremental

unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement -verbose
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
