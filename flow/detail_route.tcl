# ============================================================================
# detail_route.tcl  Detailed route and a second antenna pass
# ============================================================================

source flow/common.tcl
# The top's reroute after its ECO routes 10_eco_antenna into 11_eco
set route_in  [expr {[info exists ::env(ROUTE_IN)] ? $::env(ROUTE_IN) : "10_antenna"}]
set route_out [expr {[info exists ::env(ROUTE_OUT)] ? $::env(ROUTE_OUT) : "11_detail_route"}]
set report    [expr {$route_out eq "11_detail_route" ? "11" : $route_out}]
open_stage $route_in

detailed_route -output_drc $build_dir/reports/${report}_route_drc.rpt -droute_end_iter 64 -verbose 1

# Wires that the detailed router lengthened can break a rule that global
# route met, so the check repeats once on the routed layout.
if {[check_antennas -report_file $build_dir/reports/${report}_antenna.rpt] > 0} {
  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10
  detailed_route -output_drc $build_dir/reports/${report}_route_drc.rpt -droute_end_iter 64 -verbose 1
  check_antennas -report_file $build_dir/reports/${report}_antenna.rpt
}

# In run 16 the top's reroute after that pass left 18 nets over the ratio,
# so the top repeats repair and route, one repair iteration each as the
# router asks on a detailed route, up to two more times.
if {$level eq "sdt_top"} {
  for {set round 0} {$round < 2} {incr round} {
    set violations [check_antennas -report_file $build_dir/reports/${report}_antenna.rpt]
    puts "antenna nets over the ratio after the detailed route: $violations"
    if {$violations == 0} { break }
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
    detailed_route -output_drc $build_dir/reports/${report}_route_drc.rpt -droute_end_iter 64 -verbose 1
  }
  check_antennas -report_file $build_dir/reports/${report}_antenna.rpt
}

global_connect
save_stage $route_out
