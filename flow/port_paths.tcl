# ============================================================================
# port_paths.tcl  The top's port budgets on the delays that it times with,
#                 and the load on the partitions' output pins
# ============================================================================

# ============================================================================
# Port budgets
# ============================================================================

# The top's port budgets count from the register nearest its clock's mean
# arrival (at_mean_arrival in the interface constraints), and the register
# is chosen when the constraints are read. open_stage reads them before
# any parasitics are loaded, so on a built tree the choice was made on
# cell delays alone. On run 29's final database that gave
# u_sequencer/cfg_rdata[0], 0.23 ns earlier on the extraction than the
# register that sign-off chose: the flow read scan_out[7] at -0.437 ns and
# u_lane_group1/scan_in[1] at +0.121 ns, where sign-off read -0.211 ns and
# -0.050 ns, and with the constraints read again after the extraction the
# flow read -0.206 ns and -0.109 ns (runs record 3.47). The constraints are
# read again once the stage's parasitics are loaded; the caller then
# estimates again where it works on estimates.
proc rebase_port_budgets {} {
  apply_setup
  if {[array exists ::clock_arrival::chosen]} {
    foreach key [lsort [array names ::clock_arrival::chosen]] {
      puts "port budget reference: $key"
    }
  }
}

# ============================================================================
# Partition output loads
# ============================================================================

# The partition is closed with 20 fF on every output pin (the
# specification's port rules), and its output pins are driven by buffers
# of drive 1. On run 29's final database 374 of the 456 partition output
# pins drove more than 20 fF and up to 249 fF, through the strip to
# registers and buffers as far as 1.2 mm away; u_lane_group1/scan_out[3]
# drove 213 fF at 1.34 ns of slew, which took 0.70 ns of its scan_out[7]
# path's miss (runs record 3.47). The partition's view carries no
# capacitance limit on its pins, so neither repair nor sign-off sees these.
#
# Each partition output pin that drives more than max_load gets a buffer
# just outside the partition beside the pin, which takes every other load
# of its net. The scope is "all", or a list of path ends, whose worst
# paths give the pins looked at. Returns the number of buffers added.
proc buffer_partition_outputs {max_load cell scope} {
  global partitions
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # A pin's buffer stands 20 um outside the partition's edge. Placed 4 um
  # outside, beside the pins' own escape routes, its ECO reroute sat in
  # one worker's maze search for over 20 minutes, twice (runs record 3.47)
  set offset [expr {round(20.0 * $dbu)}]

  set candidates {}
  if {$scope eq "all"} {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ni $partitions} { continue }
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend candidates $iterm }
      }
    }
  } else {
    set seen [dict create]
    foreach end $scope {
      foreach ref [[$end path] pins] {
        set iterm [sta::sta_to_db_pin $ref]
        if {$iterm eq "NULL" || ![$iterm isOutputSignal]} { continue }
        if {[[[$iterm getInst] getMaster] getName] ni $partitions} { continue }
        set key [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        if {[dict exists $seen $key]} { continue }
        dict set seen $key 1
        lappend candidates $iterm
      }
    }
  }

  set added 0
  foreach iterm $candidates {
    set inst [$iterm getInst]
    set name [$inst getName]/[[$iterm getMTerm] getName]
    set pin [get_pins $name]
    set net [$iterm getNet]
    set load [sta::Net_capacitance [get_nets [$net getName]] [sta::cmd_scene] max]
    if {$load <= $max_load} { continue }
    if {[llength [$net getBTerms]] > 0} { error "$name drives a top port directly" }
    set loads {}
    foreach other [$net getITerms] {
      if {$other ne $iterm && [$other isInputSignal]} { lappend loads $other }
    }
    if {[llength $loads] == 0} { continue }

    # A pin whose only load is its own buffer from an earlier pass is left
    # alone: that buffer's input and 20 um of wire already exceed the limit.
    set own_buffer 1
    foreach other $loads {
      if {![string match partition_out* [[$other getInst] getName]]} { set own_buffer 0 }
    }
    if {$own_buffer} { continue }

    # The site just outside the partition's edge nearest to the pin
    lassign [$iterm getAvgXY] found x y
    if {!$found} { error "$name has no pin shape" }
    set box [$inst getBBox]
    set gaps [list [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east \
                   [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north]
    set side [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
    switch $side {
      west  { set x [expr {[$box xMin] - $offset}] }
      east  { set x [expr {[$box xMax] + $offset}] }
      south { set y [expr {[$box yMin] - $offset}] }
      north { set y [expr {[$box yMax] + $offset}] }
    }
    set pins {}
    foreach other $loads { lappend pins [get_pins [[$other getInst] getName]/[[$other getMTerm] getName]] }
    insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -load_pins $pins \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name partition_out -net_name partition_out_net
    set buffer ""
    foreach other [[[lindex $loads 0] getNet] getITerms] {
      if {[$other isOutputSignal]} { set buffer [$other getInst] }
    }
    if {$buffer eq "" || [[$buffer getMaster] getName] ne $cell || [[lindex $loads 0] getNet] eq $net} {
      error "insert_buffer gave $name no $cell"
    }
    set ::eco_buffer_sites [expr {[info exists ::eco_buffer_sites] ? $::eco_buffer_sites : [dict create]}]
    dict set ::eco_buffer_sites [$buffer getName] [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr added
    puts [format "partition output %s drove %.1f fF: %s on the %s side for %d loads" \
      $name [expr {1e15 * $load}] [$buffer getName] $side [llength $loads]]
  }
  return $added
}

# ============================================================================
# Slew and capacitance after a reroute
# ============================================================================

# The ECO's detailed route rips up and reroutes nets near its new cells,
# untouched ones too, and a long strip net can come back much longer. On
# run 30 the second pass's route took the test-mode net of
# g_row_reset[1].u_row_reset from 0.317 pF to 0.531 pF, and its drive-4
# buffer then gave 2.593 ns of slew against 2.507 ns at sign-off (runs
# record 3.47). The driver of each net with a pin over its slew or
# capacitance limit on this extraction, when it is a buffer or inverter,
# grows one drive step. Returns the number of cells resized.
# The pins over their slew or capacitance limit on this extraction, read
# from the timer's report
proc electrical_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -digits 4
  set text [sta::redirect_string_end]
  set iterms {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^(max slew|max capacitance|Pin +Limit|-+$)} $line]} { continue }
    if {![regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)$} $line -> name]} {
      error "cannot read the electrical report line: $line"
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { error "no pin $name in the electrical report" }
    lappend iterms [sta::sta_to_db_pin $pin]
  }
  return $iterms
}

