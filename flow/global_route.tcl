# ============================================================================
# global_route.tcl  Global route, timing on its estimate, antenna repair
# ============================================================================

source flow/common.tcl
source flow/buffer_chains.tcl
source flow/route_resources.tcl

# Timing from here on is against the built tree
set ::clock_tree_built 1
open_stage 8_cts

# ============================================================================
# Hardened block pins
# ============================================================================

# Neither the partition's abstract nor the SRAMs' LEFs let the check see
# the whole of a net that crosses a macro's edge: the abstract carries no
# antenna values, and an SRAM's own wire to its gates is not in its LEF's.
# A diode beside each macro input and beside each gate that a macro drives
# protects them (block_diodes.tcl says which inputs go without).
source flow/block_diodes.tcl
protect_block_pins $partitions $srams

# ============================================================================
# Routing resources
# ============================================================================

set_routing_resources

global_route -congestion_iterations 100 -congestion_report_file $build_dir/reports/9_congestion.rpt -verbose

# ============================================================================
# Timing on routed estimates
# ============================================================================

estimate_parasitics -global_routing

# Hold is repaired on the routed estimate, and only the nets that the new
# buffers and the legalizer touch are routed again.
global_route -start_incremental
# The top's routed estimates lay 25% to 30% below its extraction in mean
# capacitance on long nets (run 16). Its RC table now meets the mean, but
# the antenna diodes come after this repair and its long nets spread widely
# about the mean: on run 24 a margin of 35% left 6 pins over the slew limit
# (2.693 ns against 2.507 ns on the bridge's reset, a diode among them) and
# one driver at 654.9 fF against 600 fF at sign-off, so the top keeps 50%
# (runs record 3.44).
set electrical_margin [expr {$level eq "sdt_top" ? 50 : 10}]
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
# At the top each setup move retimes a 4 ns tree over the whole die, and
# repair of every violating endpoint had not ended after 30 minutes, so
# the top repairs part of them. The worst 5 percent, as the flow scripts
# suggest, were 4 or 5 of 82 to 119 endpoints on run 24's first tree, and
# the stage took 2 to 4 minutes, so the top repairs the worst quarter.
set repair_scope [expr {$level eq "sdt_top" ? {-repair_tns 25} : {}}]
repair_timing -setup -setup_margin $setup_margin(route) -sequence "unbuffer,sizeup,swap,buffer" {*}$repair_scope
if {[remove_buffer_chains] > 0} {
  repair_timing -setup -setup_margin $setup_margin(route) -sequence "unbuffer,sizeup,swap" {*}$repair_scope
}
if {$level ne "sdt_top"} {
  repair_hold $hold_margin(route)
}
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/9_congestion_incremental.rpt

# The incremental route gives the nets that the repairs made or moved
# routes far worse than a full route does: on run 28's placement it read
# -1.609 ns, a partition's scan output taking 1.2 ns on one net, where a
# full global route of the same placement read -0.149 ns and +0.528 ns on
# that path (runs record 3.44). The detailed router follows these guides,
# so the top routes every net again before its antenna repair.
#
# The top repairs hold after that full route, on the placement estimate:
# on the route's estimate each hold buffer reroutes its nets by maze
# routing, inside the incremental route or not, and run 28's repair of 224
# endpoints had not ended after 40 minutes on one thread. The full route
# after it routes the new buffers' nets.
if {$level eq "sdt_top"} {
  global_route -congestion_iterations 100 -congestion_report_file $build_dir/reports/9_congestion_repaired.rpt -verbose
  estimate_parasitics -placement
  repair_hold $hold_margin(route) -max_buffer_percent 40
  detailed_placement
  global_route -congestion_iterations 100 -congestion_report_file $build_dir/reports/9_congestion_held.rpt -verbose
}

estimate_parasitics -global_routing

global_connect
check_stage legal
save_stage 9_global_route
report_stage 9_global_route

# ============================================================================
# Antenna repair
# ============================================================================

# The diodes reroute their nets incrementally, so repair runs in the session
# that holds the global route.
repair_route_antennas $build_dir/reports/10_antenna.rpt

# The repair reroutes the nets that it gives diodes or jumpers
# incrementally, 600 nets on run 28, which took the top from -0.251 ns to
# -0.785 ns and its hold to -0.105 ns. The top routes every net once more
# with its diodes in place; the jumpers go with the old routes, and the
# detailed-route stage repairs the antenna nets that are left.
if {$level eq "sdt_top"} {
  global_route -congestion_iterations 100 -congestion_report_file $build_dir/reports/10_congestion.rpt -verbose
  check_antennas -report_file $build_dir/reports/10_antenna.rpt
}

estimate_parasitics -global_routing

global_connect
check_stage legal
save_stage 10_antenna
report_stage 10_antenna
