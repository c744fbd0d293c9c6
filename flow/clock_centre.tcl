# ============================================================================
# clock_centre.tcl  Register tree centred on the partitions, leaf splitting
# ============================================================================

# Clock pin of each partition, with its flip-flops' arrival at the slow
# corner: the pin's arrival plus the mean of the view's shortest and
# longest internal clock paths
proc partition_internal_delay {} {
  global abstract_dir
  set channel [open $abstract_dir/sdt_lane_group_slow.lib r]
  set text [read $channel]
  close $channel
  set insertion {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $type;\\s*cell_rise\\(scalar\\) \{\\s*values\\(\"(\[0-9.\]+)\"\\)" $text -> value]} {
      error "no $type in the partition's slow view"
    }
    lappend insertion $value
  }
  return [expr {([lindex $insertion 0] + [lindex $insertion 1]) / 2.0}]
}

# Mean clock arrival of the top's own flip-flops at the slow corner
proc register_arrival {} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match sg13g2_*df* [$master getName]]} { continue }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} { continue }
    lappend arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  }
  if {[llength $arrivals] == 0} { error "no top flip-flop" }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Loads of a buffer's output move to its input net
proc bypass_buffer {inst} {
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} { continue }
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# The tree builder leaves the partitions' flip-flops 0.4 ns ahead of the
# top's at the slow corner (4.07 ns against 3.66 ns on run 16's tree), which
# costs hold on the partitions' outputs and setup on their inputs. The nine
# buffers ahead of the register tree repeat its long wire to the east strip
# and cannot go: without them its latency fell by 0.03 ns a buffer and
# setup lost 0.9 ns. Each partition's clock pin instead gets the delay cell
# that brings its flip-flops closest to the top's mean, if that is closer
# than none.
proc centre_partition_clocks {cells} {
  set internal [partition_internal_delay]
  set registers [register_arrival]
  set added 0
  foreach pin [get_pins u_lane_group*/clk] {
    set name [get_full_name $pin]
    set offset [expr {$registers - [get_property $pin arrival_max_rise] - $internal}]
    set best ""
    set best_offset [expr {abs($offset)}]
    set inst [file dirname $name]
    set net [get_nets -of_objects $pin]
    set buffer [insert_buffer -buffer_cell [lindex $cells 0] -load_pins $pin -net $net \
                  -buffer_name ${inst}_clock_delay -net_name ${inst}_clock_delayed]
    foreach cell $cells {
      replace_cell $buffer $cell
      estimate_parasitics -placement
      set trial [expr {$registers - [get_property $pin arrival_max_rise] - $internal}]
      if {abs($trial) < $best_offset} {
        set best $cell
        set best_offset [expr {abs($trial)}]
      }
    }
    if {$best eq ""} {
      bypass_buffer [sta::sta_to_db_inst $buffer]
      puts [format "%s: flip-flops %+.3f ns from the top's mean, no delay" $inst [expr {-$offset}]]
    } else {
      replace_cell $buffer $best
      incr added
      puts [format "%s: flip-flops %+.3f ns from the top's mean, %+.3f ns with %s" $inst [expr {-$offset}] \
        [expr {-$best_offset}] $best]
    }
    estimate_parasitics -placement
  }
  return $added
}

# Every clock net that a cell drives keeps eight loads at most, the kit's
# fanout limit, and its loads within the clock slew limit. A net over the
# slew limit alone first gets a larger driver. A net still over either
# gets a buffer for each group of its loads, grouped by height along the
# strip, placed at the group's centre, so that all its loads gain one stage.
# A gap of more than max_gap in height starts a new group: equal groups by
# count put one split buffer between three ts_out registers and others 950
# um to their south (run 20), which read 660 ps of clock slew at sign-off.
proc split_clock_loads {buffer_cell max_loads max_slew max_gap} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set split 0
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} { continue }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
    }
    if {$driver eq "" || [llength [$net getBTerms]] > 0 || [llength $loads] < 2} { continue }
    set worst 0.0
    foreach iterm $loads {
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin ne ""} { set worst [expr {max($worst, [get_property $pin slew_max])}] }
    }
    if {[llength $loads] <= $max_loads && $worst <= $max_slew} { continue }
    lappend nets [list $net $loads $driver]
  }

  # A net within the fanout limit whose slew alone is over gets a larger
  # driver first, which adds no stage to its branch. Split so, three nets
  # in a row put about 0.9 ns of split buffers on run 23's path to the
  # register bridge's access clock gate, whose registers were then clocked
  # 1.44 ns after the leaf that captured their data.
  set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set kept {}
  set resized 0
  foreach entry $nets {
    lassign $entry net loads driver
    set inst [$driver getInst]
    set index [lsearch -exact $sizes [[$inst getMaster] getName]]
    if {[llength $loads] > $max_loads || $index < 0} {
      lappend kept $entry
      continue
    }
    set worst [expr {$max_slew + 1.0}]
    while {$worst > $max_slew && $index < [llength $sizes] - 1} {
      replace_cell [get_cells [$inst getName]] [lindex $sizes [incr index]]
      incr resized
      estimate_parasitics -placement
      set worst 0.0
      foreach iterm $loads {
        set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {$pin ne ""} { set worst [expr {max($worst, [get_property $pin slew_max])}] }
      }
    }
    if {$worst > $max_slew} { lappend kept $entry }
  }
  puts "clock nets over the slew limit: drivers resized $resized times, [expr {[llength $nets] - [llength $kept]}] nets mended so"
  set nets $kept

  foreach entry $nets {
    lassign $entry net loads driver
    set groups [expr {max(2, int(ceil([llength $loads] / double($max_loads))))}]
    set placed {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      lappend placed [list $iterm $x $y]
    }
    set placed [lsort -integer -index 2 $placed]
    set size [expr {int(ceil([llength $placed] / double($groups)))}]
    set dbu [$block getDbUnitsPerMicron]
    set groups {}
    set group {}
    foreach item $placed {
      if {[llength $group] > 0 && ([llength $group] >= $size
          || [lindex $item 2] - [lindex $group end 2] > $max_gap * $dbu)} {
        lappend groups $group
        set group {}
      }
      lappend group $item
    }
    lappend groups $group
    foreach group $groups {
      set x 0
      set y 0
      foreach item $group {
        incr x [lindex $item 1]
        incr y [lindex $item 2]
      }
      set name clock_split_[incr split]
      set buffer [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block ${name}_net]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $output
      }
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
    }
  }
  puts "clock nets split: [llength $nets], buffers added: $split"
  return $split
}

