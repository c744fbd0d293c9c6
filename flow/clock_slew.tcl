# ============================================================================
# clock_slew.tcl  Register clock pins over the slew limit, on the routed top
# ============================================================================

# Sign-off limits the slew at every register clock pin to 150 ps at the
# typical corner and the registers on port paths to 500 ps around their
# mean. On run 20's routed top, leaf splitting had put one buffer between
# three ts_out registers 950 um to its north and the tree's branch, and
# those pins read 660 ps at the typical corner with their clock 0.88 ns
# late. A leaf with a register pin over the limit first gets a larger
# buffer; a pin still over it moves to the nearest leaf of the same gated
# tree that has room under the fanout limit and that the clock reaches at
# nearly the same time. A leaf that is left with
# no register loses its buffer and its diodes. The nets that change are
# listed in ::clock_slew_nets for the ECO's reroute.

# The cell that a clock net's tree starts from: its first driver that is
# not a one-input buffer or delay cell, or the port
proc clock_tree_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} { return "port [[lindex [$net getBTerms] 0] getName]" }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|dlygate)} $master]} { return "cell [$inst getName]" }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set net [$input getNet]
  }
  error "clock tree deeper than 64 buffers above [$net getName]"
}

proc clock_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc clock_pin_slew {iterm} {
  set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {$pin eq ""} { return 0.0 }
  set slew [get_property $pin slew_max]
  return [expr {$slew eq "" ? 0.0 : $slew}]
}

proc clock_pin_arrival {iterm} {
  set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {$pin eq ""} { return "" }
  return [get_property $pin arrival_max_rise]
}

# The next clock buffer up in drive, or "" at the largest
proc larger_clock_buffer {master} {
  set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set index [lsearch -exact $sizes $master]
  if {$index < 0 || $index == [llength $sizes] - 1} { return "" }
  return [lindex $sizes [expr {$index + 1}]]
}

proc is_register_clock {iterm} {
  return [expr {[[$iterm getMTerm] getName] eq "CLK"
                && [regexp {^sg13g2_s?df} [[[$iterm getInst] getMaster] getName]]}]
}

# Clock nets driven by a buffer, listed under the cell or port that their
# tree starts from
proc clock_nets_by_root {block} {
  set leaves [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} { continue }
    set driver [clock_net_driver $net]
    if {$driver eq "" || ![regexp {^sg13g2_buf} [[[$driver getInst] getMaster] getName]]} { continue }
    dict lappend leaves [clock_tree_root $net] $net
  }
  return $leaves
}

