# ============================================================================
# handoff_views.tcl  Timing view, abstract and netlist of one level
# ============================================================================

proc stop {message} {
  puts "handoff_views: FAIL: $message"
  exit 1
}

set level   $::env(LEVEL)
set corner  $::env(CORNER)
set out_dir $::env(OUT)/$level
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# ============================================================================
# Libraries of one corner
# ============================================================================

# One corner in the session, so that the view gets that corner's arcs only
set suffix [dict get {
  slow {stdcell slow_1p08V_125C sram slow_1p08V_125C}
  typ  {stdcell typ_1p20V_25C   sram typ_1p20V_25C}
  fast {stdcell fast_1p32V_m40C sram fast_1p32V_m55C}
} $corner]
set libraries [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $suffix stdcell].lib]
if {$level eq "sdt_lane_group"} {
  lappend libraries $kit_dir/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_[dict get $suffix sram].lib
} else {
  lappend libraries $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_[dict get $suffix sram].lib
  lappend libraries $::env(OUT)/sdt_lane_group/sdt_lane_group_$corner.lib
}
set spef $out_dir/${level}_$corner.spef
foreach path [concat $libraries [list build/$level/13_final.odb $spef constraints/$level.sdc]] {
  if {![file readable $path]} { stop "cannot read $path" }
}

foreach library $libraries {
  read_liberty $library
}
read_db build/$level/13_final.odb

# ============================================================================
# Constraints
# ============================================================================

# The views are written without a driving cell on the inputs, which
# write_timing_model would count into every arc. The top's constraints set
# one unconditionally, so the command does nothing while they are read.
set ::clock_tree_built 1
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {}
read_sdc constraints/$level.sdc
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell

# Parasitics after the constraints, because a port load set after the SPEF
# is timed wrongly until it is read again, which adds 20 fF to every output
# arc of the view
read_spef $spef

# ============================================================================
# Views
# ============================================================================

write_timing_model -library_name ${level}_$corner -cell_name $level $out_dir/${level}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
  write_verilog $out_dir/$level.v
}
