# ============================================================================
# extract.tcl  Extracted parasitics of a routed stage
# ============================================================================

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own that saves no database.
source flow/common.tcl
set stage $::env(STAGE)
read_libraries
read_db $build_dir/$stage.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $build_dir/$stage.spef
