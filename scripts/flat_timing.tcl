# ============================================================================
# flat_timing.tcl  Flat timing across the hierarchy from sign-off views
# ============================================================================
#
# Usage: LEVEL=sdt_top [CORNER=slow|fast] [MODE=func|shift] sta -no_init -exit scripts/flat_timing.tcl
#
# At the top each u_lane_groupN is linked from the partition's own final
# netlist and annotated with its SPEF, so the paths inside the partitions
# are timed with the top's. Until the top is routed and signed off,
# LEVEL=sdt_lane_group times the partition alone from its own files. The
# top's run follows from the same script.

proc stop {message} {
  puts "flat_timing: FAIL: $message"
  exit 1
}

if {![info exists ::env(LEVEL)]} { stop "LEVEL is not set" }
if {![info exists ::env(PDK_ROOT)]} { stop "PDK_ROOT is not set" }
set level  $::env(LEVEL)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set mode   [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
if {$level ni {sdt_lane_group sdt_top}} { stop "unknown level $level" }
if {$corner ni {slow fast}} { stop "unknown corner $corner" }
if {$mode ni {func shift}} { stop "unknown mode $mode" }
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/measure/$level"}]

# ============================================================================
# Views
# ============================================================================

# Sign-off leaves its final netlist and one SPEF per corner in its run folder
set partition_out [expr {[info exists ::env(PARTITION_OUT)] ? $::env(PARTITION_OUT) : "build/signoff_sdt_lane_group"}]
set top_out       [expr {[info exists ::env(TOP_OUT)] ? $::env(TOP_OUT) : "build/signoff_sdt_top"}]
set kit_dir       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set suffix [dict get {
  slow {stdcell slow_1p08V_125C sram slow_1p08V_125C}
  fast {stdcell fast_1p32V_m40C sram fast_1p32V_m55C}
} $corner]
set corner_name [dict get $suffix stdcell]
set instances {u_lane_group0 u_lane_group1 u_lane_group2 u_lane_group3}

set libraries [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$corner_name.lib \
  $kit_dir/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_[dict get $suffix sram].lib]
set netlists  [list $partition_out/layout/final.v]
set spefs     {}
if {$level eq "sdt_top"} {
  lappend libraries $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_[dict get $suffix sram].lib
  lappend netlists $top_out/layout/final.v
  lappend spefs [list {} $top_out/parasitics/$corner_name.spef]
  foreach instance $instances {
    lappend spefs [list $instance $partition_out/parasitics/$corner_name.spef]
  }
} else {
  lappend spefs [list {} $partition_out/parasitics/$corner_name.spef]
}
set sdc constraints/${level}_$mode.sdc
set sources [list $sdc constraints/${level}_interface.sdc /opt/signoff/sdc.tcl]
foreach path [concat $libraries $netlists [lmap entry $spefs {lindex $entry 1}] $sources] {
  if {![file readable $path]} { stop "cannot read $path" }
}

foreach library $libraries {
  if {[catch {read_liberty $library} message]} { stop "cannot read $library: $message" }
}
foreach netlist $netlists {
  if {[catch {read_verilog $netlist} message]} { stop "cannot read $netlist: $message" }
}
if {[catch {link_design $level} message]} { stop "cannot link $level: $message" }

# The partitions must be modules here, not the leaf cell of their timing view
if {$level eq "sdt_top"} {
  foreach instance $instances {
    set cell [get_cells -quiet $instance]
    if {[llength $cell] != 1} { stop "no instance $instance in the top netlist" }
    if {![get_property $cell is_hierarchical]} { stop "$instance is linked as a leaf cell" }
  }
}

# ============================================================================
# Parasitics and constraints
# ============================================================================

# SPEF ahead of the SDC, so that the port budgets' mean clock arrival is
# taken on the extracted tree
foreach entry $spefs {
  lassign $entry instance spef
  set options [expr {$instance eq "" ? {} : [list -path $instance]}]
  if {[catch {read_spef {*}$options $spef} message]} { stop "cannot read $spef: $message" }
}

# Port budgets count from the register that the top's own sign-off took
# as its clock's mean arrival (the reference lines of its timing table).
# The SDC's at_mean_arrival would take the mean over every register of the
# flat netlist, the partitions' too, which the top's sign-off reads as
# macros: on run 28 with its ECO that mean lay 0.415 ns later at the slow
# corner, and an input path that sign-off met by 0.372 ns read -0.023 ns
# here (runs record 3.46). A copy of the SDC names that register instead.
set ::clock_tree_built 1
if {$level eq "sdt_top"} {
  set table $top_out/timing/$mode/$corner_name/sta.tsv
  if {![file readable $table]} { stop "cannot read $table" }
  set channel [open $table r]
  set references [dict create]
  foreach line [split [read $channel] "\n"] {
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq "reference"} { dict set references [lindex $fields 1] [lindex $fields 2] }
  }
  close $channel
  set interface constraints/${level}_interface.sdc
  set channel [open $interface r]
  set text [read $channel]
  close $channel
  foreach clock {clk aclk} {
    if {![dict exists $references $clock]} { stop "$table has no reference register for $clock" }
    set pin [dict get $references $clock]
    if {[llength [get_pins -quiet $pin]] != 1} { stop "reference register pin $pin is not in the flat netlist" }
    set count [regsub -all "\\\[at_mean_arrival $clock\\\]" $text \
      "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]" text]
    if {$count != 1} { stop "$interface takes at_mean_arrival $clock $count times, expected once" }
    lappend summary_references [format "%-30s %s" "reference $clock" $pin]
  }
  set copy_dir [file join $report_dir sdc_$mode]
  file mkdir $copy_dir
  set interface_copy $copy_dir/[file tail $interface]
  set channel [open $interface_copy w]
  puts -nonewline $channel $text
  close $channel
  set channel [open $sdc r]
  set text [read $channel]
  close $channel
  if {[regsub -all "source $interface\n" $text "source $interface_copy\n" text] != 1} {
    stop "$sdc sources $interface other than once"
  }
  set sdc_copy $copy_dir/[file tail $sdc]
  set channel [open $sdc_copy w]
  puts -nonewline $channel $text
  close $channel
  set sdc $sdc_copy
}
if {[catch {read_sdc $sdc} message]} { stop "cannot read $sdc: $message" }
set_propagated_clock [all_clocks]

