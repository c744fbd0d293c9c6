# ============================================================================
# port_clocks.tcl  Port registers' clock arrival on the routed top, measured
#                  as sign-off measures it, mended and routed, and measured
#                  again on an extraction of the result
# ============================================================================

# Sign-off's clocks check holds every register on a port path within 0.5 ns
# of its clock's mean arrival, each register's arrival midway between its
# early and late latency, the mean over every register of the clock at the
# same corner, clock gates and macros left out. The interface constraints
# source the helper that makes that measure (clock_arrival), and the later
# ECO passes use it as it stands.
#
# The first pass (clock_slew.tcl, repair_port_register_clocks) measures the
# late arrival at the slow corner, about 5% further from the mean, and does
# so before its own reroute, with the nets of its new clock slew buffers
# unwired: on top runs 44 to 46 it found the ts_out registers within
# 0.46 ns, and its reroute then put 477 fF on the input net of the clock
# slew buffer of six of them (run 44's reroute: 367 fF), so that sign-off
# read ts_out[47] 0.636 ns after the mean on run 45. Run 46's later passes
# measured again on the last extraction, but moved 24 and 21 port
# registers on estimates without the moved pins' new wires, and the third
# pass's moves were never measured after their reroute: sign-off read a
# port skew of 0.662 ns (runs record 3.60).
#
# Here a register over `act` moves, with the fewest pins, to a clock net
# of its own tree whose arrival at its nearest existing pin lands it within
# `land`: first the buffer that drives the register's net (its input pin
# moves, within twice `reach`, and shifts the net's registers together),
# else each register (within `reach`). The moved
# nets are routed at once and extracted in a session of their own, and the
# registers are measured again on that extraction; a move that left a
# register further from the mean than before is undone in the next round.

# {instance {offset corner}}: each port register's largest offset from its
# clock's mean over the corners in the session, in ns, signed
proc port_clock_offsets {} {
  set wanted [dict create]
  set clocks {}
  foreach name [port_register_clocks] {
    set found [get_property [get_pins $name/CLK] clocks]
    if {[llength $found] != 1} { continue }
    dict set wanted $name 1
    lappend clocks [get_property $found full_name]
  }
  set ::port_clock_means [dict create]
  set ::port_clock_latency [dict create]
  set ::port_clock_of [dict create]
  set offsets [dict create]
  foreach clock [lsort -unique $clocks] {
    lassign [::clock_arrival::measure $clock] clock_name pins means
    if {[dict size $means] == 0} { error "no measure of clock $clock: its tree is not propagated" }
    dict set ::port_clock_means $clock $means
    dict for {pin corners} $pins {
      set name [[sta::sta_to_db_inst [$pin instance]] getName]
      if {![dict exists $wanted $name]} { continue }
      set worst ""
      dict for {corner time} $corners {
        set offset [sta::time_sta_ui [expr {$time - [dict get $means $corner]}]]
        if {$worst eq "" || abs($offset) > abs([lindex $worst 0])} { set worst [list $offset $corner] }
      }
      dict set offsets $name $worst
      dict set ::port_clock_latency $name $corners
      dict set ::port_clock_of $name $clock
    }
  }
  if {[dict size $offsets] != [dict size $wanted]} {
    error "[dict size $offsets] of [dict size $wanted] port registers measured"
  }
  return $offsets
}

# {corner seconds} of a clock pin of the given clock: the midway latency
proc pin_clock_latency {iterm clock} {
  set pin [iterm_pin $iterm]
  if {$pin eq ""} { error "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found $clock]} { return "" }
  return [dict get $found $clock]
}

# The worst offset over the corners, in ns, of latencies shifted by a
# {corner seconds} shift
proc shifted_offset {latency shift clock} {
  set worst 0.0
  dict for {corner time} $latency {
    set mean [dict get $::port_clock_means $clock $corner]
    set offset [sta::time_sta_ui [expr {$time + [dict get $shift $corner] - $mean}]]
    if {abs($offset) > abs($worst)} { set worst $offset }
  }
  return $worst
}

# The clock pin of a net nearest a point (dbu), with its distance
proc nearest_clock_pin {net x y} {
  set best ""
  set best_distance ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} { continue }
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $iterm
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# Nets fed through buffers from a net, the net itself among them
proc clock_subtree_nets {net} {
  set found [dict create [$net getName] 1]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} { continue }
      set output [[$inst findITerm X] getNet]
      if {$output eq "NULL" || [dict exists $found [$output getName]]} { continue }
      dict set found [$output getName] 1
      lappend queue $output
    }
  }
  return $found
}

