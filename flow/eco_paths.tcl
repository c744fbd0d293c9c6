# ============================================================================
# eco_paths.tcl  The top's last setup misses through long nets, on the
#                ECO's routed result
# ============================================================================

# On run 29 the ECO's second pass ended with two port paths of partition 1
# missing setup at sign-off, each through a long strip net that sizing
# could not help (runs record 3.46):
# - u_lane_group1/scan_out[3] to scan_out[7], -0.211 ns: the partition's
#   output pin drives 0.154 pF to a drive-16 buffer 1.2 mm away, and the
#   view's clock-to-output grows with that load (3.51 ns at 0.21 pF against
#   2.81 ns at 0.02 pF);
# - scan_in[5] to u_lane_group1/scan_in[1], -0.050 ns: the port's input
#   buffer, of drive 2, drives 357 fF at 1.1 ns of slew.
# For each endpoint within the margin at the slow corner, on this stage's
# extraction (0.20 ns, since sign-off read the second path 0.1 ns or more
# below the flow's extraction), a partition output pin on its path that drives more than
# pin_load gets a buffer beside it for its net's other loads, and a buffer
# of drive 1 or 2 on its path that drives more than cell_load grows to
# drive 8. The nets that change are routed again, as in the ECO.

source flow/common.tcl
source flow/clock_slew.tcl
set eco_in  11_eco
set eco_out 11_eco_paths
open_stage $eco_in
set ::clock_tree_built 1
apply_setup
read_extraction $build_dir/$eco_in.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

set margin     0.20
set pin_load   0.060e-12
set cell_load  0.150e-12
set buffer_cell sg13g2_buf_8

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental

proc net_load {pin} {
  return [sta::Net_capacitance [$pin net] [sta::cmd_scene] max]
}

set ends [find_timing_paths -path_delay max -sort_by_slack -group_path_count 50 \
            -endpoint_path_count 1 -slack_max $margin]
puts "setup endpoints within $margin ns: [llength $ends]"
set done [dict create]
set added 0
set resized 0
set touched_nets [dict create]
foreach end $ends {
  puts [format "endpoint %s %.3f ns" [get_full_name [$end pin]] [expr {1e9 * [$end slack]}]]
  foreach ref [[$end path] pins] {
    set pin [sta::sta_to_db_pin $ref]
    if {$pin eq "NULL" || ![$pin isOutputSignal]} { continue }
    set inst [$pin getInst]
    set key [$inst getName]/[[$pin getMTerm] getName]
    if {[dict exists $done $key]} { continue }
    dict set done $key 1
    set master [$inst getMaster]
    set load [net_load $ref]
    if {[$master isBlock] && $load > $pin_load} {
      set net [$pin getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        if {$iterm ne $pin && [$iterm isInputSignal]} { lappend loads $iterm }
      }
      lassign [$pin getAvgXY] found x y
      buffer_loads $net $loads $buffer_cell [expr {$x / 1000.0}] [expr {$y / 1000.0}] eco_path
      incr added
      puts [format "  %s drives %.1f fF: buffer beside it, now %.1f fF" $key [expr {1e15 * $load}] \
        [expr {1e15 * [net_load $ref]}]]
    } elseif {[regexp {^sg13g2_buf_[12]$} [$master getName]] && $load > $cell_load} {
      replace_cell [get_cells [$inst getName]] $buffer_cell
      incr resized
      puts [format "  %s (%s) drives %.1f fF: resized to %s" $key [$master getName] [expr {1e15 * $load}] $buffer_cell]
    }
  }
}
puts "path repairs: $added buffers beside partition pins, $resized buffers resized"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ============================================================================
# Legalization and the reroute of the nets that changed
# ============================================================================

set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose
dict for {name site} $::eco_buffer_sites {
  lassign [[$block findInst $name] getLocation] new_x new_y
  puts [format "ECO placement: %s placed %.1f um from its site" $name \
    [expr {abs($new_x / 1000.0 - [lindex $site 0]) + abs($new_y / 1000.0 - [lindex $site 1])}]]
}
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
foreach name $::clock_slew_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} { dict set touched $name $net }
}
puts "ECO nets with new or moved pins: [dict size $touched]"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
set drc_report $build_dir/reports/${eco_out}_drc.rpt
set antenna_report $build_dir/reports/${eco_out}_antenna.rpt
if {[dict size $touched] > 0} {
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
}
set antenna_nets [check_antennas -report_file $antenna_report]
for {set round 0} {$round < 3 && $antenna_nets > 0} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  set antenna_nets [check_antennas -report_file $antenna_report]
  puts "ECO antenna round $round: $antenna_nets nets over the ratio"
}
if {$antenna_nets > 0} { error "$antenna_nets nets break an antenna rule after the path repairs" }

global_connect
check_stage legal
save_stage $eco_out
