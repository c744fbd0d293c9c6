# ============================================================================
# route_resources.tcl  Routing resources and antenna repair of a global route
# ============================================================================

# The global-route stage and the top's reroute after its ECO route alike.

proc set_routing_resources {} {
  global level
  # Metal2 and Metal3 keep most of their tracks free for the detailed router,
  # which runs fastest when the lower layers are not crowded. The top's east
  # strip carries every vertical bus between the bridge, the sequencer and
  # the partitions, and overflowed by 62,299 with these reserves, so the top
  # keeps less back. Sized at 54%, its strip overflowed by 3,516 with 30% held
  # on Metal2 and Metal3 and by 70 with 10% on Metal2 (run 19), whose vertical
  # tracks bind there. With 10%, the detailed router's first pass left 15,338
  # Metal2 shorts and each pass took 24 minutes (run 19); run 19's tree
  # routed with 30% on Metal2 without overflow, for 3% more wire.
  if {$level eq "sdt_lane_group"} {
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.50
    foreach layer {Metal4 Metal5} {
      set_global_routing_layer_adjustment $layer 0.15
    }
  } else {
    # Beside u_lane_group0 the sequencer's stage registers meet the
    # partition's configuration and symbol pins, and with 30% held back on
    # Metal2 and Metal3 the first global route overflowed there by 495 (run
    # 37) and 175 (run 41), mostly on Metal4 and in gcells over the
    # partition's edge. With 25% one gcell by the core's east edge stayed a
    # track over. A region adjustment can only take more away.
    set_global_routing_layer_adjustment Metal2 0.20
    set_global_routing_layer_adjustment Metal3 0.20
    foreach layer {Metal4 Metal5 TopMetal1} {
      set_global_routing_layer_adjustment $layer 0.0
    }
  }
  set_routing_layers -clock Metal3-Metal5
}

# Antenna repair on the global route, then its check into a report
proc repair_route_antennas {report} {
  global level
  # The top's long strip nets still broke the ratio on Metal4 after its
  # detailed route (18 nets in run 16), so the top repairs to a wider margin.
  set antenna_margin [expr {$level eq "sdt_top" ? 30 : 10}]
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin $antenna_margin
  check_antennas -report_file $report
}
