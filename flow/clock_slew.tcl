# ============================================================================
# clock_slew.tcl  Clock pin slew, port registers' clock arrival and SRAM
#                 input slew, repaired on the routed top
# ============================================================================

# Sign-off limits the slew at every register clock pin to 150 ps at the
# typical corner, holds the registers on port paths within 500 ps of their
# clock's mean arrival at every corner, and holds every pin to its Liberty
# slew limit. On run 28 with its ECO, 23 register clock pins read up to
# 242.4 ps at the typical corner, on four nets: leaf buffers of drive 4 with
# one or two loads 300 to 350 um from the rest, a drive-16 buffer 950 um
# from six ts_out registers, and a branch buffer whose net also reaches an
# SRAM clock buffer 946 um away. Two scan-chain end registers behind the
# sequencer's count gates read 0.777 ns after the mean at the slow corner,
# and one event SRAM data input 0.3808 ns against 0.38 ns at the fast
# corner (runs record 3.45).
#
# The ECO session loads the typical corner beside the slow and fast ones,
# and the clock pin slews are read at the typical corner, as sign-off reads
# them. Each repair lists the nets whose pins it changes in
# ::clock_slew_nets, so that the ECO routes them again; new cells are found
# by the ECO itself.

set ::clock_slew_nets {}
set ::eco_buffer_sites [dict create]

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

proc iterm_pin {iterm} {
  return [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# The larger of a pin's rising and falling slew at one corner, read from
# the timer's report, since the pin's property gives the worst corner
proc clock_pin_slew {iterm {scene typ}} {
  set pin [iterm_pin $iterm]
  if {$pin eq ""} { error "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  set text [string trim [sta::redirect_string_begin; report_slews -scenes $scene -digits 4 $pin; sta::redirect_string_end]]
  if {![regexp {\^ ([0-9.]+):([0-9.]+) v ([0-9.]+):([0-9.]+)$} $text -> rise_min rise_max fall_min fall_max]} {
    error "cannot read the slew report of [get_full_name $pin]: $text"
  }
  return [expr {max($rise_max, $fall_max)}]
}

proc clock_pin_arrival {iterm} {
  set pin [iterm_pin $iterm]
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

# Register clock pins of a net over a slew, worst first
proc clock_pins_over {net max_slew} {
  set over {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![is_register_clock $iterm]} { continue }
    set slew [clock_pin_slew $iterm]
    if {$slew > $max_slew} { lappend over [list $slew $iterm] }
  }
  return [lsort -real -decreasing -index 0 $over]
}

proc clock_net_worst_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![is_register_clock $iterm]} { continue }
    set worst [expr {max($worst, [clock_pin_slew $iterm])}]
  }
  return $worst
}

# A buffer for some loads of a net, placed at the given point in microns;
# the detailed placement of the ECO legalizes it
proc buffer_loads {net iterms cell x y prefix} {
  set pins {}
  foreach iterm $iterms { lappend pins [iterm_pin $iterm] }
  set block [ord::get_db_block]
  # The buffer is found by its load, since insert_buffer may append a
  # number to the names that it is given
  set load [lindex $iterms 0]
  insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -load_pins $pins \
    -location [list $x $y] -buffer_name $prefix -net_name ${prefix}_net
  set output [$load getNet]
  set buffer [[clock_net_driver $output] getInst]
  dict set ::eco_buffer_sites [$buffer getName] [list $x $y]
  if {$output eq $net || [[$buffer getMaster] getName] ne $cell} {
    error "insert_buffer gave [[$load getInst] getName] no $cell on [$net getName]"
  }
  $output setSigType [$net getSigType]
  lappend ::clock_slew_nets [$net getName] [$output getName]
  return $buffer
}

# ============================================================================
# Partition clock pins
# ============================================================================

