# ============================================================================
# final.tcl  Final database, extracted timing and hand-off files
# ============================================================================

source flow/common.tcl
open_stage 12_fill

set ::clock_tree_built 1
apply_setup

# ============================================================================
# Hand-off files
# ============================================================================

# Written ahead of extraction, which drops the router's patches
global_connect
save_stage 13_final
write_def $build_dir/13_final.def
write_sdc -no_timestamp $build_dir/13_final.sdc

# ============================================================================
# Extraction
# ============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $build_dir/13_final.spef
read_extraction $build_dir/13_final.spef
report_stage 13_final