# The moves {iterm from_net to_net estimate} that land the port registers
# over act within land; each register or buffer moves once
proc plan_port_clock_moves {offsets act land reach max_loads allowance drivers} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaves [clock_nets_by_root $block]
  set groups [dict create]
  dict for {name entry} $offsets {
    if {abs([lindex $entry 0]) <= $act} { continue }
    set net [[[$block findInst $name] findITerm CLK] getNet]
    dict lappend groups [$net getName] $name
  }
  set moves {}
  dict for {net_name names} $groups {
    set net [$block findNet $net_name]
    set root [clock_tree_root $net]
    if {$root eq "" || ![dict exists $leaves $root]} {
      puts "port register clock: [join $names {, }] on $net_name, whose tree has no buffered nets, left"
      continue
    }
    set clock [dict get $::port_clock_of [lindex $names 0]]
    # The port registers on the net, whose offsets a move of its driver
    # shifts together
    set on_net {}
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if {[dict exists $offsets $name]} { lappend on_net $name }
    }
    # The driver's input moves where that lands every port register on the
    # net, to a net outside the driver's own subtree
    set driver [clock_net_driver $net]
    set planned 0
    if {$drivers && $driver ne "" && [regexp {^sg13g2_buf} [[[$driver getInst] getMaster] getName]]} {
      set input [[$driver getInst] findITerm A]
      set input_net [$input getNet]
      set input_latency [pin_clock_latency $input $clock]
      set below [clock_subtree_nets $net]
      lassign [$input getAvgXY] found x y
      set best ""
      foreach other [dict get $leaves $root] {
        if {[dict exists $below [$other getName]] || $other eq $input_net} { continue }
        if {[llength [$other getITerms]] - 1 >= $max_loads} { continue }
        lassign [nearest_clock_pin $other $x $y] near distance
        if {$near eq "" || $distance > 2 * $reach * $dbu} { continue }
        set near_latency [pin_clock_latency $near $clock]
        if {$near_latency eq "" || $input_latency eq ""} { continue }
        set shift [dict map {corner time} $near_latency { expr {$time - [dict get $input_latency $corner]} }]
        set worst 0.0
        foreach name $on_net {
          set offset [shifted_offset [dict get $::port_clock_latency $name] $shift $clock]
          if {abs($offset) > abs($worst)} { set worst $offset }
        }
        if {abs($worst) + $allowance > $land} { continue }
        if {$best eq "" || abs($worst) < abs([lindex $best 1])} { set best [list $other $worst $distance] }
      }
      if {$best ne ""} {
        lassign $best other worst distance
        lappend moves [list $input [$input_net getName] [$other getName] $worst]
        puts [format "port register clock: %s, %d port registers up to %+.3f ns, driver %s moved from %s to %s (%.0f um), estimate %+.3f ns" \
          $net_name [llength $on_net] [lindex [dict get $offsets [lindex $names 0]] 0] [[$driver getInst] getName] \
          [$input_net getName] [$other getName] [expr {$distance / double($dbu)}] $worst]
        set planned 1
      }
    }
    if {$planned} { continue }
    # Else each register over act moves to the nearest net that lands it
    foreach name $names {
      set iterm [[$block findInst $name] findITerm CLK]
      lassign [$iterm getAvgXY] found x y
      set zero [dict map {corner time} [dict get $::port_clock_latency $name] { expr {0.0} }]
      set best ""
      foreach other [dict get $leaves $root] {
        if {$other eq $net || [llength [$other getITerms]] - 1 >= $max_loads} { continue }
        lassign [nearest_clock_pin $other $x $y] near distance
        if {$near eq "" || $distance > $reach * $dbu} { continue }
        set near_latency [pin_clock_latency $near $clock]
        if {$near_latency eq ""} { continue }
        set offset [shifted_offset $near_latency $zero $clock]
        if {abs($offset) + $allowance > $land} { continue }
        if {$best eq "" || $distance < [lindex $best 2]} { set best [list $other $offset $distance] }
      }
      set offset [lindex [dict get $offsets $name] 0]
      if {$best eq ""} {
        puts [format "port register clock: %s %+.3f ns, no net of its tree within %d um lands it within %.2f ns" \
          $name $offset $reach $land]
        continue
      }
      lassign $best other estimate distance
      lappend moves [list $iterm [$net getName] [$other getName] $estimate]
      puts [format "port register clock: %s %+.3f ns moved from %s to %s (%.0f um), estimate %+.3f ns" \
        $name $offset $net_name [$other getName] [expr {$distance / double($dbu)}] $estimate]
    }
  }
  return $moves
}

# A clock net that a move leaves without loads loses its wire and its
# driver's output, and goes, since the router stops on a pin that no guide
# reaches (DRT-0222 on clknet_3_6_1_ts_clk once the ts_out registers' slew
# buffer moved off it); its driver stays, unloaded, so that the net above it
# keeps its route. An undone move brings the net back.
set ::port_clock_emptied [dict create]
proc empty_nets {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { continue }
    set loads 0
    foreach iterm [$net getITerms] { if {![$iterm isOutputSignal]} { incr loads } }
    if {$loads > 0} { continue }
    set driver [clock_net_driver $net]
    if {$driver eq ""} { error "clock net $name has neither driver nor loads" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    $driver disconnect
    odb::dbNet_destroy $net
    dict set ::port_clock_emptied $name $driver
    puts "port register clock: $name left without loads, removed; [[$driver getInst] getName] left unloaded"
  }
}
proc clock_net_named {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net ne "NULL"} { return $net }
  if {![dict exists $::port_clock_emptied $name]} { error "no clock net $name" }
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [dict get $::port_clock_emptied $name] connect $net
  dict unset ::port_clock_emptied $name
  return $net
}
proc existing_nets {names} {
  set block [ord::get_db_block]
  set nets {}
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { lappend nets $net }
  }
  return $nets
}