# Each partition's timing view is written with an ideal edge at its clock
# pin, so its internal clock paths and clock-to-output arcs hold for a sharp
# edge only. On run 28 the tree's partition delay cells, of drive 2, gave
# the clock pins 0.39 ns of slew at the slow corner; flat timing then read
# the partitions' flip-flops 0.15 ns later than the views do, and an output
# path through partition 1 -0.112 ns where sign-off read +0.040 ns (runs
# record 3.46). Each partition clock pin's buffer grows to the given cell.
# A delay cell that the tree stage chose for a partition's clock (cts.tcl,
# centre_partition_clocks) keeps its delay and gets the given buffer beside
# it, which drives the pin: on run 41 the drive-1 delay cells of
# u_lane_group0 and u_lane_group1 gave their pins 0.74 ns of slew at the
# slow corner into the view's 0.116 pF.
proc sharpen_partition_clocks {cell} {
  set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set target [lsearch -exact $sizes $cell]
  if {$target < 0} { error "unknown buffer $cell" }
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set resized 0
  foreach pin [get_pins u_lane_group*/clk] {
    set iterm [sta::sta_to_db_pin $pin]
    set driver [clock_net_driver [$iterm getNet]]
    if {$driver eq ""} { error "[get_full_name $pin] has no driving cell" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set before [list [get_property $pin slew_max] [get_property $pin arrival_max_rise]]
    if {[string match sg13g2_dlygate* $master]} {
      # The buffer is made in the database beside the delay cell, as in
      # delay_read_registers below, and legalized with the ECO's other cells
      set net [$iterm getNet]
      set buffer [odb::dbInst_create $block [$db findMaster $cell] [$inst getName]_sharp]
      set sharp [odb::dbNet_create $block [$net getName]_sharp]
      $sharp setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $sharp
      $iterm connect $sharp
      lassign [$inst getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      dict set ::eco_buffer_sites [$buffer getName] [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      lappend ::clock_slew_nets [$net getName] [$sharp getName]
      set change "$master [$inst getName] kept, $cell [$buffer getName] added"
    } else {
      set index [lsearch -exact $sizes $master]
      if {$index < 0} { error "[get_full_name $pin] is driven by $master, neither a buffer nor a delay cell" }
      if {$index >= $target} { continue }
      replace_cell [get_cells [$inst getName]] $cell
      set change "driver [$inst getName] from $master to $cell"
    }
    incr resized
    puts [format "partition clock: %s %s, slow slew %.3f to %.3f ns, arrival %.3f to %.3f ns" \
      [get_full_name $pin] $change [lindex $before 0] [get_property $pin slew_max] \
      [lindex $before 1] [get_property $pin arrival_max_rise]]
  }
  return $resized
}

# ============================================================================
# Register clock pins over the slew limit
# ============================================================================

# A leaf with a register pin over the limit first gets a larger buffer,
# which keeps its registers at the same depth of the tree; run 21's ECO,
# which moved pins first, put some on a branch 1.1 ns earlier than their
# leaf, and setup fell from -0.529 ns to -2.194 ns at one of them. A pin
# still over the limit moves to the nearest leaf of its tree within reach
# that the clock reaches within 0.05 ns of its own leaf and that has room
# under the fanout limit. The pins left over get a buffer of their own at
# their centre: on run 28 the ts_out registers' leaf buffer is already of
# drive 16 and lies 950 um away, and no other leaf of their tree is near.
proc repair_clock_slew {max_slew reach max_loads buffer_cell} {
  set block [ord::get_db_block]
  set leaves [clock_nets_by_root $block]

  set resized 0
  dict for {root nets} $leaves {
    if {$root eq ""} { continue }
    foreach net $nets {
      for {set step 0} {$step < 2} {incr step} {
        set worst [clock_net_worst_slew $net]
        if {$worst <= $max_slew} { break }
        set inst [[clock_net_driver $net] getInst]
        set larger [larger_clock_buffer [[$inst getMaster] getName]]
        if {$larger eq ""} { break }
        puts [format "clock slew: %s %.1f ps at the typical corner, driver %s from %s to %s" \
          [$net getName] [expr {1000 * $worst}] [$inst getName] [[$inst getMaster] getName] $larger]
        replace_cell [get_cells [$inst getName]] $larger
        incr resized
      }
    }
  }

  set arrival_window 0.05
  set moved 0
  set buffered 0
  dict for {root nets} $leaves {
    if {$root eq ""} { continue }
    foreach net $nets {
      set left {}
      foreach entry [clock_pins_over $net $max_slew] {
        lassign $entry slew iterm
        lassign [$iterm getAvgXY] found pin_x pin_y
        set own_arrival [clock_pin_arrival [clock_net_driver $net]]
        set best ""
        set best_distance [expr {$reach * 1000}]
        foreach other $nets {
          if {$other eq $net} { continue }
          set driver [clock_net_driver $other]
          if {$driver eq "" || [llength [$other getITerms]] - 1 >= $max_loads} { continue }
          if {[clock_net_worst_slew $other] > 0.8 * $max_slew} { continue }
          set arrival [clock_pin_arrival $driver]
          if {$own_arrival eq "" || $arrival eq "" || abs($arrival - $own_arrival) > $arrival_window} { continue }
          lassign [$driver getAvgXY] found driver_x driver_y
          set distance [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
          if {$distance < $best_distance} {
            set best $other
            set best_distance $distance
          }
        }
        if {$best eq ""} {
          lappend left $iterm
          continue
        }
        $iterm disconnect
        $iterm connect $best
        lappend ::clock_slew_nets [$net getName] [$best getName]
        incr moved
        puts [format "clock slew: %s/CLK %.1f ps moved from %s to %s, driver %.0f um away" \
          [[$iterm getInst] getName] [expr {1000 * $slew}] [$net getName] [$best getName] \
          [expr {$best_distance / 1000.0}]]
      }
      if {[llength $left] == 0} { continue }
      set x 0.0
      set y 0.0
      foreach iterm $left {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x / 1000.0 / [llength $left]}]
        set y [expr {$y + $pin_y / 1000.0 / [llength $left]}]
      }
      set buffer [buffer_loads $net $left $buffer_cell $x $y eco_clock_slew]
      incr buffered
      set worst 0.0
      foreach iterm $left { set worst [expr {max($worst, [clock_pin_slew $iterm])}] }
      puts [format "clock slew: %d pins of %s given %s at (%.1f, %.1f), now %.1f ps" \
        [llength $left] [$net getName] [$buffer getName] $x $y [expr {1000 * $worst}]]
    }
  }
  return [list $resized $moved $buffered]
}

# ============================================================================
# Registers on port paths
# ============================================================================

# A register on a port path more than act from its clock's mean arrival at
# the slow corner moves to the nearest leaf of its own tree, under the
# fanout limit and within reach, whose clock lands it within land of the
# mean; a move that does not bring it closer is undone. Where every leaf of its gated tree lies late, as for
# the sequencer's count gates on run 28, which sit behind a delay buffer
# of the tree builder, the gate moves to the net of the free tree within
# twice the reach with the smallest move that lands the register within
# land of the mean. The moved pin is timed on the extraction of its new
# net, without its own wire: on run 28 a gate move estimated at +0.373 ns
# read +0.519 ns at sign-off, so land keeps 0.25 ns of the limit's 0.5 ns.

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
    if {[get_property $pin lib_pin_name] ni {D SCD}} { continue }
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

proc repair_port_register_clocks {limit act land reach max_loads} {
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
    if {abs($offset) <= $act} { continue }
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
      if {abs($estimate) > $land} { continue }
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
        set best_shift ""
        set free_root "port $clock"
        if {![dict exists $leaves $free_root]} { error "no clock nets under $free_root" }
        foreach other [dict get $leaves $free_root] {
          set driver [clock_net_driver $other]
          if {$other eq $tap || $driver eq "" || [llength [$other getITerms]] - 1 >= $max_loads} { continue }
          lassign [$driver getAvgXY] found driver_x driver_y
          if {abs($driver_x - $gate_x) + abs($driver_y - $gate_y) > 2 * $reach * 1000} { continue }
          set estimate [expr {[clock_pin_arrival $driver] + $below - $mean}]
          if {abs($estimate) > $land} { continue }
          # The smallest move that lands the register inside the bound, so
          # that the gated registers' other paths change least: on run 28 a
          # move to the mean, 0.88 ns earlier, left -0.799 ns of hold
          set shift [expr {abs($estimate - $offset)}]
          if {$best_shift eq "" || $shift < $best_shift} {
            set best $other
            set best_shift $shift
          }
        }
        if {$best ne ""} {
          $gate_clock disconnect
          $gate_clock connect $best
          lappend ::clock_slew_nets [$tap getName] [$best getName]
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
      puts [format "port register clock: %s %+.3f ns from the %s mean, no net within %d um lands it within %.2f ns" \
        $name $offset $clock $reach $land]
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
    lappend ::clock_slew_nets [$net getName] [$best getName]
    incr moved
    puts [format "port register clock: %s %+.3f ns from the %s mean, %+.3f ns on %s, %.0f um away" \
      $name $offset $clock $new_offset [$best getName] [expr {$best_distance / 1000.0}]]
  }
  return [list $over $moved]
}

# ============================================================================
# SRAM input slew
# ============================================================================

# A macro input pin whose slew lies within a share of its limit at the slow
# or fast corner gets a buffer halfway between its driver and the pin,
# which halves the wire that each cell drives. On run 28 the pin over the
# limit, the event SRAM's A_DIN[39], is driven by a drive-8 buffer about
# 1.3 mm of Manhattan distance away.
proc repair_macro_input_slew {share buffer_cell} {
  set block [ord::get_db_block]
  set pins [dict create]
  foreach scene {slow fast} {
    set text [sta::redirect_string_begin; report_check_types -max_slew -scenes $scene -max_count 200 -verbose -digits 4; sta::redirect_string_end]
    set found 0
    foreach {all name limit slew} [regexp -all -inline -line {^Pin (\S+) [\^v] \(corner \S+\)\nmax slew\s+([0-9.]+)\nslew\s+([0-9.]+)$} $text] {
      incr found
      if {$limit - $slew > $share * $limit} { continue }
      set iterm [sta::sta_to_db_pin [get_pins $name]]
      if {$iterm eq "NULL" || ![[[$iterm getInst] getMaster] isBlock] || ![$iterm isInputSignal]} { continue }
      dict set pins $name $iterm
    }
    if {$found == 0} { error "no pin read from the $scene corner's slew report" }
  }
  set buffered 0
  dict for {name iterm} $pins {
    set net [$iterm getNet]
    set driver [clock_net_driver $net]
    if {$driver eq ""} { error "$name has no driving cell" }
    lassign [$iterm getAvgXY] found pin_x pin_y
    lassign [$driver getAvgXY] found driver_x driver_y
    set x [expr {($pin_x + $driver_x) / 2000.0}]
    set y [expr {($pin_y + $driver_y) / 2000.0}]
    set before [get_property [get_pins $name] slew_max]
    set buffer [buffer_loads $net [list $iterm] $buffer_cell $x $y eco_macro_slew]
    incr buffered
    puts [format "macro input slew: %s %.4f ns, given %s at (%.1f, %.1f), now %.4f ns" \
      $name $before [$buffer getName] $x $y [get_property [get_pins $name] slew_max]]
  }
  return $buffered
}

# ============================================================================
# Event SRAM read registers
# ============================================================================

# The event SRAM takes its clock from a tap of the free register tree 700 um
# or more away (cts.tcl), and on run 41 no tap arrived early enough: at the
# global route its clock came 1.26 ns after that of the entry registers that
# take its read data, and 30 of those paths missed setup, by up to 0.348 ns.
# The registers sit behind one clock gate, so a delay cell on the gate's
# clock pin clocks them later. Each cell is tried, and the one that leaves
# the best worst slack over the read paths and the registers' own fan-out is
# kept. None is kept if none improves it.
proc worst_setup_through {pins} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay max -through $pins -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc read_register_slack {reads outputs} {
  return [expr {min([worst_setup_through $reads], [worst_setup_through $outputs])}]
}

proc delay_read_registers {sram gate registers cells} {
  set block   [ord::get_db_block]
  set db      [ord::get_db]
  set dbu     [$block getDbUnitsPerMicron]
  set reads   [get_pins $sram/A_DOUT*]
  set outputs [get_pins $registers/Q]
  if {[llength $reads] == 0 || [llength $outputs] == 0} { error "no read path from $sram to $registers" }
  set before [read_register_slack $reads $outputs]

  # The delay cell stands at the gate and drives its clock pin alone. It is
  # made in the database, since insert_buffer's legalizer stopped on a
  # divide by zero outside a placement session.
  set gate_clock [[$block findInst $gate] findITerm CLK]
  set clock      [$gate_clock getNet]
  lassign [$gate_clock getAvgXY] found x y
  set inst    [odb::dbInst_create $block [$db findMaster [lindex $cells 0]] sram_read_delay]
  set delayed [odb::dbNet_create $block sram_read_delayed]
  $delayed setSigType CLOCK
  [$inst findITerm A] connect $clock
  [$inst findITerm X] connect $delayed
  $gate_clock connect $delayed
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED

  set best ""
  set best_slack $before
  foreach cell $cells {
    $inst swapMaster [$db findMaster $cell]
    set trial [read_register_slack $reads $outputs]
    puts [format "event SRAM read registers: %s on %s/CLK, worst slack %+.3f ns" $cell $gate $trial]
    if {$trial > $best_slack} {
      set best $cell
      set best_slack $trial
    }
  }

  if {$best eq ""} {
    $gate_clock connect $clock
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $delayed
    return [format "none, worst slack %+.3f ns" $before]
  }
  $inst swapMaster [$db findMaster $best]
  dict set ::eco_buffer_sites [$inst getName] [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  lappend ::clock_slew_nets [$clock getName] [$delayed getName]
  return [format "%s, worst slack %+.3f ns against %+.3f ns" $best $best_slack $before]
}
