# ============================================================================
# eco.tcl  Setup and hold repair on the routed database
# ============================================================================

source flow/common.tcl
# The top's clock slew limit is judged at the typical corner, so the top's
# ECO loads that corner too
if {$level eq "sdt_top"} {
  dict set corners typ {stdcell typ_1p20V_25C sram typ_1p20V_25C}
}
# The stage runs once on the detailed route, and at the top twice more,
# each time on the last pass's result with that result's extraction
# (Makefile, eco_rule)
set eco_in  [expr {[info exists ::env(ECO_IN)]  ? $::env(ECO_IN)  : "11_detail_route"}]
set eco_out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "11_eco"}]
set first_pass [expr {$eco_in eq "11_detail_route"}]
open_stage $eco_in

set ::clock_tree_built 1
apply_setup

read_extraction $build_dir/$eco_in.spef
# At the top the port budgets count from the register nearest the mean on
# this extraction, as at sign-off (port_paths.tcl)
if {$level eq "sdt_top"} {
  source flow/port_paths.tcl
  rebase_port_budgets
}
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3

# The later passes measure the port registers' clocks on the last pass's
# extraction, as sign-off does, and route and measure each move before the
# repairs below (port_clocks.tcl)
if {$level eq "sdt_top" && !$first_pass} {
  source flow/clock_slew.tcl
  source flow/port_clocks.tcl
  repair_routed_port_clocks $eco_out
  report_worst_slack -min -digits 3
  report_worst_slack -max -digits 3
}

# ============================================================================
# Setup and hold repair
# ============================================================================

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
# Each net's pins, with each cell's identity, place and orientation, so
# that a net whose pins changed on cells that kept their names and places
# is routed again too
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [$inst getId] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set pins_before [$net getName] [net_pins $net] }
}

# Both levels route their ECO incrementally in this session
global_route -start_incremental

# At the top, the clock pins over the slew limit, the registers on port
# paths far from their clock's mean and the SRAM inputs near their slew
# limit are mended first, so that setup and hold repair see the final
# clocks (clock_slew.tcl)
if {$level eq "sdt_top" && $first_pass} {
  # The bridge's crossings are found before any edit, since after netlist
  # edits the timer's path queries crashed (clock_match.tcl); the ECO
  # reports the bridge skew before and after its clock repairs
  source flow/clock_match.tcl
  set ::bridge_pairs [bridge_crossings]
  lassign [bridge_skew] worst pair centre crossings
  puts [format "bridge before the ECO: %d crossings, worst skew %.3f ns (%s to %s), clk less aclk centre %.3f ns" \
    $crossings $worst {*}$pair $centre]

  source flow/clock_slew.tcl
  puts "partition clock drivers resized: [sharpen_partition_clocks sg13g2_buf_8]"
  lassign [repair_clock_slew 0.140 150 8 sg13g2_buf_8] resized moved buffered
  puts "clock slew repair: $resized leaf buffers resized, $moved pins moved, $buffered buffers added"
  lassign [repair_port_register_clocks 0.5 0.46 0.25 200 8] over moved
  puts "port register clocks: $over registers over 0.46 ns from their mean, $moved moved"
  puts "macro input slew repair: [repair_macro_input_slew 0.05 sg13g2_buf_8] buffers added"
  puts "event SRAM read registers delayed: [delay_read_registers u_event_log/u_sram/u_macro \
    u_event_log/u_entry_gate/u_cell u_event_log/entry* {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}]"
  lassign [bridge_skew] worst pair centre crossings
  puts [format "bridge after the clock repairs: worst skew %.3f ns (%s to %s), clk less aclk centre %.3f ns" $worst {*}$pair $centre]
  report_worst_slack -min -digits 3
  report_worst_slack -max -digits 3
}

