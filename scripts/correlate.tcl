# ============================================================================
# correlate.tcl  Estimated against extracted parasitics on long nets
# ============================================================================
#
# Usage: LEVEL=sdt_lane_group [REFERENCE=13_final] [RC_TABLE=file] openroad -exit -no_init -threads 4 scripts/correlate.tcl
#
# The extracted side is the final database with its SPEF, or with
# REFERENCE=11_detail_route the detailed route with the SPEF that the ECO
# stage's extraction writes. RC_TABLE names a file of set_layer_rc and
# set_wire_rc commands that the estimate sessions read after the kit's
# table, to measure another table on the same databases.

proc stop {message} {
  puts "correlate: FAIL: $message"
  exit 1
}

if {![info exists ::env(LEVEL)]} { stop "LEVEL is not set" }
set level $::env(LEVEL)
if {$level ni {sdt_lane_group sdt_top}} { stop "unknown level $level" }
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/measure/$level"}]
set threads    [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set ref_stage  [expr {[info exists ::env(REFERENCE)] ? $::env(REFERENCE) : "13_final"}]
if {$ref_stage ni {11_detail_route 13_final}} { stop "unknown reference stage $ref_stage" }

# Each database is read in a session of its own, because a session holds
# one. The first session runs the others and joins their net tables.
if {[info exists ::env(CORRELATE_STAGE)]} {

  # ==========================================================================
  # Net table of one database, slow corner
  # ==========================================================================

  set stage $::env(CORRELATE_STAGE)
  source flow/common.tcl
  set corners {slow {stdcell slow_1p08V_125C sram slow_1p08V_125C}}
  # The nominal table against the nominal extraction (specification,
  # section 10), without the corner's capacitance scale
  set capacitance_scale {slow 1.0}
  if {$stage ne "7_detail_place"} { set ::clock_tree_built 1 }
  open_stage $stage
  if {[info exists ::env(RC_TABLE)] && $stage ne $ref_stage} {
    source $::env(RC_TABLE)
  }

  switch $stage {
    7_detail_place - 8_cts { estimate_parasitics -placement }
    9_global_route {
      if {![grt::have_routes]} { stop "$build_dir/$stage.odb holds no global route" }
      estimate_parasitics -global_routing
      report_wire_length -net * -global_route -verbose -file $report_dir/correlate_global_route_length.txt
    }
    11_detail_route - 13_final { read_spef $build_dir/$stage.spef }
    default  { stop "no parasitics source for stage $stage" }
  }
  sta::find_delays

  # Routed length comes from the detailed route, where there is one. The
  # file keeps each layer's length and the via count for the causes.
  set routed_length [dict create]
  if {$stage eq $ref_stage} {
    set length_file $report_dir/correlate_wire_length.txt
    report_wire_length -net * -detailed_route -verbose -file $length_file
    set channel [open $length_file r]
    foreach line [lrange [split [string trimright [read $channel] "\n"] "\n"] 1 end] {
      if {![regexp {^drt: (\S+) ([0-9.eE+-]+) } $line -> name length]} {
        close $channel
        stop "unparsed line in $length_file: $line"
      }
      dict set routed_length $name $length
    }
    close $channel
    if {[dict size $routed_length] == 0} { stop "no routed net in $build_dir/$stage.odb" }
  }

  set scene [sta::find_scene slow]
  set dbu   [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set table [open $report_dir/correlate_$stage.tsv w]
  foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] in {POWER GROUND} || [$db_net isSpecial]} { continue }
    set pins {}
    set iterator [$net pin_iterator]
    while {[$iterator has_next]} { lappend pins [$iterator next] }
    $iterator finish
    if {[llength $pins] < 2} { continue }
    set terms [lsort [lmap pin $pins {get_full_name $pin}]]

    set box  [$db_net getTermBBox]
    set hpwl [expr {([$box dx] + [$box dy]) / $dbu}]
    set name [$db_net getName]
    set routed [expr {[dict exists $routed_length $name] ? [dict get $routed_length $name] : -1}]

    # Wire delay is OpenSTA's wire arc delay from the driver pin to each
    # load pin, the largest over loads and edges, before derates
    set delay 0.0
    set clock 0
    foreach pin $pins {
      if {![$pin is_driver]} { continue }
      if {[sta::is_clock $pin]} { set clock 1 }
      foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
          set edge [$edges next]
          if {[$edge role] ne "wire"} { continue }
          foreach arc [$edge timing_arcs] {
            set delay [expr {max($delay, [$edge arc_delay $arc $scene max])}]
          }
        }
        $edges finish
      }
    }

    puts $table [join [list $name [zlib crc32 [join $terms " "]] [llength $terms] \
      [format %.3f $hpwl] [format %.3f $routed] \
      [format %.4f [expr {1e15 * [$net wire_capacitance $scene max]}]] \
      [format %.4f [expr {1e12 * $delay}]] $clock] "\t"]
  }
  close $table
  puts "correlate: $stage net table written"
  exit 0
}

