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

# Input edge and limit of the routed views. The view gives each input pin a
# scalar setup time, and each data input enters the partition through a
# drive-1 buffer whose delay grows with the edge at the pin. Written for an
# ideal edge, the views read the top's scan input paths 0.21 ns (at 0.18 ns
# of slew at the pin) to 0.47 ns (at 1.70 ns) better than the flat timing of
# both netlists on run 30 (runs record 3.50). The routed views therefore
# time setup for an edge of view_input_slew at every data input, and hold
# still for an ideal edge, which gives the smallest internal delay; each data
# input carries view_input_slew as its max_transition, so that the top's
# repairs and sign-off hold the edge that the view was written for. An edge
# of 0.6 ns raised the setup times by 0.18 to 0.21 ns, and took run 30's
# final database at the slow corner from +0.020 ns to -0.093 ns on the
# flow's extraction, at one endpoint (u_lane_group3/rst_n).
set view_input_slew 0.6
set data_inputs [all_inputs -no_clocks]
if {$source eq "13_final"} {
  set_input_transition -max $view_input_slew $data_inputs
  set_input_transition -min 0.0 $data_inputs
}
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

# Each data input pin of the routed views gets its max_transition
if {$source eq "13_final"} {
  set lib $view_dir/sdt_lane_group_$corner.lib
  set names {}
  foreach port $data_inputs { dict set names [get_full_name $port] 1 }
  set channel [open $lib r]
  set lines [split [read $channel] "\n"]
  close $channel
  set kept {}
  set pin ""
  set limited 0
  foreach line $lines {
    lappend kept $line
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{\s*$} $line -> pin]} { continue }
    if {$pin ne "" && [regexp {^(\s*)direction : input;\s*$} $line -> indent]} {
      if {[dict exists $names $pin]} {
        lappend kept "${indent}max_transition : $view_input_slew;"
        incr limited
      }
    }
    set pin ""
  }
  if {$limited != [dict size $names]} {
    error "$lib: max_transition on $limited input pins, expected [dict size $names]"
  }
  set channel [open $lib w]
  puts -nonewline $channel [join $kept "\n"]
  close $channel
}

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
