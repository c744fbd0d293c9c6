# ============================================================================
# abstract.tcl  Partition LEF and one corner's timing view
# ============================================================================

source flow/common.tcl

# One corner in the session, so that the view gets that corner's arcs only
set corner $::env(CORNER)
set suffix [dict get {
  slow {stdcell slow_1p08V_125C sram slow_1p08V_125C}
  typ  {stdcell typ_1p20V_25C   sram typ_1p20V_25C}
  fast {stdcell fast_1p32V_m40C sram fast_1p32V_m55C}
} $corner]
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $suffix stdcell].lib
read_liberty $kit_dir/sg13g2_sram/lib/${partition_sram}_[dict get $suffix sram].lib

# The placed partition gives the synthesis view, the routed one the views
# that the top is built and signed off with.
set source $::env(SOURCE)
set view_dir [dict get {7_detail_place build/sdt_lane_group/abstract 13_final build/sdt_lane_group/views} $source]
read_db $build_dir/$source.odb

# The view is written without a driving cell on the inputs
set ::timing_model_view 1
if {$source eq "13_final"} {
  set ::clock_tree_built 1
}
read_sdc constraints/sdt_lane_group.sdc
source $tech_dir/layer_rc.tcl
# The routed views time the partition at the corner's RC, as the top's
# stages and sign-off do (common.tcl, corner RC)
if {$source eq "13_final"} {
  read_spef [corner_spef $build_dir/13_final.spef $corner]
} else {
  estimate_parasitics -placement
}

file mkdir $view_dir
write_timing_model -library_name sdt_lane_group_$corner -cell_name sdt_lane_group \
  $view_dir/sdt_lane_group_$corner.lib

# The partition routes signals up to Metal5 and uses TopMetal1 for its
# supply straps only, which the view holds as pins. The blockage that the
# writer puts over the whole outline on TopMetal1 is dropped, so that the
# top can route north-south buses over the partitions between the straps.
if {$corner eq "slow"} {
  set lef $view_dir/sdt_lane_group.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set channel [open $lef r]
  set lines [split [read $channel] "\n"]
  close $channel
  set kept {}
  set in_obstruction 0
  set skip 0
  set dropped 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obstruction 1 }
    if {$in_obstruction && [regexp {^\s*END\s*$} $line]} { set in_obstruction 0 }
    if {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set skip [expr {$layer eq "TopMetal1"}]
      if {$skip} { incr dropped; continue }
    }
    if {$skip && [regexp {^\s*RECT} $line]} { continue }
    set skip 0
    lappend kept $line
  }
  if {$dropped != 1} { error "expected one TopMetal1 blockage in $lef, found $dropped" }
  set channel [open $lef w]
  puts -nonewline $channel [join $kept "\n"]
  close $channel
}