# Moved nets lose their wires and are routed again in the session, and the
# result is extracted in a session of its own (extraction drops the
# router's patches from the database in memory, extract.tcl)
proc route_and_extract {nets stage} {
  global build_dir level
  global_route -start_incremental
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $build_dir/reports/${stage}_drc.rpt -droute_end_iter 64 -verbose 1
  write_db $build_dir/$stage.odb
  exec env LEVEL=$level STAGE=$stage openroad -exit -no_init -threads [ord::thread_count] \
    -log $build_dir/logs/extract_$stage.log flow/extract.tcl > /dev/null
  read_extraction $build_dir/$stage.spef
  file delete $build_dir/$stage.odb
}

# The worst offset and the number of registers over act
proc offset_summary {offsets act} {
  set worst 0.0
  set over 0
  dict for {name entry} $offsets {
    if {abs([lindex $entry 0]) > $act} { incr over }
    if {abs([lindex $entry 0]) > abs($worst)} { set worst [lindex $entry 0] }
  }
  return [list $worst $over]
}

# Up to `rounds` rounds of moves, each routed and measured. Returns the
# number of pins moved and kept.
proc repair_routed_port_clocks {stage {act 0.45} {land 0.35}} {
  # Sign-off's limit is 0.5 ns; 0.05 ns stays for what the pass's later
  # reroute of data nets and sign-off's own extraction change
  set reach 150
  set max_loads 8
  set allowance 0.03
  set rounds 3
  set kept 0
  set drivers 1
  set offsets [port_clock_offsets]
  for {set round 0} {$round < $rounds} {incr round} {
    lassign [offset_summary $offsets $act] worst over
    puts [format "port register clocks, round %d: %d of %d over %.2f ns, worst %+.3f ns" \
      $round $over [dict size $offsets] $act $worst]
    if {$over == 0} { break }
    set moves [plan_port_clock_moves $offsets $act $land $reach $max_loads $allowance $drivers]
    if {[llength $moves] == 0} { break }
    set names {}
    foreach move $moves {
      lassign $move iterm from to estimate
      $iterm disconnect
      $iterm connect [clock_net_named $to]
      lappend names $from $to
    }
    empty_nets $names
    route_and_extract [existing_nets $names] ${stage}_clocks
    rebase_port_budgets
    set before $offsets
    set offsets [port_clock_offsets]
    # A round whose reroute left the worst port register further from the
    # mean, or more of them over act, is undone whole: a moved pin adds load
    # to its new net and changes the route, and so the arrival, of that
    # net's other registers
    lassign [offset_summary $before $act] worst_before over_before
    lassign [offset_summary $offsets $act] worst_after over_after
    puts [format "port register clocks, round %d routed: worst %+.3f ns, %d over %.2f ns" $round $worst_after $over_after $act]
    if {abs($worst_after) > abs($worst_before) || $over_after > $over_before} {
      set undo $moves
    } else {
      # Else each move that left one of its own port registers further
      # from the mean than before goes back
      set undo {}
      foreach move $moves {
        lassign $move iterm from to estimate
        set inst [$iterm getInst]
        set names [expr {[dict exists $offsets [$inst getName]] ? [list [$inst getName]] : {}}]
        if {[llength $names] == 0} {
          foreach load [[[$inst findITerm X] getNet] getITerms] {
            if {[dict exists $offsets [[$load getInst] getName]]} { lappend names [[$load getInst] getName] }
          }
        }
        set worse 0
        foreach name $names {
          set was [lindex [dict get $before $name] 0]
          set now [lindex [dict get $offsets $name] 0]
          puts [format "port register clock: %s %+.3f ns before, estimate %+.3f ns, %+.3f ns routed" $name $was $estimate $now]
          if {abs($now) > abs($was)} { set worse 1 }
        }
        if {$worse} { lappend undo $move }
      }
    }
    incr kept [expr {[llength $moves] - [llength $undo]}]
    if {[llength $undo] > 0} {
      set names {}
      foreach move $undo {
        lassign $move iterm from to estimate
        $iterm disconnect
        $iterm connect [clock_net_named $from]
        lappend names $from $to
        puts "port register clock: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] back on $from"
      }
      empty_nets $names
      route_and_extract [existing_nets $names] ${stage}_clocks
      rebase_port_budgets
      set offsets [port_clock_offsets]
      # A round undone whole is tried again with register moves alone,
      # which leave the drivers' nets as they are
      if {[llength $undo] == [llength $moves]} {
        if {!$drivers} { break }
        set drivers 0
      }
    }
  }
  lassign [offset_summary $offsets 0.5] worst over
  puts [format "port register clocks routed: worst %+.3f ns, %d over sign-off's 0.5 ns, %d moves kept" $worst $over $kept]
  return $kept
}
