# ============================================================================
# global_place.tcl  Timing-driven global placement
# ============================================================================

source flow/common.tcl
open_stage 4_pdn

global_placement -density $place_density -timing_driven -routability_driven \
  -pad_left $cell_padding_sites -pad_right $cell_padding_sites

# Chains follow the placed flip-flops
source flow/scan_chains.tcl
stitch_scan_chains $level

estimate_parasitics -placement

global_connect
check_stage
save_stage 5_global_place
report_stage 5_global_place
