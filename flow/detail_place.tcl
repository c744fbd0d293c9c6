# ============================================================================
# detail_place.tcl  Legal placement and placed timing
# ============================================================================

source flow/common.tcl
open_stage 6_repair

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement

global_connect
check_stage legal
save_stage 7_detail_place
write_def $build_dir/7_detail_place.def
report_stage 7_detail_place
