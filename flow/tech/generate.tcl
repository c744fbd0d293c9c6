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

set kit_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set corner_names {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set cell_lef     $kit_dir/lef/sg13g2_stdcell.lef
set tech_lef     $kit_dir/lef/sg13g2_tech.lef
set platform_rc  $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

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

# Layers that the platform's table lacks take the LEF's sheet values at
# minimum width, with both edges counted.
set platform_text [read_text $platform_rc]
set tech_text     [read_text $tech_lef]
set layer_lines   {}
set known_layers  {}
foreach line [split $platform_text "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-(layer|via)\s+(\S+)\s+(.*)$} $line -> kind name values]} {
    lappend layer_lines [format "set_layer_rc -%-5s %-9s %s" $kind $name [string trim $values]]
    lappend known_layers $name
  } elseif {[regexp {^\s*set_wire_rc\s+(.*)$} $line -> values]} {
    lappend layer_lines "set_wire_rc $values"
  }
}
if {[llength $known_layers] == 0} {
  puts stderr "error: no set_layer_rc line in $platform_rc"
  exit 1
}

foreach layer {TopMetal1 TopMetal2} {
  if {[lsearch -exact $known_layers $layer] >= 0} { continue }
  if {![regexp "LAYER $layer\\s.*?END $layer" $tech_text block]} {
    puts stderr "error: $layer is not in $tech_lef"
    exit 1
  }
  regexp {\n\s*WIDTH\s+([0-9.]+)\s*;} $block -> width
  regexp {RPERSQ\s+([0-9.Ee+-]+)} $block -> sheet_resistance
  regexp {CPERSQDIST\s+([0-9.Ee+-]+)} $block -> area_capacitance
  regexp {EDGECAPACITANCE\s+([0-9.Ee+-]+)} $block -> edge_capacitance
  set resistance  [expr {$sheet_resistance / $width / 1000.0}]
  set capacitance [expr {$area_capacitance * $width + 2.0 * $edge_capacitance}]
  lappend layer_lines [format "set_layer_rc -%-5s %-9s -resistance %.5E -capacitance %.5E" \
    layer $layer $resistance $capacitance]
}

set channel [open $output_dir/layer_rc.tcl w]
puts $channel "# Layer and via RC for placement and global routing (kOhm/um, pF/um)"
puts $channel "# Rule: the platform's correlated table, with TopMetal1 and TopMetal2 from the LEF"
puts $channel "# Generated from $platform_rc and $tech_lef"
foreach line $layer_lines {
  puts $channel $line
}
close $channel

puts "tech: [llength $dont_use] don't-use, [llength $clock] clock, [llength $hold] hold,\
  [llength $tie] tie, [llength $fill] fill, [llength $antenna] antenna cells"