# Sign-off's extraction gave the partition's reset recovery path 0.13 ns
# less than this one in run 13, so setup is repaired to that margin here.
# Besides its clock repairs, the top's ECO only resizes for setup and adds
# hold buffers, so that it touches a few hundred nets. Its earlier
# rebuffering and electrical repair put small buffers on long strip nets,
# and its pin swaps crashed the global router (runs record 3.43); on run
# 28 sizing alone took the extraction from -0.295 ns to +0.056 ns and hold
# from -0.038 ns to +0.024 ns, with 13 resized cells and 29 hold buffers
# (runs record 3.44). Hold is repaired to 0.05 ns, since a rerouted pin
# read 0.047 ns less at sign-off than on the pass's estimate (record 3.46).
if {$level eq "sdt_top"} {
  # After the first pass, pins that the last reroute took over their slew
  # or capacitance limit get a stronger driver (port_paths.tcl); the first
  # pass mends the SRAM inputs above instead
  if {!$first_pass} {
    puts "electrical drivers resized: [upsize_electrical_drivers]"
  }
  # A delay gate of hold repair on a path that misses setup goes where the
  # extraction leaves it hold to spare (port_paths.tcl)
  source flow/clock_centre.tcl
  puts "hold gates removed from setup paths: [remove_hold_gates 0.10 {slow typ fast}]"
  # A net of a pin over its slew limit that spans more than 1 mm gets a
  # repeater halfway (port_paths.tcl). Nets of paths that miss setup get
  # none: their reroutes detour through the strip, and on top run 44's
  # routed database the first pass read -1.225 ns with them and -0.516 ns
  # without (runs record 3.59); setup_miss_loads stays for such a trial.
  puts "long net repeaters for slew: [repeat_long_nets 1000 sg13g2_buf_8 [electrical_violators]]"
  # A partition output pin on a path within 0.15 ns of setup that drives
  # more than the partition's 20 fF gets a buffer beside it (port_paths.tcl);
  # sizing cannot strengthen a partition's pin
  set near [find_timing_paths -path_delay max -sort_by_slack -group_path_count 200 \
              -endpoint_path_count 1 -slack_max [expr {$setup_margin(route) + 0.10}]]
  puts "setup endpoints within [expr {$setup_margin(route) + 0.10}] ns: [llength $near]"
  puts "partition output buffers: [buffer_partition_outputs 20e-15 sg13g2_buf_8 $near]"
  # The second pass may also buffer: on run 29 its misses after the first
  # pass were port paths through long strip nets, one driven by a
  # partition's output pin, which sizing cannot strengthen, and sizing the
  # buffer at the net's far end only added load to that pin (record 3.46)
  set sequence [expr {$first_pass ? "sizeup" : "sizeup,buffer"}]
  # A buffer move stops the repair where a net's routes from the last pass
  # do not reach all its pins (RSZ-0074 on a trigger counter net in the
  # third pass on top run 43's routed database, runs record 3.59); the pass
  # then repairs by sizing alone.
  if {[catch {repair_timing -setup -setup_margin $setup_margin(route) -sequence $sequence} message]} {
    puts "setup repair by $sequence stopped: $message"
    repair_timing -setup -setup_margin $setup_margin(route) -sequence sizeup
  }
  # The endpoints that hold repair starts from, since the clock repairs
  # above move some registers' clocks
  report_checks -path_delay min -group_path_count 60 -endpoint_path_count 1 -format end -digits 3
  # Hold buffers of drive 1 on long strip nets broke the slew and
  # capacitance limits after the clock repairs (a drive-1 buffer driving
  # 313 fF to another 1.1 mm away at the event SRAM's input), so the ECO's
  # hold repair takes the delay gates, as the earlier stages do, and no
  # drive-1 buffer (common.tcl, repair_hold)
  set_dont_use sg13g2_buf_1
  repair_hold 0.05 -max_buffer_percent 2
  unset_dont_use sg13g2_buf_1
  report_check_types -max_slew -max_capacitance -violators -digits 3
} else {
  # SRAM inputs near their slew limit get stronger drivers first, since
  # the partition's diodes at the SRAM inputs add their load and branches
  # (port_paths.tcl)
  source flow/port_paths.tcl
  puts "macro input drivers resized: [upsize_macro_input_drivers 0.10 16]"
  repair_timing -setup -setup_margin 0.15 -sequence "sizeup,swap,buffer"
  repair_hold $hold_margin(route)
}
# The top's padding gives each routed cell a free site on each side. Kept in
# the ECO, it moved neighbours of every new cell (7,222 um in all on run 16)
# and its reroute started at 36,885 violations on 2,212 nets. New cells take
# the free sites instead, so that fewer routed cells move.
set_placement_padding -global -left 0 -right 0
# At the top only the new and resized cells move (legalize.tcl). Left
# free, the legalizer shifted routed neighbours, clock buffers among them,
# whose nets the pass then routed again: top run 43's second pass moved a
# split buffer of the access clock by 11 um, and the reroute of its leaf
# put 0.69 ns on the access address registers' clock (runs record 3.59).
# The partition's ECO keeps the call of its signed-off database.
if {$level eq "sdt_top"} {
  source flow/legalize.tcl
  legalize_changed $before
} else {
  detailed_placement
}
check_placement -verbose