# ============================================================================
# Timing
# ============================================================================

# Setup stands for every late check (setup, recovery, gating, output) and
# hold for every early one
set check [expr {$corner eq "slow" ? "max" : "min"}]
set slack [sta::worst_slack_cmd $check]

# OpenSTA lists every driver without parasitics, also those whose net has no
# load (tree dummy loads, unread SRAM outputs), which extraction leaves out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set listed {}
set sections 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count]} {
    incr sections
    continue
  }
  if {[string trim $line] eq ""} { continue }
  if {$sections == 0 || ![regexp {^\s+(\S+)$} $line -> name]} {
    stop "unparsed line in the parasitic annotation report: $line"
  }
  lappend listed $name
}
if {$sections != 2} { stop "unparsed parasitic annotation report" }
set unannotated_loaded {}
set unannotated_unloaded 0
foreach name $listed {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    set port [get_ports -quiet $name]
    if {[llength $port] == 1} { set pin [sta::get_port_pin $port] }
  }
  if {[llength $pin] != 1} { stop "unannotated driver $name not found" }
  set loads 0
  set net [$pin net]
  if {$net ne "NULL" && $net ne ""} {
    set iterator [$net pin_iterator]
    while {[$iterator has_next]} {
      if {[[$iterator next] is_load]} { incr loads }
    }
    $iterator finish
  }
  if {$loads > 0} { lappend unannotated_loaded $name } else { incr unannotated_unloaded }
}

set check_name [expr {$check eq "max" ? "setup" : "hold"}]
set summary {}
lappend summary [format "%-30s %s" level $level]
lappend summary [format "%-30s %s" mode $mode]
lappend summary [format "%-30s %s" corner $corner_name]
lappend summary [format "%-30s %s" netlists [join $netlists " "]]
foreach entry $spefs {
  lassign $entry instance spef
  lappend summary [format "%-30s %s" "spef [expr {$instance eq {} ? $level : $instance}]" $spef]
}
lappend summary [format "%-30s %s" sdc $sdc]
if {[info exists summary_references]} { lappend summary {*}$summary_references }
lappend summary [format "%-30s %.3f" ${check_name}_slack_ns [expr {1e9 * $slack}]]
foreach end [find_timing_paths -path_delay $check -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
  lappend summary [format "%-30s %.3f %s" "group worst [$end check_role]" [expr {1e9 * [$end slack]}] \
    [get_full_name [$end pin]]]
}
lappend summary [format "%-30s %d" unannotated_loaded_nets [llength $unannotated_loaded]]
lappend summary [format "%-30s %d" unannotated_unloaded_nets $unannotated_unloaded]
foreach name $unannotated_loaded {
  lappend summary "  unannotated $name"
}

file mkdir $report_dir
set report_file $report_dir/flat_timing_${mode}_$corner.rpt
set report [open $report_file w]
puts $report [join $summary "\n"]
puts $report ""
close $report
report_checks -path_delay $check -group_path_count 5 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 3 >> $report_file
puts [join $summary "\n"]

set failures 0
if {$slack < 0} {
  puts [format "flat_timing: FAIL: %s slack %.3f ns" $check_name [expr {1e9 * $slack}]]
  incr failures
}
if {[llength $unannotated_loaded] > 0} {
  puts "flat_timing: FAIL: [llength $unannotated_loaded] loaded nets without full parasitics"
  incr failures
}
if {$failures > 0} {
  puts "FLAT TIMING FAIL $level $mode $corner"
  exit 1
}
puts "FLAT TIMING PASS $level $mode $corner"
