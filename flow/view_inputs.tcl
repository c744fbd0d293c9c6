# ============================================================================
# view_inputs.tcl  Input edge and input slew limit of the partition's views
# ============================================================================

# The view gives each input pin a scalar setup time, and each data input
# enters the partition through a drive-1 buffer whose delay grows with the
# edge at the pin. Written for an ideal edge, the views read the top's scan
# input paths 0.21 ns (at 0.18 ns of slew at the pin) to 0.47 ns (at
# 1.70 ns) better than the flat timing of both netlists on run 30 (runs
# record 3.50). The routed partition's views therefore time setup for an
# edge of view_input_slew at every data input, and hold still for an ideal
# edge, which gives the smallest internal delay. Each data input carries
# view_input_slew as its max_transition, so that the top's repairs and
# sign-off hold the edge that the view was written for. An edge of 0.6 ns
# raised the setup times by 0.18 to 0.21 ns, and took run 30's final
# database at the slow corner from +0.020 ns to -0.093 ns on the flow's
# extraction, at one endpoint (u_lane_group3/rst_n, runs record 3.51).
set view_input_slew 0.6

# Before write_timing_model: the edge at every data input, for setup only
proc set_view_input_edge {slew} {
  set inputs [all_inputs -no_clocks]
  set_input_transition -max $slew $inputs
  set_input_transition -min 0.0 $inputs
}

# After write_timing_model: the limit on each data input pin of the view.
# Fails unless every data input of the design, and no other pin, gets it.
proc limit_view_inputs {lib slew} {
  set names [dict create]
  foreach port [all_inputs -no_clocks] { dict set names [get_full_name $port] 1 }
  set channel [open $lib r]
  set lines [split [read $channel] "\n"]
  close $channel
  set kept {}
  set pin ""
  set limited [dict create]
  foreach line $lines {
    lappend kept $line
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{\s*$} $line -> pin]} { continue }
    if {$pin ne "" && [regexp {^(\s*)direction : input;\s*$} $line -> indent]} {
      if {[dict exists $names $pin]} {
        lappend kept "${indent}max_transition : $slew;"
        dict set limited $pin 1
      }
    }
    set pin ""
  }
  set missing {}
  foreach name [lsort [dict keys $names]] {
    if {![dict exists $limited $name]} { lappend missing $name }
  }
  if {[llength $missing] > 0} {
    error "$lib: no input pin group for [llength $missing] data inputs, first [lindex $missing 0]"
  }
  set channel [open $lib w]
  puts -nonewline $channel [join $kept "\n"]
  close $channel
  return [dict size $limited]
}
