# ============================================================================
# common.tcl  Libraries, layers and constraints shared by every stage
# ============================================================================

set level     $::env(LEVEL)
set build_dir build/$level
set kit_dir   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_dir  build/tech

source flow/tech/margins.tcl

# ============================================================================
# Views
# ============================================================================

set partition_sram RM_IHPSG13_2P_256x32_c2_bm_bist
set event_sram     RM_IHPSG13_1P_256x64_c2_bm_bist
set abstract_dir   build/sdt_lane_group/views

if {$level eq "sdt_lane_group"} {
  set srams      [list $partition_sram]
  set partitions {}
} else {
  set srams      [list $event_sram]
  set partitions {sdt_lane_group}
}

# Stages time setup at the slow corner and hold at the fast one
set corners {
  slow {stdcell slow_1p08V_125C sram slow_1p08V_125C}
  fast {stdcell fast_1p32V_m40C sram fast_1p32V_m55C}
}

# ============================================================================
# Corner RC
# ============================================================================

# The specification's slow corner takes maximum RC and its fast corner
# minimum RC. Sign-off extracts the kit's rules once and reads the result
# with its capacitance 1.12 times nominal at the slow corner and 0.88 times
# at the fast one, resistance unchanged (the *C_UNIT line of each corner's
# SPEF in its run folder); the kit's own max and min rule sets spread the
# top's capacitance by 1.11 and 0.89 (runs/handoff_readback.rpt). The RC
# table and the flow's extraction are nominal, correlated at the typical
# corner, so the top's stages scale capacitance so at each corner. On run
# 23, the flow read -0.428 ns on its nominal extraction where sign-off read
# -0.739 ns on the same extraction, scaled (runs record 3.43). The partition
# keeps nominal RC, so that its flow still builds run 13's database, which
# signs off at these corners with 0.384 ns of setup and 0.044 ns of hold.
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}
set corner_rc_levels  {sdt_top}

# The RC table, once for each corner in the session, its capacitance scaled
proc source_rc_table {} {
  global tech_dir level corners capacitance_scale corner_rc_levels
  set table $tech_dir/layer_rc.tcl
  if {$level ni $corner_rc_levels} {
    uplevel #0 [list source $table]
    return
  }
  set channel [open $table r]
  set text [read $channel]
  close $channel
  set pattern {^(\s*)(set_layer_rc|set_wire_rc)(.*) -capacitance (\S+)$}
  set commands [regexp -all -line {^\s*set_(layer|wire)_rc } $text]
  set vias [regexp -all -line {^\s*set_layer_rc -via } $text]
  foreach corner [dict keys $corners] {
    set scale [dict get $capacitance_scale $corner]
    set count [regsub -all -line $pattern $text \
      "\\1\\2 -corner $corner\\3 -capacitance \[expr {\\4 * $scale}\]" scaled]
    if {$count == 0 || $count + $vias != $commands} {
      error "$table: $count of [expr {$commands - $vias}] capacitance commands scaled"
    }
    uplevel #0 $scaled
  }
}

# A copy of an extraction with its capacitance scaled for one corner
proc corner_spef {path corner} {
  global capacitance_scale
  set channel [open $path r]
  set text [read $channel]
  close $channel
  set scale [dict get $capacitance_scale $corner]
  if {[regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $scale PF\n" text] != 1} {
    error "$path has no *C_UNIT 1 PF line"
  }
  set copy [file rootname $path].$corner.spef
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  return $copy
}

# An extraction, read at each corner in the session with its RC
proc read_extraction {path} {
  global level corners corner_rc_levels
  if {$level ni $corner_rc_levels} {
    read_spef $path
    return
  }
  foreach corner [dict keys $corners] {
    read_spef -corner $corner [corner_spef $path $corner]
  }
}

proc read_libraries {} {
  global corners kit_dir srams partitions abstract_dir
  define_corners {*}[dict keys $corners]
  dict for {corner suffix} $corners {
    read_liberty -corner $corner $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $suffix stdcell].lib
    foreach sram $srams {
      read_liberty -corner $corner $kit_dir/sg13g2_sram/lib/${sram}_[dict get $suffix sram].lib
    }
    foreach partition $partitions {
      read_liberty -corner $corner $abstract_dir/${partition}_$corner.lib
    }
  }
}

