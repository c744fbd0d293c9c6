# ============================================================================
# generate.tcl  Cell lists and RC table from the installed kit
# ============================================================================
#
# Usage: tclsh flow/tech/generate.tcl OUTPUT_DIR
# Every list only removes cells from the kit or names a subset of it.

if {[llength $argv] != 1} {
  puts stderr "usage: tclsh generate.tcl OUTPUT_DIR"
  exit 2
}
set output_dir [lindex $argv 0]
file mkdir $output_dir

foreach variable {PDK_ROOT FLOW_HOME} {
  if {![info exists ::env($variable)]} {
    puts stderr "error: $variable is not set"
    exit 1
  }
}

set kit_dir          $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set corner_names     {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set cell_lef         $kit_dir/lef/sg13g2_stdcell.lef
set tech_lef         $kit_dir/lef/sg13g2_tech.lef
set extraction_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

proc read_text {path} {
  if {![file readable $path]} {
    puts stderr "error: cannot read $path"
    exit 1
  }
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

# ============================================================================
# Liberty
# ============================================================================

# Each cell block is cut out by brace depth; only the attributes that the
# selection rules need are kept.
proc parse_liberty {path} {
  set cells [dict create]
  set depth 0
  set cell ""
  set pin_direction ""
  foreach line [split [read_text $path] "\n"] {
    if {$depth == 1 && [regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
      set cell $name
      dict set cells $cell [dict create dont_use 0 filler 0 decap 0 sequential none \
        three_state 0 clock_gate "" inputs 0 outputs 0 function "" area 0]
    }
    if {$cell ne ""} {
      if {[regexp {^\s*dont_use\s*:\s*true} $line]} { dict set cells $cell dont_use 1 }
      if {[regexp {^\s*is_filler_cell\s*:\s*true} $line]} { dict set cells $cell filler 1 }
      if {[regexp {^\s*is_decap_cell\s*:\s*true} $line]} { dict set cells $cell decap 1 }
      if {[regexp {^\s*area\s*:\s*([0-9.]+)} $line -> area] && $depth == 2} {
        dict set cells $cell area $area
      }
      if {[regexp {^\s*ff\s*\(} $line]} { dict set cells $cell sequential ff }
      if {[regexp {^\s*latch\s*\(} $line]} { dict set cells $cell sequential latch }
      if {[regexp {^\s*three_state\s*:} $line]} { dict set cells $cell three_state 1 }
      if {[regexp {^\s*clock_gating_integrated_cell\s*:\s*"([^"]+)"} $line -> kind]} {
        dict set cells $cell clock_gate $kind
      }
      if {[regexp {^\s*direction\s*:\s*"?(input|output)} $line -> direction] && $depth == 3} {
        dict set cells $cell ${direction}s [expr {[dict get $cells $cell ${direction}s] + 1}]
        set pin_direction $direction
      }
      if {$pin_direction eq "output" && [regexp {^\s*function\s*:\s*"([^"]*)"} $line -> function]} {
        dict set cells $cell function $function
      }
    }
    incr depth [regexp -all {\{} $line]
    incr depth -[regexp -all {\}} $line]
    if {$depth <= 1} {
      set cell ""
      set pin_direction ""
    }
  }
  if {[dict size $cells] == 0} {
    puts stderr "error: no cell found in $path"
    exit 1
  }
  return $cells
}

set corner_cells [dict create]
foreach corner $corner_names {
  dict set corner_cells $corner [parse_liberty $kit_dir/lib/sg13g2_stdcell_$corner.lib]
}
set slow_cells [dict get $corner_cells slow_1p08V_125C]

# ============================================================================
# LEF
# ============================================================================

set lef_class [dict create]
set macro ""
foreach line [split [read_text $cell_lef] "\n"] {
  if {[regexp {^MACRO\s+(\S+)} $line -> name]} {
    set macro $name
  } elseif {$macro ne "" && [regexp {^\s+CLASS\s+([A-Z ]+?)\s*;} $line -> class]} {
    dict set lef_class $macro $class
    set macro ""
  }
}

# ============================================================================
# Selection
# ============================================================================

proc is_buffer {attributes} {
  expr {[dict get $attributes inputs] == 1 && [dict get $attributes outputs] == 1
        && [regexp {^\(?[A-Z]\)?$} [dict get $attributes function]]}
}

proc drive_strength {cell} {
  if {[regexp {_([0-9]+)$} $cell -> drive]} { return $drive }
  return 0
}

set dont_use  {}
set clock     {}
set hold      {}
set tie       {}
set fill      {}
set antenna   {}
foreach cell [lsort [dict keys $slow_cells]] {
  set attributes [dict get $slow_cells $cell]
  set marked 0
  set missing 0
  foreach corner $corner_names {
    set cells [dict get $corner_cells $corner]
    if {![dict exists $cells $cell]} {
      set missing 1
    } elseif {[dict get $cells $cell dont_use]} {
      set marked 1
    }
  }
  if {![dict exists $lef_class $cell]} { set missing 1 }
  set delay_gate [string match *dlygate* $cell]

  if {$marked || $missing
      || [dict get $attributes three_state]
      || [dict get $attributes sequential] eq "latch"
      || $delay_gate} {
    lappend dont_use $cell
  }
  if {[is_buffer $attributes] && !$delay_gate && [drive_strength $cell] >= 2} {
    lappend clock $cell
  }
  if {[dict get $attributes clock_gate] eq "latch_posedge_precontrol"} {
    lappend clock $cell
  }
  if {$delay_gate || ([is_buffer $attributes] && [drive_strength $cell] <= 2)} {
    lappend hold $cell
  }
  if {[dict get $attributes inputs] == 0 && [dict get $attributes outputs] == 1
      && [regexp {^[01]$} [dict get $attributes function]]} {
    lappend tie $cell
  }
  if {[dict get $attributes filler] && ![dict get $attributes decap]
      && [dict get $lef_class $cell] eq "CORE SPACER"} {
    lappend fill $cell
  }
  if {[dict exists $lef_class $cell] && [dict get $lef_class $cell] eq "CORE ANTENNACELL"} {
    lappend antenna $cell
  }
}

# ============================================================================
# Lists
# ============================================================================

proc write_list {path title rules cells} {
  if {[llength $cells] == 0} {
    puts stderr "error: $title is empty"
    exit 1
  }
  set channel [open $path w]
  puts $channel "# $title"
  foreach rule $rules {
    puts $channel "# $rule"
  }
  puts $channel "# Generated from $::kit_dir"
  foreach cell $cells {
    puts $channel $cell
  }
  close $channel
}

write_list $output_dir/dont_use.txt "Cells that synthesis and repair must not pick" {
  "Rule: dont_use in any corner's Liberty, or absent from a corner's Liberty or the LEF,"
  "or a three-state output, or a latch, or a delay gate (dlygate, kept for hold fixing)."
} $dont_use

write_list $output_dir/clock_cells.txt "Cells allowed on clock nets" {
  "Rule: non-inverting buffers of drive 2 and up that are not delay gates, and the"
  "integrated clock gate with a test enable (latch_posedge_precontrol)."
} $clock

write_list $output_dir/hold_cells.txt "Cells for hold fixing" {
  "Rule: delay gates and non-inverting buffers of drive 1 and 2."
} $hold

write_list $output_dir/tie_cells.txt "Tie cells" {
  "Rule: one output with a constant function and no input."
} $tie

write_list $output_dir/fill_cells.txt "Fill cells" {
  "Rule: Liberty filler and LEF class CORE SPACER, decap cells left out."
} $fill

write_list $output_dir/antenna_cells.txt "Antenna diodes" {
  "Rule: LEF class CORE ANTENNACELL."
} $antenna

# ============================================================================
# RC table
# ============================================================================

# Wire resistance is the figure at each layer's drawn width in the rules
# that the final stage extracts with. It reads directly as kOhm/um, and the
# routed partition's extraction gives the same 0.44 ohm/um on Metal2 to
# Metal5. Via resistance is the LEF's per cut, raised by 15% because the
# global route has 13.9 vias on a net over 100 um where the detailed route
# of run 11 has 16.0.
set via_count_ratio 1.15
set rules_text [read_text $extraction_rules]
set tech_text  [read_text $tech_lef]
set metal_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set cut_layers   {Via1 Via2 Via3 Via4 TopVia1 TopVia2}

proc lef_layer {layer} {
  if {![regexp "LAYER $layer\\s.*?END $layer" $::tech_text block]} {
    puts stderr "error: $layer is not in $::tech_lef"
    exit 1
  }
  return $block
}

set wire_resistance [dict create]
foreach layer $metal_layers {
  set index [expr {[lsearch -exact $metal_layers $layer] + 1}]
  set pattern "\nMetal $index RESOVER 0\\s+DIST count \\d+ width \\S+\\s+\\S+ \\S+ \\S+ (\\S+)"
  if {![regexp $pattern $rules_text -> value] || ![string is double -strict $value]} {
    puts stderr "error: no resistance of metal $index ($layer) in $extraction_rules"
    exit 1
  }
  dict set wire_resistance $layer $value
}

set cut_resistance [dict create]
foreach layer $cut_layers {
  if {![regexp {\n\s*RESISTANCE\s+([0-9.]+)\s*;} [lef_layer $layer] -> value]} {
    puts stderr "error: $layer has no RESISTANCE in $tech_lef"
    exit 1
  }
  dict set cut_resistance $layer [expr {$value / 1000.0}]
}

# Capacitance of global-route wires is per um of the estimate's own length,
# fitted by least squares to OpenRCX's net capacitance on the nets over
# 100 um of run 11's routed partition, then scaled to the same total. The
# estimate runs 9% longer than the routed wires (60% on Metal2, where it
# reaches the pins), and that length is folded in. The other layers carry
# no partition signal and take the LEF's sheet and edge values at minimum
# width, which are not correlated.
set route_capacitance {
  Metal2  1.360E-04
  Metal3  1.356E-04
  Metal4  1.239E-04
  Metal5  1.480E-04
}

set layer_capacitance [dict create]
foreach layer $metal_layers {
  if {[dict exists $route_capacitance $layer]} {
    dict set layer_capacitance $layer [dict get $route_capacitance $layer]
    continue
  }
  set block [lef_layer $layer]
  regexp {\n\s*WIDTH\s+([0-9.]+)\s*;} $block -> width
  regexp {CPERSQDIST\s+([0-9.Ee+-]+)} $block -> area_capacitance
  regexp {EDGECAPACITANCE\s+([0-9.Ee+-]+)} $block -> edge_capacitance
  dict set layer_capacitance $layer [expr {$area_capacitance * $width + 2.0 * $edge_capacitance}]
}

# Placement wires have neither layer nor vias. Their capacitance is
# OpenRCX's per um of Steiner length on the same nets, over the placed and
# clock-tree databases together. Vias carry four fifths of the extracted
# resistance of those nets, mostly in the stacks at the pins, so the
# resistance is set instead to match OpenRCX's mean wire delay, with the
# placed database 4% under and the clock-tree database 3% over.
set placement_rc {
  signal  {1.205E-03 1.575E-04}
  clock   {1.640E-03 1.365E-04}
}

# The top's wires are heavier per um than the partition's. On run 16's
# final database its extraction gives 0.193 fF/um at the median against
# 0.151 on run 13's partition, with 48% of it in coupling against 35%, and
# the values above leave its estimates 25% to 30% low. The top therefore
# takes its own capacitance, fitted the same way to run 16. Its detailed
# route has 1.50 vias for each of the global route's. The via resistance is
# raised to 1.893 times the LEF's, where the global route's mean wire delay
# meets OpenRCX's, and the placement resistance is then set to meet it at
# placement and tree.
set top_via_ratio 1.893
set top_route_capacitance {
  Metal2     1.7348E-04
  Metal3     1.6849E-04
  Metal4     2.0336E-04
  Metal5     1.6808E-04
  TopMetal1  1.7755E-04
}
set top_placement_rc {
  signal  {9.527E-04 2.1012E-04}
  clock   {1.4858E-03 1.9591E-04}
}

set channel [open $output_dir/layer_rc.tcl w]
puts $channel "# Layer and via RC for placement and global routing (kOhm/um, pF/um)"
puts $channel "# Rule: wire resistance from the extraction rules, via resistance from the LEF,"
puts $channel "# capacitance and placement wire RC correlated to OpenRCX on the routed partition,"
puts $channel "# and the top's own on the routed top"
puts $channel "# Generated from $extraction_rules and $tech_lef"
# One table's lines: layer capacitance, via resistance scaled by its ratio,
# and placement wire RC, each indented by the prefix
proc write_rc_table {channel prefix capacitance via_ratio wire_rc} {
  global wire_resistance cut_layers cut_resistance
  dict for {layer value} $capacitance {
    puts $channel [format "${prefix}set_layer_rc -layer %-9s -resistance %.5E -capacitance %.5E" $layer \
      [dict get $wire_resistance $layer] $value]
  }
  foreach layer $cut_layers {
    puts $channel [format "${prefix}set_layer_rc -via   %-9s -resistance %.5E" $layer \
      [expr {$via_ratio * [dict get $cut_resistance $layer]}]]
  }
  dict for {kind values} $wire_rc {
    puts $channel [format "${prefix}set_wire_rc -%-6s -resistance %.5E -capacitance %.5E" $kind {*}$values]
  }
}
set partition_capacitance [dict create]
foreach layer $metal_layers {
  dict set partition_capacitance $layer [dict get $layer_capacitance $layer]
}
write_rc_table $channel "" $partition_capacitance $via_count_ratio $placement_rc

# The stages source the table where the level is known
puts $channel "if {\$level eq \"sdt_top\"} {"
write_rc_table $channel "  " $top_route_capacitance $top_via_ratio $top_placement_rc
puts $channel "}"
close $channel

puts "tech: [llength $dont_use] don't-use, [llength $clock] clock, [llength $hold] hold,\
  [llength $tie] tie, [llength $fill] fill, [llength $antenna] antenna cells"
