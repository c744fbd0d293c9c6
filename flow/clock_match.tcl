# ============================================================================
# clock_match.tcl  aclk tree latency matched to clk at the bridge
# ============================================================================

# Launch and capture clock pins of every path between clk and aclk, as
# {launch capture launch_clock capture_clock}
proc bridge_crossings {} {
  set crossings {}
  foreach {from to} {aclk clk clk aclk} {
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                -group_path_count 100000 -endpoint_path_count 1]
    foreach end $ends {
      # Register to register only. Ports start none, and a clock gate's enable
      # is timed against the gate's own early clock pin, not a register's.
      set launch [get_full_name [get_property $end startpoint]]
      set endpoint [get_full_name [get_property $end endpoint]]
      if {![string match */* $launch] || ![string match */* $endpoint]} { continue }
      set launch_pin [get_pins -quiet [file dirname $launch]/CLK]
      set capture_pin [get_pins -quiet [file dirname $endpoint]/CLK]
      if {$launch_pin eq "" || $capture_pin eq ""} { continue }
      if {[get_property [get_cells -of_objects $capture_pin] ref_name] eq "sg13g2_slgcp_1"} { continue }
      lappend crossings [list [get_full_name $launch_pin] [get_full_name $capture_pin] $from $to]
    }
  }
  return $crossings
}

# Largest inter-tree skew over the crossings, its pair, the mean clk less
# the mean aclk arrival at the bridge registers, and the number of paths.
# The crossings are found once: after the timer has seen netlist edits, its
# path queries crashed, so later rounds read only the clock pins' arrivals.
proc bridge_skew {} {
  if {![info exists ::bridge_pairs]} {
    set ::bridge_pairs [bridge_crossings]
  }
  set crossings {}
  foreach pair $::bridge_pairs {
    lassign $pair launch capture launch_clock capture_clock
    lappend crossings [list $launch $capture $launch_clock $capture_clock \
      [get_property [get_pins $launch] arrival_max_rise] [get_property [get_pins $capture] arrival_max_rise]]
  }
  if {[llength $crossings] == 0} { error "no path between clk and aclk" }
  set worst 0.0
  set worst_pair {}
  array set sum {clk 0.0 aclk 0.0}
  array set count {clk 0 aclk 0}
  foreach crossing $crossings {
    lassign $crossing launch capture launch_clock capture_clock launch_arrival capture_arrival
    set skew [expr {abs($capture_arrival - $launch_arrival)}]
    if {$skew > $worst} {
      set worst $skew
      set worst_pair [list $launch $capture]
    }
    set sum($launch_clock) [expr {$sum($launch_clock) + $launch_arrival}]
    incr count($launch_clock)
    set sum($capture_clock) [expr {$sum($capture_clock) + $capture_arrival}]
    incr count($capture_clock)
  }
  set difference [expr {$sum(clk) / $count(clk) - $sum(aclk) / $count(aclk)}]
  return [list $worst $worst_pair $difference [llength $crossings]]
}

proc add_aclk_buffer {buffer_cell index} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set port  [$block findBTerm aclk]
  lassign [$port getFirstPinLocation] found port_x port_y
  set x [expr {double($port_x) / $dbu + 3.0 * ($index % 10)}]
  set y [expr {double($port_y) / $dbu - 20.0 - 4.0 * ($index / 10)}]
  insert_buffer -buffer_cell $buffer_cell -net [get_nets [[$port getNet] getName]] \
    -location [list $x $y] -buffer_name aclk_delay_$index -net_name aclk_delay_net_$index
}

# Buffers are added at the aclk tree's root until its mean arrival at the
# bridge is within a buffer's delay of clk's. Two buffers give a first
# delay a buffer, and each later batch is sized from the one before.
proc match_aclk_latency {buffer_cell} {
  lassign [bridge_skew] worst pair difference crossings
  puts [format "aclk match: 0 buffers, worst skew %.3f ns, clk less aclk %.3f ns" $worst $difference]
  if {$difference < 0.05} { return 0 }

  add_aclk_buffer $buffer_cell 0
  add_aclk_buffer $buffer_cell 1
  set added 2
  estimate_parasitics -placement
  lassign [bridge_skew] worst pair remaining crossings
  set per_buffer [expr {($difference - $remaining) / 2.0}]
  puts [format "aclk match: 2 buffers, worst skew %.3f ns, clk less aclk %.3f ns" $worst $remaining]

  for {set round 0} {$round < 4 && $remaining >= 0.05} {incr round} {
    set count [expr {int(round($remaining / $per_buffer))}]
    if {$count < 1} { break }
    for {set index 0} {$index < $count} {incr index} {
      add_aclk_buffer $buffer_cell $added
      incr added
    }
    estimate_parasitics -placement
    set before $remaining
    lassign [bridge_skew] worst pair remaining crossings
    set per_buffer [expr {($before - $remaining) / $count}]
    puts [format "aclk match: %d buffers, worst skew %.3f ns, clk less aclk %.3f ns" $added $worst $remaining]
  }
  return $added
}