proc read_layouts {} {
  global kit_dir srams partitions abstract_dir
  read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  foreach sram $srams {
    read_lef $kit_dir/sg13g2_sram/lef/$sram.lef
  }
  foreach partition $partitions {
    read_lef $abstract_dir/$partition.lef
  }
}

proc read_list {path} {
  set channel [open $path r]
  set cells {}
  foreach line [split [read $channel] "\n"] {
    if {$line ne "" && [string index $line 0] ne "#"} { lappend cells $line }
  }
  close $channel
  return $cells
}

# ============================================================================
# Hold repair
# ============================================================================

# The kit's delay gates are kept out of synthesis and setup repair, so hold
# repair would pad with sg13g2_buf_1 alone. At the top, where run 14's tree
# needed 4,803 of them and packed the east strip past what the router could
# reach, the delay gates of the hold list are released for hold repair only.
# The partition needs a few dozen buffers and keeps its plain buffers.
proc repair_hold {margin args} {
  global level tech_dir
  set delay_cells {}
  if {$level eq "sdt_top"} {
    set delay_cells [lsearch -all -inline [read_list $tech_dir/hold_cells.txt] sg13g2_dlygate*]
    if {[llength $delay_cells] == 0} { error "no delay gate in $tech_dir/hold_cells.txt" }
    unset_dont_use $delay_cells
  }
  repair_timing -hold -hold_margin $margin {*}$args
  if {[llength $delay_cells] > 0} {
    set_dont_use $delay_cells
  }
}

# ============================================================================
# Clock gate latency
# ============================================================================

# Ahead of the tree every clock pin is ideal, but the built tree clocks each
# gate early, by 0.42 ns plus 0.30 ns for each factor of 8 in the registers
# behind it (0.98 ns for a lane pipeline gate in run 11; the top's tree in
# run 12 agrees within 0.08 ns). Gates get that lead as a negative latency,
# and their outputs are set back to zero so the gated registers stay with
# the others. A pin latency also overrides a propagated clock, so it is
# removed once the tree is built.
set gate_lead_ns       0.42
set gate_lead_level_ns 0.30

proc set_gate_latency {} {
  global gate_lead_ns gate_lead_level_ns
  set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
  foreach inst [[ord::get_db_block] getInsts] {
    set gated_clock [$inst findITerm GCLK]
    if {$gated_clock eq "NULL" || [$gated_clock getNet] eq "NULL"} { continue }
    set input  [sta::find_pin [$inst getName]/CLK]
    set output [sta::find_pin [$inst getName]/GCLK]
    if {$tree_built} {
      unset_clock_latency $input
      unset_clock_latency $output
      continue
    }
    set registers [expr {max(1, [llength [[$gated_clock getNet] getITerms]] - 1)}]
    set lead [expr {$gate_lead_ns + $gate_lead_level_ns * max(0.0, log($registers / 8.0) / log(8.0))}]
    set_clock_latency [expr {-$lead}] $input
    set_clock_latency 0.0 $output
  }
}

# ============================================================================
# Stage database
# ============================================================================

# Constraints, RC and cell restrictions come back with every database
proc apply_setup {} {
  global level tech_dir sdc_messages
  sta::redirect_string_begin
  read_sdc constraints/$level.sdc
  set sdc_messages [sta::redirect_string_end]
  puts -nonewline $sdc_messages
  source_rc_table
  set_gate_latency
  set_dont_use [read_list $tech_dir/dont_use.txt]
}