proc repair_clock_slew {max_slew reach max_loads} {
  set block [ord::get_db_block]
  set ::clock_slew_nets {}

  set leaves [clock_nets_by_root $block]

  # A leaf whose own pins are over the limit first gets a larger buffer,
  # which keeps its registers at the same depth of the tree. Run 21's ECO
  # moved 19 pins that read 0.182 ns to 0.186 ns, some onto a branch of the
  # gate tree 1.1 ns earlier than their leaf, and setup fell from -0.529 ns
  # to -2.194 ns at one of them.
  set resized 0
  dict for {root nets} $leaves {
    if {$root eq ""} { continue }
    foreach net $nets {
      for {set step 0} {$step < 2} {incr step} {
        set worst 0.0
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal] || ![is_register_clock $iterm]} { continue }
          set worst [expr {max($worst, [clock_pin_slew $iterm])}]
        }
        if {$worst <= $max_slew} { break }
        set inst [[clock_net_driver $net] getInst]
        set larger [larger_clock_buffer [[$inst getMaster] getName]]
        if {$larger eq ""} { break }
        puts [format "clock slew: %s %.3f ns, driver %s from %s to %s" [$net getName] $worst \
          [$inst getName] [[$inst getMaster] getName] $larger]
        replace_cell [get_cells [$inst getName]] $larger
        incr resized
      }
    }
  }
  puts "clock slew: $resized leaf buffers resized"

  # A pin still over the limit moves to the nearest leaf of its tree that
  # the clock reaches within 0.05 ns of its own leaf
  set arrival_window 0.05
  set moved 0
  set removed 0
  set gone [dict create]
  dict for {root nets} $leaves {
    if {$root eq ""} { continue }
    foreach net $nets {
      if {[dict exists $gone $net]} { continue }
      set late {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ![is_register_clock $iterm]} { continue }
        set slew [clock_pin_slew $iterm]
        if {$slew > $max_slew} { lappend late [list $slew $iterm] }
      }
      foreach entry [lsort -real -decreasing -index 0 $late] {
        lassign $entry slew iterm
        lassign [$iterm getAvgXY] found pin_x pin_y
        set own_arrival [clock_pin_arrival [clock_net_driver $net]]
        set best ""
        set best_distance [expr {$reach * 1000}]
        foreach other $nets {
          if {$other eq $net || [dict exists $gone $other]} { continue }
          if {[clock_net_driver $other] eq ""} { continue }
          set loads [expr {[llength [$other getITerms]] - 1}]
          if {$loads >= $max_loads} { continue }
          set worst 0.0
          foreach load [$other getITerms] {
            if {![$load isOutputSignal]} { set worst [expr {max($worst, [clock_pin_slew $load])}] }
          }
          if {$worst > 0.8 * $max_slew} { continue }
          set arrival [clock_pin_arrival [clock_net_driver $other]]
          if {$own_arrival eq "" || $arrival eq "" || abs($arrival - $own_arrival) > $arrival_window} { continue }
          lassign [[clock_net_driver $other] getAvgXY] found driver_x driver_y
          set distance [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
          if {$distance < $best_distance} {
            set best $other
            set best_distance $distance
          }
        }
        if {$best eq ""} {
          puts [format "clock slew: %s/CLK %.3f ns on %s, no leaf of its tree within %d um and %.2f ns" \
            [[$iterm getInst] getName] $slew [$net getName] $reach $arrival_window]
          continue
        }
        $iterm disconnect
        $iterm connect $best
        lappend ::clock_slew_nets [$net getName] [$best getName]
        incr moved
        puts [format "clock slew: %s/CLK %.3f ns moved from %s to %s, driver %.0f um away" \
          [[$iterm getInst] getName] $slew [$net getName] [$best getName] [expr {$best_distance / 1000.0}]]
      }

      # A leaf left without a register goes, with its buffer and diodes
      set registers 0
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [is_register_clock $iterm]} { incr registers }
      }
      if {[llength $late] == 0 || $registers > 0} { continue }
      set others {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { continue }
        if {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} { lappend others $iterm }
      }
      if {[llength $others] > 0} { continue }
      set name [$net getName]
      set input [[[clock_net_driver $net] getInst] findITerm A]
      set parent [$input getNet]
      if {$parent ne "NULL"} { lappend ::clock_slew_nets [$parent getName] }
      foreach iterm [$net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $net
      dict set gone $net 1
      set ::clock_slew_nets [lsearch -all -inline -not -exact $::clock_slew_nets $name]
      incr removed
      puts "clock slew: $name removed with its buffer"
      # A buffer above that is left without a load goes too: on run 24 its
      # net kept only the driver's pin, which no global-route guide visits,
      # and the ECO's detailed route stopped with DRT-0222
      while {$parent ne "NULL" && [llength [$parent getITerms]] == 1 && [llength [$parent getBTerms]] == 0} {
        set upper [[lindex [$parent getITerms] 0] getInst]
        if {![regexp {^sg13g2_buf} [[$upper getMaster] getName]]} { break }
        set next [[$upper findITerm A] getNet]
        set parent_name [$parent getName]
        odb::dbInst_destroy $upper
        odb::dbNet_destroy $parent
        dict set gone $parent 1
        set ::clock_slew_nets [lsearch -all -inline -not -exact $::clock_slew_nets $parent_name]
        puts "clock slew: $parent_name removed with its buffer, left without a load"
        set parent $next
      }
    }
  }
  return [list $moved $removed]
}

# ============================================================================
# Registers on port paths
# ============================================================================

# Sign-off holds the registers on port paths within 500 ps of the mean clock
# arrival of their clock (with macros, 3% of the period or 500 ps). On run
# 23, u_reg_bridge/core_read_data[26], which drives s_axi_rdata[26] through
# the read multiplexer, read 0.620 ns late at the slow corner (runs record
# 3.42). Such a register moves to the nearest leaf of its own tree, under
# the fanout limit and within reach, whose clock lands it within the limit,
# less a guard; a move that does not bring it closer is undone. Where every
# leaf of its gated tree lies late, as for that register, the gate moves to
# another net of the free trees within twice the reach. The moved
# pin is timed on the extraction of its new net, without its own wire.

# Top registers whose data come from an input port or go to an output port.
# The clock, reset and test ports lead to every register and are left out.
proc port_register_clocks {} {
  set pins [dict create]
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[$pin is_top_level_port]} { continue }
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq "" || ![regexp {^sg13g2_s?df} [get_property $cell ref_name]]} { continue }
    dict set pins [[sta::sta_to_db_inst $cell] getName] 1
  }
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk aclk rst_n aresetn scan_en test_mode}} { lappend inputs $port }
  }
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    if {[$pin is_top_level_port]} { continue }
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq "" || ![regexp {^sg13g2_s?df} [get_property $cell ref_name]]} { continue }
    if {[get_property $pin lib_pin_name] ne "D"} { continue }
    dict set pins [[sta::sta_to_db_inst $cell] getName] 1
  }
  return [dict keys $pins]
}

