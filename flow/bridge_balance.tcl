# ============================================================================
# bridge_balance.tcl  clk leaf delays at the register bridge
# ============================================================================

# The aclk match at the tree centres aclk on the clk registers of the
# bridge, but those registers themselves spread: on run 16's global route,
# with placement parasitics, u_reg_bridge/core_ack was clocked at 4.120 ns
# and the access_address registers, behind the access_clk gate, at 4.355 ns
# (slow corner), so no aclk delay brought every crossing within 150 ps. On
# run 16's extraction the crossings spread by 0.699 ns. On the routed
# database the early clk registers at the bridge get a buffer ahead of
# their clock pins, one for each leaf net, and the aclk root is centred
# again with small buffers. Needs clock_match.tcl.

# Each clk-side clock pin of the bridge with the lowest and highest of its
# clk less aclk arrival offsets, as a dict
proc bridge_clk_offsets {} {
  if {![info exists ::bridge_pairs]} {
    set ::bridge_pairs [bridge_crossings]
  }
  if {[llength $::bridge_pairs] == 0} { error "no path between clk and aclk" }
  set offsets [dict create]
  foreach pair $::bridge_pairs {
    lassign $pair launch capture launch_clock capture_clock
    if {$launch_clock eq "clk"} {
      set clk_pin $launch
      set aclk_pin $capture
    } else {
      set clk_pin $capture
      set aclk_pin $launch
    }
    set offset [expr {[get_property [get_pins $clk_pin] arrival_max_rise]
                      - [get_property [get_pins $aclk_pin] arrival_max_rise]}]
    if {[dict exists $offsets $clk_pin]} {
      lassign [dict get $offsets $clk_pin] low high
      dict set offsets $clk_pin [list [expr {min($low, $offset)}] [expr {max($high, $offset)}]]
    } else {
      dict set offsets $clk_pin [list $offset $offset]
    }
  }
  return $offsets
}

# Rounds of one buffer ahead of each leaf net's early bridge pins, until
# every clk-side offset lies within spread of the latest one. Returns the
# number of buffers.
proc delay_early_bridge_clocks {spread buffer_cell rounds} {
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    set offsets [bridge_clk_offsets]
    set latest -1.0e9
    dict for {pin range} $offsets {
      set latest [expr {max($latest, [lindex $range 1])}]
    }
    set groups [dict create]
    dict for {pin range} $offsets {
      if {[lindex $range 0] >= $latest - $spread} { continue }
      dict lappend groups [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
    }
    puts [format "bridge clk round %d: latest offset %.3f ns, %d leaf nets early" \
      $round $latest [dict size $groups]]
    if {[dict size $groups] == 0} { break }
    dict for {net pins} $groups {
      set pin_objects {}
      foreach pin $pins { lappend pin_objects [get_pins $pin] }
      insert_buffer -buffer_cell $buffer_cell -net [get_nets $net] -load_pins $pin_objects \
        -buffer_name bridge_clk_delay_${added}_ -net_name bridge_clk_delay_net_${added}_
      incr added
    }
  }
  return $added
}

# Buffers at the aclk root until the centre of the offsets is within the
# tolerance, or the next buffer would overshoot it. Returns their number.
proc centre_aclk {buffer_cell tolerance rounds} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set port  [$block findBTerm aclk]
  lassign [$port getFirstPinLocation] found port_x port_y
  set added 0
  set per_cell 0.0
  for {set round 0} {$round < $rounds} {incr round} {
    lassign [bridge_skew] worst pair centre crossings
    puts [format "aclk centre round %d: worst skew %.3f ns, clk less aclk centre %.3f ns" $round $worst $centre]
    if {$centre < $tolerance} { break }
    if {$per_cell > 0.0 && $centre < $per_cell / 2.0} { break }
    set x [expr {double($port_x) / $dbu + 3.0 * ($added % 10)}]
    set y [expr {double($port_y) / $dbu - 40.0 - 4.0 * ($added / 10)}]
    insert_buffer -buffer_cell $buffer_cell -net [get_nets [[$port getNet] getName]] \
      -location [list $x $y] -buffer_name aclk_eco_delay_${added}_ -net_name aclk_eco_delay_net_${added}_
    incr added
    lassign [bridge_skew] worst pair after crossings
    set per_cell [expr {$centre - $after}]
  }
  return $added
}