# Partition signals stay on Metal1 to Metal5, the top's reach TopMetal1
proc set_layers {} {
  global level
  set_routing_layers -signal Metal2-[expr {$level eq "sdt_lane_group" ? "Metal5" : "TopMetal1"}]
}

# At the top the tree and its hold buffers packed the east strip past 90%
# cell area in 60 bins of 40 um (run 15), and the detailed router left
# thousands of Metal2 shorts at the pins there (runs 14 and 15). Every top
# cell keeps a free site on each side, in global and detailed placement.
# The partition routed clean without padding and keeps none.
set cell_padding_sites [expr {$level eq "sdt_top" ? 1 : 0}]

proc open_stage {name} {
  global build_dir cell_padding_sites
  read_libraries
  read_db $build_dir/$name.odb
  apply_setup
  set_layers
  if {$cell_padding_sites > 0} {
    set_placement_padding -global -left $cell_padding_sites -right $cell_padding_sites
  }
}

proc save_stage {name} {
  global build_dir
  global_connect
  write_db $build_dir/$name.odb
  write_verilog $build_dir/$name.v
}

# ============================================================================
# Reports
# ============================================================================

# Slack, utilization and the worst paths of a stage, in one short file
proc report_stage {name} {
  global build_dir
  set report $build_dir/reports/$name.rpt
  file mkdir [file dirname $report]
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1.0e6}]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set channel [open $report w]
  puts $channel [format "%-24s %s" stage $name]
  puts $channel [format "%-24s %d" cells $cells]
  puts $channel [format "%-24s %.0f" cell_area_um2 $cell_area]
  puts $channel [format "%-24s %.0f" macro_area_um2 $macro_area]
  puts $channel [format "%-24s %.1f" utilization_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  puts $channel [format "%-24s %.3f" setup_wns_slow_ns [sta::worst_slack -max -corner slow]]
  puts $channel [format "%-24s %.3f" setup_tns_slow_ns [sta::total_negative_slack -max -corner slow]]
  puts $channel [format "%-24s %.3f" hold_wns_fast_ns [sta::worst_slack -min -corner fast]]
  puts $channel [format "%-24s %.3f" hold_wns_slow_ns [sta::worst_slack -min -corner slow]]
  close $channel
  report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 3 >> $report
  report_checks -path_delay min -corner fast -group_path_count 1 -digits 3 >> $report
  report_checks -path_delay min -corner slow -group_path_count 1 -digits 3 >> $report
  puts [exec head -9 $report]
}

# ============================================================================
# Stage checks
# ============================================================================

# New cells join the supplies in save_stage, ahead of this check.
# A stage fails on a constraint that matches nothing, an unconstrained
# endpoint, a macro outside the core or on another, or a floating supply.
proc check_stage {{placement global}} {
  global sdc_messages
  set failures {}

  foreach line [split $sdc_messages "\n"] {
    if {[regexp {not found|matched no|no .* matched} $line]} { lappend failures "constraint: $line" }
  }

  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set unconstrained [sta::redirect_string_end]
  if {[regexp {unconstrained} $unconstrained]} {
    foreach line [split [string trim $unconstrained] "\n"] { lappend failures "timing: [string trim $line]" }
  }

  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    if {![$inst isPlaced]} { lappend failures "macro: [$inst getName] is not placed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "macro: [$inst getName] lies outside the core"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend failures "macro: [$inst getName] overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }

  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
  # Cell rails reach the grid only once the cells sit in rows
  if {$placement eq "legal"} {
    foreach net {VDD VSS} {
      if {[catch {check_power_grid -net $net} message]} {
        lappend failures "supply: $net: $message"
      }
    }
  }

  foreach failure $failures {
    puts "CHECK FAIL $failure"
  }
  if {[llength $failures] > 0} {
    error "[llength $failures] stage check(s) failed"
  }
  puts "stage checks passed"
}
