# ============================================================================
# cts.tcl  Clock trees, then setup and hold repair
# ============================================================================

source flow/common.tcl
source flow/buffer_chains.tcl
open_stage 7_detail_place
estimate_parasitics -placement

set block [ord::get_db_block]

# ============================================================================
# SRAM clock pins off the tree
# ============================================================================

# The tree builder puts SRAM clock pins on a macro tree of their own, which
# clocks them far ahead of the registers around them. They are taken off the
# clock net here and hung on a register leaf after the tree is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $srams} { continue }
  foreach pin_name {A_CLK B_CLK CLK} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { continue }
    lappend sram_clock_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "SRAM clock pins taken off the tree: [llength $sram_clock_pins]"

# ============================================================================
# Clock tree
# ============================================================================

# The kit's fanout limit of 8 binds clock nets too, so leaf clusters hold
# eight sinks at most and the root is buffered every 100 um.
set clock_buffers [read_list $tech_dir/clock_cells.txt]
set clock_buffers [lsearch -all -inline -not $clock_buffers sg13g2_slgcp_1]

# The tree builder puts the root buffer at every branch point of each
# clock net's H-tree, and the top has 330 gated clock nets: with
# sg13g2_buf_16 there, run 15 had 1,744 of them (79,108 um2), a fifth of
# the densest 40 um bins of the east strip. The branch points drive two
# loads each, so the top's trees are built of sg13g2_buf_4 and
# sg13g2_buf_8 (24,970 um2 on run 15's placement, with no slew or
# capacitance miss). Clock gates count as macro sinks, which the builder
# clustered four at a time over up to 2,316 um; clusters of eight within
# 100 um halved the latency-balancing buffers (207 to 101).
if {$level eq "sdt_top"} {
  set clock_buffers [lsearch -all -inline -not $clock_buffers sg13g2_buf_16]
  set tree_options {-root_buf sg13g2_buf_4 -sink_clustering_buffer sg13g2_buf_4
                    -macro_clustering_size 8 -macro_clustering_max_diameter 100}
} else {
  set tree_options {-root_buf sg13g2_buf_16}
}
clock_tree_synthesis -buf_list $clock_buffers {*}$tree_options \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -balance_levels -apply_ndr none -repair_clock_nets

# The top picks its SRAM's leaf by clock arrival, so it times the tree first
if {$level eq "sdt_top"} {
  set ::clock_tree_built 1
  apply_setup
  estimate_parasitics -placement
}

# ============================================================================
# Clock fanout, slew and the partitions' clock pins
# ============================================================================