# ============================================================================
# Gated trees on their own taps
# ============================================================================

# Register clock pins below a net, through buffers and delay cells
proc tree_register_pins {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_s?df} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins [get_pins [$inst getName]/CLK]
      } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        set output [$inst findITerm X]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
  return [expr {$sum / [llength $pins]}]
}

# The tree builder balances each clock gate's tree against the free register
# tree only coarsely, and leaf splitting adds stages after it: on run 23 the
# register bridge's access clock gate clocked its registers 1.44 ns after the
# leaf that captured their data (setup -0.739 ns at sign-off), and on run
# 25's first tree the bridge's response gate clocked the read-data register
# of s_axi_rdata[26] 0.65 ns after the clk mean (runs record 3.43). A gate
# whose registers' mean lies further than the limit from the top's register
# mean moves its clock pin to the net of the free trees within reach, under
# the fanout limit, that brings them nearest the mean, by trial of the best
# few by estimate; a move that brings them no nearer is undone.
proc retap_clock_gates {limit reach max_loads trials} {
  set block [ord::get_db_block]
  set registers [register_arrival]
  set taps {}
  foreach net [$block getNets] {
    if {![regexp {^clknet_(leaf_)?[0-9_]+clk(_regs)?$} [$net getName]]} { continue }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver ne ""} { lappend taps [list $net $driver] }
  }
  set moved 0
  set over 0
  foreach inst [$block getInsts] {
    set gated [$inst findITerm GCLK]
    if {$gated eq "NULL" || [$gated getNet] eq "NULL"} { continue }
    set pins [tree_register_pins [$gated getNet]]
    if {[llength $pins] == 0} { continue }
    set offset [expr {[mean_arrival $pins] - $registers}]
    if {abs($offset) <= $limit} { continue }
    incr over
    set clock_pin [$inst findITerm CLK]
    set own [$clock_pin getNet]
    set gate_pin [get_pins [$inst getName]/CLK]
    # Arrival at the gate less its tap's driver output: the wire to the gate
    set own_driver ""
    foreach iterm [$own getITerms] {
      if {[$iterm isOutputSignal]} { set own_driver $iterm }
    }
    if {$own_driver eq ""} { continue }
    set wire [expr {[get_property $gate_pin arrival_max_rise] - [get_property \
      [get_pins [[$own_driver getInst] getName]/[[$own_driver getMTerm] getName]] arrival_max_rise]}]
    lassign [$clock_pin getAvgXY] found pin_x pin_y
    set candidates {}
    foreach tap $taps {
      lassign $tap net driver
      if {$net eq $own || [llength [$net getITerms]] > $max_loads} { continue }
      lassign [$driver getAvgXY] found driver_x driver_y
      if {abs($driver_x - $pin_x) + abs($driver_y - $pin_y) > $reach * 1000} { continue }
      set output [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
      set estimate [expr {[get_property $output arrival_max_rise] + $wire \
        - [get_property $gate_pin arrival_max_rise] + $offset}]
      lappend candidates [list [expr {abs($estimate)}] $net]
    }
    set best $own
    set best_offset $offset
    foreach candidate [lrange [lsort -real -index 0 $candidates] 0 [expr {$trials - 1}]] {
      set net [lindex $candidate 1]
      $clock_pin disconnect
      $clock_pin connect $net
      estimate_parasitics -placement
      set trial [expr {[mean_arrival $pins] - $registers}]
      if {abs($trial) < abs($best_offset)} {
        set best $net
        set best_offset $trial
      }
    }
    $clock_pin disconnect
    $clock_pin connect $best
    if {$best ne $own} {
      incr moved
      # A tap left without a load goes, with its buffer
      if {[llength [$own getITerms]] == 1 && [regexp {^sg13g2_buf} [[[$own_driver getInst] getMaster] getName]]} {
        puts "clock gate [$inst getName]: [$own getName] removed with its buffer"
        odb::dbInst_destroy [$own_driver getInst]
        odb::dbNet_destroy $own
        set taps [lsearch -all -inline -not -index 0 $taps $own]
      }
    }
    estimate_parasitics -placement
    puts [format "clock gate %s: registers %+.3f ns from the mean on %s, %+.3f ns on %s" [$inst getName] \
      $offset [$own getName] $best_offset [$best getName]]
  }
  return [list $over $moved]
}