proc upsize_electrical_drivers {} {
  set drivers [dict create]
  foreach iterm [electrical_violators] {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { error "$name: its net [$net getName] has no driving cell" }
    dict set drivers [[$driver getInst] getName] $name
  }
  set resized 0
  dict for {inst_name pin_name} $drivers {
    set inst [[ord::get_db_block] findInst $inst_name]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_(\d+)$} $master -> kind drive] || $drive >= 16} {
      puts "electrical: $pin_name over its limit, driver $inst_name ($master) left as it is"
      continue
    }
    set cell sg13g2_${kind}_[expr {2 * $drive}]
    replace_cell [get_cells $inst_name] $cell
    incr resized
    puts "electrical: $pin_name over its limit, driver $inst_name from $master to $cell"
  }
  return $resized
}

# Drivers of macro inputs whose slew at the slow corner comes within a share
# of the pin's limit are resized to the next drive, round by round, up to
# max_drive. On partition run 43 one drive-1 buffer took the enables of both
# history SRAMs, 620 um apart, and their diodes to 0.841 ns on the flow's
# extraction against 0.595 ns; sign-off's maximum RC reads about 7% more.
proc upsize_macro_input_drivers {share max_drive} {
  set resized 0
  for {set round 0} {$round < 4} {incr round} {
    set text [sta::redirect_string_begin; report_check_types -max_slew -scenes slow -max_count 200 -verbose -digits 4; sta::redirect_string_end]
    set found 0
    set drivers [dict create]
    foreach {all name limit slew} [regexp -all -inline -line {^Pin (\S+) [\^v] \(corner \S+\)\nmax slew\s+([0-9.]+)\nslew\s+([0-9.]+)$} $text] {
      incr found
      if {$limit - $slew > $share * $limit} { continue }
      set iterm [sta::sta_to_db_pin [get_pins $name]]
      if {$iterm eq "NULL" || ![[[$iterm getInst] getMaster] isBlock] || ![$iterm isInputSignal]} { continue }
      set driver ""
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} { set driver $other }
      }
      if {$driver eq ""} { error "$name: its net has no driving cell" }
      dict set drivers [[$driver getInst] getName] [list $name $slew $limit]
    }
    if {$found == 0} { error "no pin read from the slow corner's slew report" }
    set round_resized 0
    dict for {inst_name pin} $drivers {
      set inst [[ord::get_db_block] findInst $inst_name]
      set master [[$inst getMaster] getName]
      if {![regexp {^sg13g2_(buf|inv)_(\d+)$} $master -> kind drive] || 2 * $drive > $max_drive} {
        puts [format "macro input slew: %s %s ns against %s ns, driver %s (%s) left as it is" {*}$pin $inst_name $master]
        continue
      }
      set cell sg13g2_${kind}_[expr {2 * $drive}]
      replace_cell [get_cells $inst_name] $cell
      incr round_resized
      puts [format "macro input slew: %s %s ns against %s ns, driver %s from %s to %s" {*}$pin $inst_name $master $cell]
    }
    incr resized $round_resized
    if {$round_resized == 0} { break }
  }
  return $resized
}