# ============================================================================
# Database sessions
# ============================================================================

set estimates {
  7_detail_place placement
  8_cts          placement
  9_global_route global_routing
}
set stages [concat [dict keys $estimates] $ref_stage]
set tables build/tech/layer_rc.tcl
if {[info exists ::env(RC_TABLE)]} { lappend tables $::env(RC_TABLE) }
foreach path [concat [lmap stage $stages {string cat build/$level/$stage.odb}] build/$level/$ref_stage.spef \
                $tables] {
  if {![file readable $path]} { stop "cannot read $path" }
}
if {[auto_execok openroad] eq ""} { stop "openroad is not on the PATH" }
file mkdir $report_dir

# Columns: name, pin checksum, pins, half perimeter, routed length (-1 for
# none), wire capacitance (fF), wire delay (ps), clock driver (0 or 1)
set nets [dict create]
foreach stage $stages {
  set table_file $report_dir/correlate_$stage.tsv
  file delete $table_file
  set ::env(CORRELATE_STAGE) $stage
  if {[catch {exec openroad -exit -no_init -threads $threads -log $report_dir/correlate_$stage.log \
                [info script] > /dev/null 2>@1} message]} {
    stop "$stage session failed, see $report_dir/correlate_$stage.log"
  }
  if {![file readable $table_file]} { stop "$stage session wrote no $table_file" }
  set channel [open $table_file r]
  set rows {}
  foreach line [split [string trimright [read $channel] "\n"] "\n"] {
    set fields [split $line "\t"]
    if {[llength $fields] != 8} { close $channel; stop "unparsed line in $table_file: $line" }
    foreach value [lrange $fields 1 end] {
      if {![string is double -strict $value]} { close $channel; stop "unparsed line in $table_file: $line" }
    }
    dict set rows [lindex $fields 0] [lrange $fields 1 end]
  }
  close $channel
  if {[dict size $rows] == 0} { stop "$table_file holds no net" }
  dict set nets $stage $rows
}
unset ::env(CORRELATE_STAGE)

# ============================================================================
# Comparison on nets over 100 um
# ============================================================================

# Extracted nets are chosen by their routed length, estimated ones by the
# half perimeter of their pins. A net whose pins changed between the
# databases is counted apart and not compared.
set length_limit 100.0
set tolerance    0.15
set mean_limit   0.05
set share_limit  0.95

proc net_length {row} {
  lassign $row checksum pins hpwl routed
  return [expr {$routed >= 0 ? $routed : $hpwl}]
}
proc within {estimated extracted} {
  global tolerance
  if {$extracted <= 0} { return [expr {$estimated <= 0}] }
  return [expr {abs($estimated - $extracted) <= $tolerance * $extracted}]
}

set final [dict get $nets $ref_stage]
set long_final {}
set final_unannotated 0
dict for {name row} $final {
  if {[net_length $row] <= $length_limit} { continue }
  if {[lindex $row 4] <= 0} { incr final_unannotated; continue }
  lappend long_final $name
}
if {[llength $long_final] == 0} { stop "no extracted net over $length_limit um" }

set failures {}
set report_file $report_dir/correlate.rpt
set report [open $report_file w]
puts $report "Estimated against extracted parasitics, $level, slow corner, nets over $length_limit um"
puts $report "Wire capacitance and wire delay are OpenSTA's. Wire delay is the wire arc delay from the driver pin"
puts $report "to each load pin, the largest per net, before derates. The extracted figures are $ref_stage.odb with"
puts $report "$ref_stage.spef. The estimates use [join $tables {, then }]."
puts $report ""
puts $report [format "%-28s %d" "extracted nets over limit" [llength $long_final]]
puts $report [format "%-28s %d" "extracted, not annotated" $final_unannotated]
puts $report ""
puts $report [format "%-30s %8s %8s %8s %8s %8s %9s %9s %8s %8s %8s %8s %8s %8s" \
  estimate compared only_ext only_est changed no_est cap_est cap_ext cap_err delay_est delay_ext \
  delay_err cap_15 delay_15]

