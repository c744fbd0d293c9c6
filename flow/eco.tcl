# ============================================================================
# eco.tcl  Setup and hold repair on the routed database
# ============================================================================

source flow/common.tcl
open_stage 11_detail_route

set ::clock_tree_built 1
apply_setup

# The top repairs slew and capacitance ahead of the extraction, on the
# placement estimate, which lies within 5% of it in the mean; the
# extraction then replaces the estimate on every net that it holds, and the
# nets that the repairs make keep the estimate. Run 20's extraction read
# slews up to 2.88 ns on the top's long strip nets and run 24's sign-off
# without its ECO 2.693 ns. On the extraction alone, the repair chose its
# buffers by wire-load models and put an sg13g2_buf_1 on a 0.612 pF
# access-address net (-3.81 ns at the reroute's global route), and the
# setup repair that follows stopped with RSZ-0074 or EST-0104 when no
# estimate or electrical repair came first. This repair still counts the
# antenna diodes as loads, against the kit's fanout limit of 8, on 29 nets
# of run 24, and put an sg13g2_buf_2 on a 0.546 pF access-address net
# (-1.44 ns at the reroute's global route); lifting the constraints' limit
# did not stop it, since the limit also comes from the cell library. The
# top's ECO is therefore off in the Makefile until that is mended (runs
# record 3.43).
if {$level eq "sdt_top"} {
  estimate_parasitics -placement
  repair_design -slew_margin 10 -cap_margin 10
}
read_extraction $build_dir/11_detail_route.spef
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3

# ============================================================================
# Setup and hold repair
# ============================================================================

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# The partition routes its ECO incrementally in this session. The top's
# reroute runs in stages of its own after it (see below), but its repair
# still runs inside an incremental global route: without one, a pin swap in
# run 24's ECO crashed in the global router's dirty-net callback.
global_route -start_incremental

# At the top the clk registers of the register bridge get their leaf
# delays first, so that setup and hold repair see the final clocks
if {$level eq "sdt_top"} {
  source flow/clock_match.tcl
  source flow/bridge_balance.tcl
  puts "bridge clk delay buffers: [delay_early_bridge_clocks 0.20 sg13g2_buf_2 3]"
  puts "aclk centring buffers: [centre_aclk sg13g2_buf_2 0.03 12]"
  lassign [bridge_skew] worst pair centre crossings
  puts [format "bridge after balance: worst skew %.3f ns (%s to %s), centre %.3f ns" $worst {*}$pair $centre]

  # Register clock pins over 0.18 ns at the slow corner move to a nearer
  # leaf of their tree; wire-bound clock slews at the typical corner were
  # about 0.8 times the slow corner's on run 20, against a limit of 150 ps
  source flow/clock_slew.tcl
  lassign [repair_clock_slew 0.18 200 8] moved removed
  puts "clock slew repair: $moved pins moved, $removed leaves removed"
  lassign [repair_port_register_clocks 0.5 0.1 200 8] over moved
  puts "port register clocks: $over registers over 0.4 ns from their mean, $moved moved"
}

# Sign-off's extraction gave the partition's reset recovery path 0.13 ns
# less than this one in run 13, so setup is repaired to that margin here.
set eco_setup_margin 0.15
# At the top, run 16's extraction left 578 endpoints failing setup; in the
# worst path read, the register tree clocks its launch about 1 ns after a
# gated branch clocks its capture. As in the top's tree and global-route
# stages, where the repair of every violating endpoint had not ended after
# 30 minutes, the top repairs the worst quarter of them.
set repair_scope [expr {$level eq "sdt_top" ? {-repair_tns 25} : {}}]
repair_timing -setup -setup_margin $eco_setup_margin -sequence "sizeup,swap,buffer" {*}$repair_scope
set hold_scope [expr {$level eq "sdt_top" ? {-max_buffer_percent 40} : {}}]
repair_hold $hold_margin(route) {*}$hold_scope
# The top's padding gives each routed cell a free site on each side. Kept in
# the ECO, it moved neighbours of every new cell (7,222 um in all on run 16)
# and its reroute started at 36,885 violations on 2,212 nets. New cells take
# the free sites instead, so that fewer routed cells move.
set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose

# ============================================================================
# The top: every net routed again, in stages of their own
# ============================================================================

# At the top, run 20's reroute of the touched nets alone and run 23's of
# every net from the incremental global route's guides converged far more
# slowly than the first detailed route of the same run: 23 minutes and
# 30,283 violations for the first pass on run 23, against 10 minutes and
# 22,333, and 895 violations left after eight passes of 13 to 24 minutes
# (runs record 3.42). The incremental route started in a session that had
# read the database gave new guides with none of the global-route stage's
# layer reserves or congestion passes. The top therefore saves the repaired
# placement without signal wires, and its global and detailed routes run
# again as in the flow (eco_route.tcl, then detail_route.tcl).
if {$level eq "sdt_top"} {
  set removed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr removed }
  }
  puts "ECO placement saved without the wires of $removed nets"
  global_connect
  check_stage legal
  save_stage 11_eco_placed
  exit
}

# Nets of new or moved cells lose their wires and are routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
# Clock pins that moved between leaf nets leave their cells in place
if {[info exists ::clock_slew_nets]} {
  foreach name $::clock_slew_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set touched $name $net }
  }
}
puts "ECO nets with new or moved pins: [dict size $touched]"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

detailed_route -output_drc $build_dir/reports/11_eco_drc.rpt -droute_end_iter 64 -verbose 1

# Rerouted nets can break an antenna rule again
if {[check_antennas -report_file $build_dir/reports/11_eco_antenna.rpt] > 0} {
  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10
  detailed_route -output_drc $build_dir/reports/11_eco_drc.rpt -droute_end_iter 64 -verbose 1
  check_antennas -report_file $build_dir/reports/11_eco_antenna.rpt
}

global_connect
check_stage legal
save_stage 11_eco
