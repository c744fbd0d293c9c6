# ============================================================================
# stage_slack.tcl  Setup slack of each endpoint group by stage
# ============================================================================
#
# Usage: LEVEL=sdt_lane_group openroad -exit -no_init -threads 4 scripts/stage_slack.tcl

proc stop {message} {
  puts "stage_slack: FAIL: $message"
  exit 1
}

if {![info exists ::env(LEVEL)]} { stop "LEVEL is not set" }
set level $::env(LEVEL)
if {$level ni {sdt_lane_group sdt_top}} { stop "unknown level $level" }
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/measure/$level"}]
set threads    [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Each stage is timed in a session of its own, because a session holds one
# database. The first session runs the others and compares their tables.
if {[info exists ::env(SLACK_STAGE)]} {

  # ==========================================================================
  # One stage, slow corner, functional mode
  # ==========================================================================

  set stage $::env(SLACK_STAGE)
  source flow/common.tcl
  set corners {slow {stdcell slow_1p08V_125C sram slow_1p08V_125C}}
  read_libraries
  read_db $build_dir/$stage.odb

  # Every database from the clock tree on is timed with its built tree
  if {$stage ne "7_detail_place"} { set ::clock_tree_built 1 }
  read_sdc constraints/${level}_func.sdc
  source_rc_table
  set_layers
  set_gate_latency

  switch $stage {
    7_detail_place - 8_cts { estimate_parasitics -placement }
    9_global_route {
      if {![grt::have_routes]} { stop "$build_dir/$stage.odb holds no global route" }
      estimate_parasitics -global_routing
    }
    13_final { read_extraction $build_dir/13_final.spef }
    default  { stop "no parasitics source for stage $stage" }
  }

  # Endpoints by their first hierarchy level, SRAM pins and output ports apart
  set worst [dict create]
  foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e6} { continue }
    if {[$pin is_top_level_port]} {
      set group outputs
    } else {
      set inst [$pin instance]
      if {[get_property $inst ref_name] in $srams} {
        set group sram
      } else {
        set name [string map {\\ {}} [get_full_name $inst]]
        set slash [string first / $name]
        set group [expr {$slash < 0 ? "top" : [string range $name 0 [expr {$slash - 1}]]}]
      }
    }
    if {![dict exists $worst $group] || $slack < [lindex [dict get $worst $group] 0]} {
      dict set worst $group [list $slack [string map {\\ {}} [get_full_name $pin]]]
    }
  }
  if {[dict size $worst] == 0} { stop "no constrained endpoint in $stage" }

  set table [open $report_dir/stage_slack_$stage.tsv w]
  dict for {group entry} $worst {
    puts $table [join [list $group {*}$entry] "\t"]
  }
  close $table
  puts "stage_slack: $stage [dict size $worst] groups"
  exit 0
}

# ============================================================================
# Stage sessions
# ============================================================================

source flow/tech/margins.tcl
set stages {7_detail_place 8_cts 9_global_route 13_final}
set margins [dict create 7_detail_place $setup_margin(place) 8_cts $setup_margin(cts) \
  9_global_route $setup_margin(route)]
foreach path [concat [lmap stage $stages {string cat build/$level/$stage.odb}] build/$level/13_final.spef] {
  if {![file readable $path]} { stop "cannot read $path" }
}
if {[auto_execok openroad] eq ""} { stop "openroad is not on the PATH" }
file mkdir $report_dir

set slack [dict create]
foreach stage $stages {
  set table_file $report_dir/stage_slack_$stage.tsv
  file delete $table_file
  set ::env(SLACK_STAGE) $stage
  if {[catch {exec openroad -exit -no_init -threads $threads -log $report_dir/stage_slack_$stage.log \
                [info script] > /dev/null 2>@1} message]} {
    stop "$stage session failed, see $report_dir/stage_slack_$stage.log"
  }
  if {![file readable $table_file]} { stop "$stage session wrote no $table_file" }
  set channel [open $table_file r]
  foreach line [split [string trimright [read $channel] "\n"] "\n"] {
    set fields [split $line "\t"]
    if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 1]]} {
      close $channel
      stop "unparsed line in $table_file: $line"
    }
    lassign $fields group value endpoint
    dict set slack $group $stage $value
    dict set slack $group $stage,endpoint $endpoint
  }
  close $channel
}
unset ::env(SLACK_STAGE)

# ============================================================================
# Comparison with the extracted figure
# ============================================================================

# A stage ahead of extraction held its own margin, so the group's extracted
# slack may fall below that stage's slack by that margin at most.
set failures {}
set report_file $report_dir/stage_slack.rpt
set report [open $report_file w]
puts $report "Worst setup slack (ns) per endpoint group, $level, func mode, slow corner"
puts $report "Difference is the stage's slack less the extracted 13_final slack. Stage margins (ns) are\
  [join [lmap stage [dict keys $margins] {string cat $stage " " [dict get $margins $stage]}] {, }]."
puts $report ""
puts $report [format "%-18s %9s %9s %9s %9s   %9s %9s %9s" group 7_place 8_cts 9_groute 13_final \
  d_place d_cts d_groute]
foreach group [lsort -dictionary [dict keys $slack]] {
  set row [list $group]
  foreach stage $stages {
    if {[dict exists $slack $group $stage]} {
      lappend row [format %.3f [dict get $slack $group $stage]]
    } else {
      lappend row -
    }
  }
  if {![dict exists $slack $group 13_final]} {
    lappend failures "$group has no constrained endpoint at 13_final"
    lappend row - - -
  } else {
    set final [dict get $slack $group 13_final]
    foreach stage [lrange $stages 0 end-1] {
      if {![dict exists $slack $group $stage]} {
        lappend failures "$group has no constrained endpoint at $stage"
        lappend row -
        continue
      }
      set difference [expr {[dict get $slack $group $stage] - $final}]
      lappend row [format %+.3f $difference]
      if {$difference > [dict get $margins $stage]} {
        lappend failures [format "%s lost %.3f ns from %s to 13_final, margin %.2f ns" \
          $group $difference $stage [dict get $margins $stage]]
      }
    }
  }
  puts $report [format "%-18s %9s %9s %9s %9s   %9s %9s %9s" {*}$row]
}
puts $report ""
puts $report "Worst endpoint per group at 13_final"
foreach group [lsort -dictionary [dict keys $slack]] {
  if {[dict exists $slack $group 13_final,endpoint]} {
    puts $report [format "  %-18s %s" $group [dict get $slack $group 13_final,endpoint]]
  }
}
foreach failure $failures {
  puts $report "FAIL $failure"
}
close $report
puts [exec cat $report_file]

if {[llength $failures] > 0} {
  puts "STAGE SLACK FAIL $level: [llength $failures] group(s) beyond their stage margin"
  exit 1
}
puts "STAGE SLACK PASS $level"