dict for {stage source} $estimates {
  set estimated [dict get $nets $stage]
  set only_extracted 0
  set changed 0
  set unestimated 0
  set compared 0
  set cap_estimated 0.0
  set cap_extracted 0.0
  set delay_estimated 0.0
  set delay_extracted 0.0
  set cap_within 0
  set delay_within 0
  foreach name $long_final {
    if {![dict exists $estimated $name]} { incr only_extracted; continue }
    set row [dict get $estimated $name]
    set reference [dict get $final $name]
    if {[lindex $row 0] != [lindex $reference 0]} { incr changed; continue }
    if {[lindex $row 4] <= 0} { incr unestimated; continue }
    incr compared
    set cap_estimated   [expr {$cap_estimated + [lindex $row 4]}]
    set cap_extracted   [expr {$cap_extracted + [lindex $reference 4]}]
    set delay_estimated [expr {$delay_estimated + [lindex $row 5]}]
    set delay_extracted [expr {$delay_extracted + [lindex $reference 5]}]
    incr cap_within   [within [lindex $row 4] [lindex $reference 4]]
    incr delay_within [within [lindex $row 5] [lindex $reference 5]]
  }
  set only_estimated 0
  dict for {name row} $estimated {
    if {![dict exists $final $name] && [net_length $row] > $length_limit} { incr only_estimated }
  }
  set label "$stage $source"
  if {$compared == 0} {
    lappend failures "$label: no net to compare"
    puts $report [format "%-30s %8d %8d %8d %8d %8d" $label 0 $only_extracted $only_estimated $changed $unestimated]
    continue
  }
  set cap_error   [expr {($cap_estimated - $cap_extracted) / $cap_extracted}]
  set delay_error [expr {$delay_extracted > 0 ? ($delay_estimated - $delay_extracted) / $delay_extracted : 0.0}]
  set cap_share   [expr {double($cap_within) / $compared}]
  set delay_share [expr {double($delay_within) / $compared}]
  puts $report [format "%-30s %8d %8d %8d %8d %8d %9.2f %9.2f %+7.1f%% %9.3f %9.3f %+7.1f%% %7.1f%% %7.1f%%" \
    $label $compared $only_extracted $only_estimated $changed $unestimated \
    [expr {$cap_estimated / $compared}] [expr {$cap_extracted / $compared}] [expr {100 * $cap_error}] \
    [expr {$delay_estimated / $compared}] [expr {$delay_extracted / $compared}] [expr {100 * $delay_error}] \
    [expr {100 * $cap_share}] [expr {100 * $delay_share}]]
  if {abs($cap_error) > $mean_limit} {
    lappend failures [format "%s: mean capacitance %+.1f%% from extraction, at most 5%%" $label [expr {100 * $cap_error}]]
  }
  if {abs($delay_error) > $mean_limit} {
    lappend failures [format "%s: mean wire delay %+.1f%% from extraction, at most 5%%" $label [expr {100 * $delay_error}]]
  }
  if {$cap_share < $share_limit} {
    lappend failures [format "%s: %.1f%% of nets within 15%% in capacitance, at least 95%%" $label [expr {100 * $cap_share}]]
  }
  if {$delay_share < $share_limit} {
    lappend failures [format "%s: %.1f%% of nets within 15%% in wire delay, at least 95%%" $label [expr {100 * $delay_share}]]
  }
}
puts $report ""
puts $report "Capacitance in fF and delay in ps are means over the compared nets. only_ext: extracted nets over"
puts $report "the limit with no net of that name in the estimate; only_est: estimated nets over the limit with no"
puts $report "extracted net of that name; changed: same name, other pins; no_est: not annotated by the estimate."
foreach failure $failures {
  puts $report "FAIL $failure"
}
close $report
puts [exec cat $report_file]

if {[llength $failures] > 0} {
  puts "CORRELATION FAIL $level: [llength $failures] target(s) missed"
  exit 1
}
puts "CORRELATION PASS $level"
