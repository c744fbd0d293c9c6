# ============================================================================
# eco_route.tcl  The top's global route again after its ECO, with antennas
# ============================================================================

# The ECO's repaired placement comes without signal wires (eco.tcl). It is
# routed globally with the global-route stage's reserves and congestion
# passes and its antenna repair, and detail_route.tcl routes the result.
# Timing was repaired on the extraction, so none is repaired here.

source flow/common.tcl
source flow/route_resources.tcl
set ::clock_tree_built 1
open_stage 11_eco_placed

set_routing_resources
global_route -congestion_iterations 100 -congestion_report_file $build_dir/reports/10_eco_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

repair_route_antennas $build_dir/reports/10_eco_antenna.rpt
estimate_parasitics -global_routing

global_connect
check_stage legal
save_stage 10_eco_antenna
report_stage 10_eco_antenna
