# ============================================================================
# report_modes.tcl  Placed timing in one sign-off mode
# ============================================================================

source flow/common.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "7_detail_place"}]
set mode  $::env(MODE)
set report $build_dir/reports/${stage}_$mode.rpt

read_libraries
read_db $build_dir/$stage.odb
read_sdc constraints/${level}_$mode.sdc
source_rc_table
set_layers
estimate_parasitics -placement

set channel [open $report w]
puts $channel [format "%-8s setup_wns_slow %8.3f  setup_tns_slow %10.3f  hold_wns_fast %8.3f" $mode \
  [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
  [sta::worst_slack -min -corner fast]]
close $channel
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout} -digits 3 >> $report
puts [exec head -1 $report]