# Mean clock arrival of the top's registers of one clock, at the slow corner
proc clock_register_mean {clock} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} { continue }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { continue }
    set pin [get_pins [$inst getName]/CLK]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_property $clocks full_name] ne $clock} { continue }
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  if {[llength $arrivals] == 0} { error "no register of clock $clock" }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc repair_port_register_clocks {limit guard reach max_loads} {
  set block [ord::get_db_block]
  set leaves [clock_nets_by_root $block]
  set means [dict create]
  set moved 0
  set over 0
  foreach name [port_register_clocks] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "no instance $name in the database" }
    set iterm [$inst findITerm CLK]
    set net [$iterm getNet]
    set pin [get_pins [$inst getName]/CLK]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} { continue }
    set clock [get_property $clocks full_name]
    if {![dict exists $means $clock]} { dict set means $clock [clock_register_mean $clock] }
    set mean [dict get $means $clock]
    set arrival [get_property $pin arrival_max_rise]
    set offset [expr {$arrival - $mean}]
    if {abs($offset) <= $limit - $guard} { continue }
    incr over
    set own_driver [clock_net_driver $net]
    if {$own_driver eq ""} { continue }
    set wire [expr {$arrival - [clock_pin_arrival $own_driver]}]
    set root [clock_tree_root $net]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance [expr {$reach * 1000}]
    foreach other [dict get $leaves $root] {
      if {$other eq $net} { continue }
      set driver [clock_net_driver $other]
      if {$driver eq "" || [llength [$other getITerms]] - 1 >= $max_loads} { continue }
      set estimate [expr {[clock_pin_arrival $driver] + $wire - $mean}]
      if {abs($estimate) > $limit - 2 * $guard} { continue }
      lassign [$driver getAvgXY] found driver_x driver_y
      set distance [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
      if {$distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    if {$best eq "" && [regexp {^cell (.*)$} $root -> gate_name]} {
      # Every leaf of a gated tree can lie late: the gate itself moves to
      # the net of the free trees that lands the register nearest the mean
      set gate [$block findInst $gate_name]
      set gate_clock [$gate findITerm CLK]
      set tap [$gate_clock getNet]
      set tap_driver [clock_net_driver $tap]
      if {$tap_driver ne ""} {
        set below [expr {$arrival - [clock_pin_arrival $tap_driver]}]
        lassign [$gate_clock getAvgXY] found gate_x gate_y
        set best_estimate [expr {abs($offset)}]
        foreach other [dict get $leaves "port clk"] {
          set driver [clock_net_driver $other]
          if {$other eq $tap || $driver eq "" || [llength [$other getITerms]] - 1 >= $max_loads} { continue }
          lassign [$driver getAvgXY] found driver_x driver_y
          if {abs($driver_x - $gate_x) + abs($driver_y - $gate_y) > 2 * $reach * 1000} { continue }
          set estimate [expr {abs([clock_pin_arrival $driver] + $below - $mean)}]
          if {$estimate < $best_estimate} {
            set best $other
            set best_estimate $estimate
          }
        }
        if {$best ne "" && $best_estimate <= $limit - 2 * $guard} {
          $gate_clock disconnect
          $gate_clock connect $best
          set new_offset [expr {[get_property $pin arrival_max_rise] - $mean}]
          incr moved
          puts [format "port register clock: %s %+.3f ns from the %s mean, %+.3f ns with its gate %s on %s" \
            $name $offset $clock $new_offset $gate_name [$best getName]]
          continue
        }
        set best ""
      }
    }
    if {$best eq ""} {
      puts [format "port register clock: %s %+.3f ns from the %s mean, no leaf of its tree within %d um" \
        $name $offset $clock $reach]
      continue
    }
    $iterm disconnect
    $iterm connect $best
    set new_offset [expr {[get_property $pin arrival_max_rise] - $mean}]
    if {abs($new_offset) >= abs($offset)} {
      $iterm disconnect
      $iterm connect $net
      puts [format "port register clock: %s %+.3f ns from the %s mean, %+.3f ns on %s, move undone" \
        $name $offset $clock $new_offset [$best getName]]
      continue
    }
    incr moved
    puts [format "port register clock: %s %+.3f ns from the %s mean, %+.3f ns on %s, %.0f um away" \
      $name $offset $clock $new_offset [$best getName] [expr {$best_distance / 1000.0}]]
  }
  return [list $over $moved]
}
