# ============================================================================
# handoff_sdc.tcl  Standalone constraints of one level and mode
# ============================================================================

proc stop {message} {
  puts "handoff_sdc: FAIL: $message"
  exit 1
}

set level   $::env(LEVEL)
set mode    $::env(MODE)
set out_dir $::env(OUT)
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set source_sdc constraints/${level}_$mode.sdc

# ============================================================================
# Final database at every corner
# ============================================================================

# The port budgets count from the register nearest the mean clock arrival at
# every corner, so all three are loaded with their parasitics, ahead of the
# constraints as in sign-off.
set corners {
  slow {stdcell slow_1p08V_125C sram slow_1p08V_125C}
  typ  {stdcell typ_1p20V_25C   sram typ_1p20V_25C}
  fast {stdcell fast_1p32V_m40C sram fast_1p32V_m55C}
}
set sram [expr {$level eq "sdt_lane_group" ? "RM_IHPSG13_2P_256x32_c2_bm_bist" : "RM_IHPSG13_1P_256x64_c2_bm_bist"}]
set inputs [list build/$level/13_final.odb $source_sdc]
dict for {corner suffix} $corners {
  set libraries($corner) [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $suffix stdcell].lib \
    $kit_dir/sg13g2_sram/lib/${sram}_[dict get $suffix sram].lib]
  if {$level eq "sdt_top"} {
    lappend libraries($corner) $out_dir/sdt_lane_group/sdt_lane_group_$corner.lib
  }
  lappend inputs {*}$libraries($corner) $out_dir/$level/${level}_$corner.spef
}
foreach path $inputs {
  if {![file readable $path]} { stop "cannot read $path" }
}

define_corners {*}[dict keys $corners]
dict for {corner suffix} $corners {
  foreach library $libraries($corner) {
    read_liberty -corner $corner $library
  }
}
read_db build/$level/13_final.odb
dict for {corner suffix} $corners {
  read_spef -corner $corner $out_dir/$level/${level}_$corner.spef
}
set ::clock_tree_built 1

# ============================================================================
# Statements and words
# ============================================================================

# Comment and blank lines stay as they are, commands are joined across lines
proc statements {text} {
  set items {}
  set pending ""
  foreach line [split $text "\n"] {
    set trimmed [string trim $line]
    if {$pending eq "" && ($trimmed eq "" || [string index $trimmed 0] eq "#")} {
      lappend items [list text $trimmed]
      continue
    }
    append pending $line "\n"
    if {[info complete $pending]} {
      lappend items [list command [string trim $pending]]
      set pending ""
    }
  }
  if {$pending ne ""} { error "incomplete command: $pending" }
  return $items
}

# Words of a command, each with the white space ahead of it
proc split_words {command} {
  set words {}
  set space ""
  set word ""
  foreach char [split $command ""] {
    if {[string is space $char] && ($word eq "" || [info complete $word])} {
      if {$word ne ""} {
        lappend words $space $word
        set space ""
        set word ""
      }
      append space $char
      continue
    }
    append word $char
  }
  if {$word ne ""} { lappend words $space $word }
  return $words
}

# ============================================================================
# Rendering
# ============================================================================

proc collapse {text} {
  return [regsub -all {\s+} $text " "]
}

# Objects returned by a sourced procedure become queries by full name
proc render_value {value} {
  set rendered {}
  foreach element $value {
    if {![regexp {^_[0-9a-f]+_p_(\w+)$} $element -> type]} {
      lappend rendered $element
      continue
    }
    set query [dict get {Pin get_pins Port get_ports Instance get_cells Clock get_clocks} $type]
    lappend rendered "\[$query {[get_full_name $element]}\]"
  }
  return [join $rendered " "]
}