# ============================================================================
# Hold gates on setup paths
# ============================================================================

# Hold repair at the global route puts delay gates where the estimate gave
# too little hold. On run 41's extraction one such gate, 0.676 ns at the
# slow corner, sat on the output of u_reg_bridge/access_address[4] ahead
# of the 1.9 mm net to the bridge's decode, whose paths missed setup by up
# to 0.864 ns, while the extraction gave the hold path through it +0.734 ns
# at the fast corner. A delay gate on a path that misses setup goes when the
# hold slack through it, less its own delay, keeps more than keep at every
# scene. The gate's delay and the hold slack are read from the worst hold
# path through its output at each scene. Its loads move to its input net
# (clock_centre.tcl, bypass_buffer). Returns the gates removed.
proc hold_gate_margin {name scene} {
  sta::redirect_string_begin
  report_checks -path_delay min -through [get_pins $name/X] -scenes $scene -format full -digits 4
  set text [sta::redirect_string_end]
  set delay ""
  set slack ""
  foreach line [split $text "\n"] {
    if {[string first " $name/X (" $line] >= 0} { set delay [lindex $line 0] }
    if {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> value]} { set slack $value }
  }
  if {$delay eq "" || $slack eq ""} { error "no hold path through $name/X at $scene" }
  return [expr {$slack - $delay}]
}

