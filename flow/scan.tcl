# ============================================================================
# scan.tcl  Replace flip-flops by scan flip-flops
# ============================================================================

source flow/common.tcl
open_stage 2_floorplan

# Replacement runs ahead of the power grid, because scan_replace crashes on
# this kit once the grid exists. Chains are stitched after placement.
set_dft_config -max_length 1000 -clock_mixing no_mix
scan_replace

save_stage 3_scan
report_stage 3_scan