proc render_word {word} {
  if {[regexp {^(\{\*\})?\$(\w+)$} $word -> expand name]} {
    if {![info exists ::rendering($name)]} { error "no value for \$$name" }
    return $::rendering($name)
  }
  # A computed number is written to six significant digits, without the
  # binary rounding residue (0.15, not 0.15000000000000002)
  if {[string match {\[expr *} $word]} {
    set value [uplevel #0 [list subst $word]]
    if {[string is double -strict $value]} { set value [format %.6g $value] }
    return $value
  }
  if {[string first "\$" $word] >= 0} { error "unresolved variable in $word" }
  return [collapse $word]
}

# ============================================================================
# Translation
# ============================================================================

set sdc_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_propagated_clock set_case_analysis set_timing_derate set_driving_cell set_drive set_load
  set_input_transition set_max_fanout set_max_transition set_max_capacitance set_input_delay
  set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path set_clock_groups
  set_disable_timing
}
set output {}
set sourced {}

proc emit {line} {
  lappend ::output $line
}

# A comment of several sentences, filled to 78 columns
proc emit_comment {text} {
  set line "#"
  foreach word [split $text " "] {
    if {[string length "$line $word"] > 78} {
      emit $line
      set line "#"
    }
    append line " " $word
  }
  emit $line
}

# A sourced file of the project is translated in place, without its banner
proc translate_file {path} {
  set channel [open $path r]
  set items [statements [read $channel]]
  close $channel
  if {[regexp {^# =+$} [lindex $items 0 1]] && [regexp {^# =+$} [lindex $items 2 1]]} {
    set items [lrange $items 3 end]
  }
  foreach item $items {
    lassign $item kind body
    if {$kind eq "text"} {
      emit $body
    } else {
      translate_command $body
    }
  }
}

proc translate_command {command} {
  set words [split_words $command]
  set name [lindex $words 1]

  if {$name eq "set"} {
    if {[llength $words] != 6} { error "unsupported set: $command" }
    set variable [lindex $words 3]
    set value [lindex $words 5]
    uplevel #0 $command
    if {[regexp {^\[(get_|all_)} $value]} {
      set ::rendering($variable) [collapse $value]
    } else {
      set ::rendering($variable) [render_value [set ::$variable]]
      note_reference [set ::$variable]
    }
    return
  }

  if {$name eq "source"} {
    set path [lindex $words 3]
    if {[string match constraints/* $path]} {
      translate_file $path
    } else {
      uplevel #0 $command
      lappend ::sourced $path
    }
    return
  }

  # The comment above a condition explains a switch of the flow, which the
  # standalone file does not have, so it goes with the condition
  if {$name eq "if"} {
    if {[llength $words] != 6} { error "unsupported if: $command" }
    while {[string index [lindex $::output end] 0] eq "#" && ![regexp {^# =+$} [lindex $::output end]]} {
      set ::output [lrange $::output 0 end-1]
    }
    set condition [string range [lindex $words 3] 1 end-1]
    if {[uplevel #0 [list expr $condition]]} {
      foreach item [statements [string trim [string range [lindex $words 5] 1 end-1]]] {
        lassign $item kind body
        if {$kind eq "text"} { emit $body } else { translate_command $body }
      }
    }
    return
  }

  # A loop over constant lists is unrolled, its variables written as values
  if {$name eq "foreach"} {
    if {[llength $words] != 8} { error "unsupported foreach: $command" }
    set names  [string range [lindex $words 3] 1 end-1]
    set values [string range [lindex $words 5] 1 end-1]
    set body   [string trim [string range [lindex $words 7] 1 end-1]]
    set count  [llength $names]
    if {$count == 0 || [llength $values] % $count != 0} { error "unsupported foreach: $command" }
    for {set index 0} {$index < [llength $values]} {incr index $count} {
      set text $body
      foreach variable $names value [lrange $values $index [expr {$index + $count - 1}]] {
        if {[string first "\$" $value] >= 0 || [string first "\[" $value] >= 0} { error "unsupported foreach value: $value" }
        set text [string map [list "\$$variable" $value] $text]
        uplevel #0 [list set $variable $value]
      }
      foreach item [statements $text] {
        lassign $item kind statement
        if {$kind eq "text"} { emit $statement } else { translate_command $statement }
      }
    }
    return
  }

  if {$name ni $::sdc_commands} { error "unsupported command: $command" }
  uplevel #0 $command

  # Columns are kept up to the first word that changes
  set line ""
  set shifted 0
  foreach {space word} $words {
    set rendered [render_word $word]
    if {$line ne ""} {
      append line [expr {$shifted ? " " : $space}]
    }
    append line $rendered
    if {$rendered ne $word} { set shifted 1 }
  }
  emit $line
}

# A budget that counts from a register says which one, and the mean clock
# arrival that it stands for at each corner
proc note_reference {value} {
  set clock_index [lsearch -exact $value -clock]
  set pin_index   [lsearch -exact $value -reference_pin]
  if {$clock_index < 0 || $pin_index < 0} { return }
  set clock [lindex $value [expr {$clock_index + 1}]]
  set means [lmap corner [dict keys $::corners] {
    format "%s %.3f ns" $corner [mean_clock_arrival $clock $corner]
  }]
  set pin [get_full_name [lindex $value [expr {$pin_index + 1}]]]
  emit_comment "Budgets on $clock count from $pin, the register nearest the mean clock arrival ([join $means {, }])."
}

if {[catch {translate_file $source_sdc} message]} { stop $message }

# ============================================================================
# Standalone file
# ============================================================================

set title [dict get {sdt_lane_group partition sdt_top top} $level]
set mode_name [dict get {func "functional mode" shift "scan shift mode"} $mode]
set rule "# [string repeat = 76]"
set body $output
set output [list $rule "# ${level}_$mode.sdc  Standalone $title constraints, $mode_name" $rule ""]
set resolved [expr {[llength $sourced] ? ", with [join $sourced {, }] resolved into plain commands" : ""}]
emit_comment "Generated by scripts/handoff_sdc.tcl from $source_sdc on the final database of $level$resolved. Edit the project's constraints, not this file."
emit ""
emit "set_units -time ns -capacitance pF"

# Runs of blank lines are joined
set lines $output
foreach line $body {
  if {$line eq "" && [lindex $lines end] eq ""} { continue }
  lappend lines $line
}
while {[lindex $lines end] eq ""} { set lines [lrange $lines 0 end-1] }

set channel [open $out_dir/$level/${level}_$mode.sdc w]
puts $channel [join $lines "\n"]
close $channel

# The constraints as the timer holds them, for the read-back to compare with
file mkdir $out_dir/logs
write_sdc -no_timestamp $out_dir/logs/${level}_${mode}_constraints.sdc
puts "handoff_sdc: wrote $out_dir/$level/${level}_$mode.sdc"