# The kit's fanout limit of 8 and the clock slew limit at the typical corner
# (150 ps, about 0.25 ns at the slow one) bind nets that the tree builder
# left over them, such as the root of the event log's gated clock with 16
# loads in run 16. The top's SRAM takes its leaf after this, because a
# split buffer that came after it put 0.4 ns more on the SRAM's clock in
# run 24's first tree (runs record 3.43).
if {$level eq "sdt_top"} {
  source flow/clock_centre.tcl
  split_clock_loads sg13g2_buf_4 8 0.25 100
  estimate_parasitics -placement
  centre_partition_clocks {sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
  estimate_parasitics -placement
}

# ============================================================================
# SRAM clock pins on a register leaf
# ============================================================================

# Each SRAM clock pin takes a leaf net of the free register tree that keeps
# room for it under the fanout limit. Leaves behind a clock gate are left
# out. In the partition that is the nearest leaf. At the top the nearest
# leaf clocked run 16's event SRAM 1.1 ns after the registers that take its
# data, which cost 0.36 ns of setup there and 0.87 ns of hold buffers on
# its data inputs, so the top takes the leaf within 400 um whose clock
# arrives closest to a target set by the registers that write and read it.
# Those registers sit on gated trees that the free register tree's leaves
# near the SRAM reached 1.0 ns later on run 24's first tree (runs record
# 3.43), so the top may tap any net of the free trees, not only a leaf.
set leaves {}
foreach net [$block getNets] {
  set name [$net getName]
  if {$level eq "sdt_top"} {
    if {![regexp {^clknet_(leaf_)?[0-9_]+clk(_regs)?$} $name]} { continue }
  } elseif {![string match "clknet_*leaf_*_clk_regs" $name] && ![string match "clknet_*leaf_clk" $name]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver ne ""} { lappend leaves [list $net $driver [llength [$net getITerms]]] }
}

proc sram_register_arrival {inst} {
  set name [$inst getName]
  set clocks [get_pins -quiet [get_fanin -to [get_pins -quiet $name/*DIN*] -startpoints_only -flat]]
  foreach pin [get_pins -quiet [get_fanout -from [get_pins -quiet $name/*DOUT*] -endpoints_only -flat]] {
    lappend clocks {*}[get_pins -quiet [file dirname [get_full_name $pin]]/CLK]
  }
  set arrivals {}
  foreach pin $clocks {
    if {[get_property $pin direction] ne "input"} { continue }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival > 0.0} { lappend arrivals $arrival }
  }
  if {[llength $arrivals] == 0} { error "no register clocks the data of $name" }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# The event SRAM's read takes 5.6 ns from its clock at the slow corner and
# its data inputs need 0.36 ns of hold at the fast one, so its clock aims
# 0.5 ns ahead of its registers' mean.
set sram_clock_lead 0.5

# A copy of a leaf buffer, fed from that buffer's own input net, placed at
# the pin and driving it alone
proc sram_clock_copy {block iterm leaf_buffer name} {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set copy [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
  set copy_net [odb::dbNet_create $block ${name}_net]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$copy findITerm X] connect $copy_net
  $iterm connect $copy_net
  $copy setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $copy setPlacementStatus PLACED
  return $copy
}

# At the top the leaf, or the copy of a leaf buffer, is chosen by the clock
# that the SRAM pin then reads. An estimate from the leaf buffer's output
# left out the wire to the pin: on run 24's first tree a copy fed from 719 um
# away clocked the event SRAM 1.3 ns after the registers that take its data
# (runs record 3.43). The eight candidates nearest the target by that
# estimate are each connected in turn and timed.
proc sram_clock_by_trial {block iterm leaves target} {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set candidates {}
  set index 0
  foreach leaf $leaves {
    lassign $leaf net driver pins
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
    set output [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    set cost [expr {abs([get_property $output arrival_max_rise] - $target)}]
    if {$pins < 9 && $distance <= 400000} { lappend candidates [list $cost leaf $index $distance] }
    set parent [[[$driver getInst] findITerm A] getNet]
    if {$distance <= 800000 && [llength [$parent getITerms]] < 9} {
      lappend candidates [list $cost copy $index $distance]
    }
    incr index
  }
  if {[llength $candidates] == 0} { error "no clock leaf for [[$iterm getInst] getName]" }
  set best ""
  set best_offset 1e12
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 7] {
    lassign $candidate cost kind index distance
    lassign [lindex $leaves $index] net driver pins
    if {$kind eq "leaf"} {
      $iterm connect $net
    } else {
      set copy [sram_clock_copy $block $iterm [$driver getInst] sram_clock_trial]
    }
    estimate_parasitics -placement
    set offset [expr {[get_property $pin arrival_max_rise] - $target}]
    $iterm disconnect
    if {$kind eq "copy"} {
      set copy_net [[$copy findITerm X] getNet]
      odb::dbInst_destroy $copy
      odb::dbNet_destroy $copy_net
    }
    puts [format "SRAM clock trial: %s of %s, %.0f um away, %+.3f ns from the target" $kind \
      [[$driver getInst] getName] [expr {$distance / 1000.0}] $offset]
    if {abs($offset) < $best_offset} {
      set best_offset [expr {abs($offset)}]
      set best $candidate
    }
  }
  return $best
}

set sram_clock_copies 0
foreach entry $sram_clock_pins {
  set iterm [lindex $entry 0]
  lassign [$iterm getAvgXY] found pin_x pin_y
  if {$level eq "sdt_top"} {
    set target [sram_register_arrival [$iterm getInst]]
    set target [expr {$target - $sram_clock_lead}]
    lassign [sram_clock_by_trial $block $iterm $leaves $target] cost kind index distance
    lassign [lindex $leaves $index] net driver pins
    if {$kind eq "leaf"} {
      $iterm connect $net
      lset leaves $index 2 [expr {$pins + 1}]
      set where [$net getName]
    } else {
      sram_clock_copy $block $iterm [$driver getInst] sram_clock_buffer_[incr sram_clock_copies]
      set where "its own copy of [[$driver getInst] getName]"
    }
    estimate_parasitics -placement
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    puts [format "SRAM clock %s/%s on %s, %.0f um away, %+.3f ns from its target %.3f ns" \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] $where [expr {$distance / 1000.0}] \
      [expr {[get_property $pin arrival_max_rise] - $target}] $target]
    continue
  }
  # The partition takes the nearest leaf with room within 200 um
  set best -1
  set best_distance 1e12
  set index 0
  foreach leaf $leaves {
    lassign $leaf net driver pins
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
    if {$pins < 9 && $distance <= 200000 && $distance < $best_distance} {
      set best_distance $distance
      set best $index
    }
    incr index
  }
  if {$best >= 0} {
    lassign [lindex $leaves $best] net driver pins
    $iterm connect $net
    lset leaves $best 2 [expr {$pins + 1}]
    puts [format "SRAM clock %s/%s on %s, driver %.0f um away" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [$net getName] [expr {$best_distance / 1000.0}]]
    continue
  }

  # No leaf with room is near: the nearest leaf buffer whose input net has
  # room is copied
  set nearest ""
  set nearest_distance 1e12
  foreach leaf $leaves {
    lassign $leaf net driver pins
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
    set parent [[[$driver getInst] findITerm A] getNet]
    if {$distance < $nearest_distance && [llength [$parent getITerms]] < 9} {
      set nearest_distance $distance
      set nearest $driver
    }
  }
  if {$nearest eq ""} { error "no clock leaf for [[$iterm getInst] getName]" }
  set leaf_buffer [$nearest getInst]
  sram_clock_copy $block $iterm $leaf_buffer sram_clock_buffer_[incr sram_clock_copies]
  puts [format "SRAM clock %s/%s on its own copy of %s, %.0f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$leaf_buffer getName] [expr {$nearest_distance / 1000.0}]]
}

# ============================================================================
# Constraints with the tree
# ============================================================================

# Port budgets count from the mean clock arrival once the tree is built
set ::clock_tree_built 1
apply_setup
estimate_parasitics -placement

# ============================================================================
# Clock fanout, slew and the partitions' clock pins
# ============================================================================


report_clock_skew -setup -corner slow -digits 3
report_clock_latency -digits 3 > $build_dir/reports/8_cts_latency.rpt

# ============================================================================
# aclk latency at the bridge
# ============================================================================

# aclk is timed together with clk, so its tree is delayed at the root until
# both reach the register bridge together.
if {$level eq "sdt_top"} {
  source flow/clock_match.tcl
  match_aclk_latency sg13g2_dlygate4sd3_1 sg13g2_buf_2 0.03
}

# ============================================================================
# Timing repair
# ============================================================================

repair_design -slew_margin 10 -cap_margin 10
# At the top each setup move retimes a 4 ns tree over the whole die, and
# repair of every violating endpoint had not ended after 30 minutes, so
# the top repairs part of them. The worst 5 percent, as the flow scripts
# suggest, were 4 or 5 of 82 to 119 endpoints on run 24's first tree, and
# the stage took 2 to 4 minutes, so the top repairs the worst quarter.
set repair_scope [expr {$level eq "sdt_top" ? {-repair_tns 25} : {}}]
repair_timing -setup -setup_margin $setup_margin(cts) -sequence "unbuffer,sizeup,swap,buffer" {*}$repair_scope
if {[remove_buffer_chains] > 0} {
  repair_timing -setup -setup_margin $setup_margin(cts) -sequence "unbuffer,sizeup,swap" {*}$repair_scope
}
# At the top the deskew's gated entries are clocked 0.5 ns after the free
# group port registers that feed them, and the event SRAM's data pins
# need 0.87 ns of hold, so hold repair needs more buffers than the
# default limit of a fifth of the instance count.
set hold_scope [expr {$level eq "sdt_top" ? {-max_buffer_percent 40} : {}}]
repair_hold $hold_margin(cts) {*}$hold_scope

# At the top the tree's delay buffers near the clock root stand in the
# channel between partitions, which has no rows, and the nearest free
# sites lie further than the legalizer's default reach.
if {$level eq "sdt_top"} {
  detailed_placement -max_displacement {3000 600}
} else {
  detailed_placement
}
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

global_connect
check_stage legal
save_stage 8_cts
report_stage 8_cts