# Cells that legalization moved far, named, since a cell far from where a
# repair put it lengthens the nets that it was meant to shorten
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} { continue }
  lassign [lindex [dict get $before $name] 0] x y
  lassign [$inst getLocation] new_x new_y
  set moved [expr {(abs($new_x - $x) + abs($new_y - $y)) / 1000.0}]
  if {$moved > 50} { puts [format "ECO placement: %s moved %.1f um" $name $moved] }
}
if {[info exists ::eco_buffer_sites]} {
  dict for {name site} $::eco_buffer_sites {
    lassign [[$block findInst $name] getLocation] new_x new_y
    puts [format "ECO placement: %s placed %.1f um from its site" $name \
      [expr {abs($new_x / 1000.0 - [lindex $site 0]) + abs($new_y / 1000.0 - [lindex $site 1])}]]
  }
}

# Nets of new or moved cells lose their wires and are routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
# Clock pins that moved between nets leave their cells in place
if {[info exists ::clock_slew_nets]} {
  foreach name $::clock_slew_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set touched $name $net }
  }
}
# So does a repair that reconnects pins and then stops: on top run 45 the
# third pass's buffer move stopped with RSZ-0074, the pass found no cell
# moved or resized and routed no net, and sign-off found 18 bridge nets
# open, among them nets whose pins the pass had swapped (runs record 3.59)
set reconnected 0
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  set name [$net getName]
  if {[dict exists $touched $name]} { continue }
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
    incr reconnected
  }
}
puts "ECO nets whose pins changed on unmoved cells: $reconnected"
puts "ECO nets with new or moved pins: [dict size $touched]"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
# Without -allow_congestion the incremental global route also takes every
# net whose detailed wires cross a gcell that the ECO's nets overflow and
# routes it again, which destroys those wires too: on run 42's top, 469
# nets beyond the 333 touched lost their wires, the first reroute
# iteration began at 15,902 violations, and run 41's first pass took over
# five hours. With it, only the touched nets lose their wires (333 of 333
# on run 42), and the detailed route mends the guides' overflow (140
# gcell edges) (runs record 3.57). The partition's ECO keeps the call of
# its signed-off database.
set congestion [expr {$level eq "sdt_top" ? "-allow_congestion" : ""}]
global_route -end_incremental {*}$congestion

# A pass that changed nothing leaves the routing as it was
set drc_report $build_dir/reports/${eco_out}_drc.rpt
set antenna_report $build_dir/reports/${eco_out}_antenna.rpt
if {[dict size $touched] > 0} {
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
}

# Rerouted nets can break an antenna rule again, and each repair reroutes
# some: on run 28 the ECO's second detailed route left 2 nets over the
# ratio, which sign-off failed (runs record 3.46). Up to three rounds, and
# the stage fails on any net left.
set antenna_nets [check_antennas -report_file $antenna_report]
for {set round 0} {$round < 3 && $antenna_nets > 0} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10 {*}$congestion
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  set antenna_nets [check_antennas -report_file $antenna_report]
  puts "ECO antenna round $round: $antenna_nets nets over the ratio"
}
if {$antenna_nets > 0} { error "$antenna_nets nets break an antenna rule after the ECO's repairs" }

global_connect
check_stage legal
save_stage $eco_out