proc remove_hold_gates {keep scenes} {
  set candidates [dict create]
  foreach end [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1000 \
                 -endpoint_path_count 1 -slack_max 0.0] {
    foreach ref [[$end path] pins] {
      set iterm [sta::sta_to_db_pin $ref]
      if {$iterm eq "NULL" || ![$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      if {![string match sg13g2_dlygate* [[$inst getMaster] getName]]} { continue }
      # Only gates of hold repair: the clock repairs' delay cells drive clocks
      if {[[$iterm getNet] getSigType] eq "CLOCK"} { continue }
      dict set candidates [$inst getName] $inst
    }
  }
  set removed 0
  dict for {name inst} $candidates {
    set margins {}
    foreach scene $scenes { lappend margins [hold_gate_margin $name $scene] }
    set least [tcl::mathfunc::min {*}$margins]
    if {$least <= $keep} {
      puts [format "hold gate %s kept, hold slack less its delay %+.3f ns" $name $least]
      continue
    }
    set input [[$inst findITerm A] getNet]
    bypass_buffer $inst
    lappend ::clock_slew_nets [$input getName]
    incr removed
    puts [format "hold gate %s removed, hold slack less its delay %+.3f ns" $name $least]
  }
  return $removed
}

# ============================================================================
# Repeaters on long nets of setup paths
# ============================================================================

# The bridge's access registers sit beside the AXI4-Lite slave and its
# decode beside the partitions, 1.9 mm to the south in the top's strip. On
# run 41's extraction the drive-8 buffers after access_address[2] and [4]
# drove 0.6 to 0.7 pF of such wire, with 1.0 to 1.9 ns from the driver to
# the decode's gates, which sizing cannot shorten. A net on a path that
# misses setup (setup_miss_loads), or the net of a pin over its slew limit
# after a reroute (electrical_violators), whose driver, a standard cell,
# lies more than min_span from one of those loads gets a repeater halfway
# between the driver and the centre of the loads beyond 0.6 of that
# distance, which then drive those loads: two halves of a wire have half
# its RC delay. A site inside a macro or partition moves just beyond its
# nearest edge. Returns the repeaters added.
proc setup_miss_loads {} {
  set iterms {}
  foreach end [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1000 \
                 -endpoint_path_count 1 -slack_max 0.0] {
    foreach ref [[$end path] pins] {
      set iterm [sta::sta_to_db_pin $ref]
      if {$iterm ne "NULL"} { lappend iterms $iterm }
    }
  }
  return $iterms
}

proc repeat_long_nets {min_span cell loads} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
  }
  # The farthest of the given loads on each net
  set nets [dict create]
  foreach iterm $loads {
    if {![$iterm isInputSignal]} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0} { continue }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { continue }
    if {[[[$driver getInst] getMaster] isBlock]} { continue }
    lassign [$driver getAvgXY] found dx dy
    lassign [$iterm getAvgXY] found lx ly
    set span [expr {(abs($lx - $dx) + abs($ly - $dy)) / double($dbu)}]
    if {$span <= $min_span} { continue }
    set key [$net getName]
    if {![dict exists $nets $key] || [lindex [dict get $nets $key] 1] < $span} {
      dict set nets $key [list $driver $span]
    }
  }
  set added 0
  dict for {name entry} $nets {
    lassign $entry driver span
    set net [$block findNet $name]
    lassign [$driver getAvgXY] found dx dy
    set far {}
    set sx 0.0
    set sy 0.0
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver || ![$iterm isInputSignal]} { continue }
      lassign [$iterm getAvgXY] found lx ly
      if {(abs($lx - $dx) + abs($ly - $dy)) / double($dbu) > 0.6 * $span} {
        lappend far $iterm
        set sx [expr {$sx + $lx}]
        set sy [expr {$sy + $ly}]
      }
    }
    set x [expr {round(($dx + $sx / [llength $far]) / 2.0)}]
    set y [expr {round(($dy + $sy / [llength $far]) / 2.0)}]
    # A site inside a macro or partition moves 10 um beyond its nearest edge
    set clear [expr {round(10.0 * $dbu)}]
    foreach box $macros {
      if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} { continue }
      set edges [list [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east \
                      [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north]
      switch [lindex [lsort -integer -stride 2 -index 0 $edges] 1] {
        west  { set x [expr {[$box xMin] - $clear}] }
        east  { set x [expr {[$box xMax] + $clear}] }
        south { set y [expr {[$box yMin] - $clear}] }
        north { set y [expr {[$box yMax] + $clear}] }
      }
      break
    }
    set inside 0
    foreach box $macros {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { set inside 1 }
    }
    if {$inside} {
      puts [format "long net %s: %.0f um, its halfway site lies in a macro, left alone" $name $span]
      continue
    }
    set pins {}
    foreach iterm $far { lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] }
    set site [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    insert_buffer -buffer_cell $cell -net [get_nets $name] -load_pins $pins -location $site \
      -buffer_name long_net_repeater -net_name long_net_repeated
    set buffer ""
    foreach other [[[lindex $far 0] getNet] getITerms] {
      if {[$other isOutputSignal]} { set buffer [$other getInst] }
    }
    if {$buffer eq "" || [[$buffer getMaster] getName] ne $cell || [[lindex $far 0] getNet] eq $net} {
      error "insert_buffer gave $name no $cell"
    }
    dict set ::eco_buffer_sites [$buffer getName] $site
    incr added
    puts [format "long net %s: %.0f um from %s, %s at (%.1f, %.1f) for %d loads" $name $span \
      [[$driver getInst] getName] [$buffer getName] {*}$site [llength $far]]
  }
  return $added
}
