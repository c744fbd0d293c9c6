# ============================================================================
# check_floorplan.tcl  Placed design against floorplan and scan targets
# ============================================================================
#
# Usage: LEVEL=sdt_lane_group [STAGE=7_detail_place] openroad -exit check_floorplan.tcl

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "check_floorplan: FAIL: $message"
}
proc stop {message} {
  puts "check_floorplan: FAIL: $message"
  exit 1
}

foreach variable {LEVEL PDK_ROOT} {
  if {![info exists ::env($variable)]} { stop "$variable is not set" }
}
set level $::env(LEVEL)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "7_detail_place"}]
set database_file build/$level/$stage.odb
set sizing_file   build/$level/reports/floorplan_sizing.rpt
foreach path [list $database_file $sizing_file] {
  if {![file readable $path]} { stop "cannot read $path" }
}

# ============================================================================
# Targets
# ============================================================================

set utilization_target 0.54
set utilization_window 0.005
set targets(sdt_lane_group) {
  top_layer        Metal5
  supply_layer     TopMetal1
  halo             {RM_IHPSG13_2P_256x32_c2_bm_bist {15.0 20.0}}
  chains           4
  west             {smp_data*}
  north            {}
  east             {*}
}
set targets(sdt_top) {
  top_layer        TopMetal1
  supply_layer     TopMetal2
  halo             {RM_IHPSG13_1P_256x64_c2_bm_bist {15.0 20.0} sdt_lane_group {2.0 12.0}}
  chains           4
  west             {smp_data* clk}
  north            {aclk aresetn rst_n s_axi_* scan_en test_mode scan_in* scan_out*}
  east             {trig_out ts_out* evt_*}
}
if {![info exists targets($level)]} { stop "unknown level $level" }
set target $targets($level)

if {[catch {read_db $database_file} message]} { stop "cannot read $database_file: $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { stop "$database_file holds no block" }
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die  [$block getDieArea]
set core [$block getCoreArea]

# ============================================================================
# Utilization at floorplan sizing
# ============================================================================

set sizing [dict create]
set channel [open $sizing_file r]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^(\S+)\s+([-0-9.]+)$} $line -> key value]} { dict set sizing $key $value }
}
close $channel
foreach key {sized_area_um2 core_width_um core_height_um} {
  if {![dict exists $sizing $key]} { stop "$sizing_file has no $key" }
}
set core_width  [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
if {abs($core_width - [dict get $sizing core_width_um]) > 0.01
    || abs($core_height - [dict get $sizing core_height_um]) > 0.01} {
  fail "core is $core_width x $core_height um, sized as [dict get $sizing core_width_um] x [dict get $sizing core_height_um]"
}
# The top's own logic fills the core less the partition column
set sized_region [expr {[dict get $sizing core_width_um] * [dict get $sizing core_height_um]}]
if {$level eq "sdt_top"} {
  if {![dict exists $sizing region_area_um2]} { stop "$sizing_file has no region_area_um2" }
  set north [$block findInst u_lane_group0]
  set south [$block findInst u_lane_group3]
  if {$north eq "NULL" || $south eq "NULL"} { stop "partitions missing from $database_file" }
  set column_area [expr {([[$north getBBox] xMax] - [$core xMin]) / $dbu * ([[$north getBBox] yMax] - [[$south getBBox] yMin]) / $dbu}]
  set region [expr {$core_width * $core_height - $column_area}]
  if {abs($region - [dict get $sizing region_area_um2]) > 0.005 * $region} {
    fail [format "top region is %.0f um2, sized as %.0f" $region [dict get $sizing region_area_um2]]
  }
  set sized_region [dict get $sizing region_area_um2]
}
set sized_utilization [expr {double([dict get $sizing sized_area_um2]) / $sized_region}]
if {abs($sized_utilization - $utilization_target) > $utilization_window} {
  fail [format "utilization at sizing %.3f, target %.2f" $sized_utilization $utilization_target]
}
if {$level eq "sdt_lane_group"} {
  set aspect [expr {$core_width / $core_height}]
  if {abs($aspect - 1.3) > 0.02} { fail [format "aspect %.3f, target 1.30" $aspect] }
}

# ============================================================================
# Macros and keep-outs
# ============================================================================

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set halos [dict get $target halo]
foreach macro $macros {
  set master [[$macro getMaster] getName]
  if {![dict exists $halos $master]} { fail "macro [$macro getName] ($master) is not expected"; continue }
  lassign [dict get $halos $master] halo_x halo_y
  set box [$macro getBBox]
  set x_low  [expr {[$box xMin] - $halo_x * $dbu}]
  set x_high [expr {[$box xMax] + $halo_x * $dbu}]
  set y_low  [expr {[$box yMin] - $halo_y * $dbu}]
  set y_high [expr {[$box yMax] + $halo_y * $dbu}]
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isFiller]} { continue }
    set cell [$inst getBBox]
    if {[$cell xMin] < $x_high && [$cell xMax] > $x_low && [$cell yMin] < $y_high && [$cell yMax] > $y_low} {
      incr intruders
    }
  }
  if {$intruders > 0} { fail "$intruders cells inside the keep-out of [$macro getName]" }
}

proc macro_box {inst} {
  set box [$inst getBBox]
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
set core_box [list [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] [expr {[$core xMax] / $dbu}] [expr {[$core yMax] / $dbu}]]
set die_box  [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]

if {$level eq "sdt_lane_group"} {
  set srams [lsort -dictionary [lmap inst $macros {$inst getName}]]
  if {[llength $srams] != 2} { fail "[llength $srams] SRAMs, expected 2" }
  lassign $srams north south
  foreach {name orientation corner} [list $north R0 north $south MX south] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { continue }
    if {[$inst getOrient] ne $orientation} { fail "$name is [$inst getOrient], expected $orientation" }
    lassign [macro_box $inst] left bottom right top
    if {[lindex $core_box 2] - $right > 0.48} { fail "$name is [expr {[lindex $core_box 2] - $right}] um from the east core edge" }
    if {$corner eq "north" && [lindex $core_box 3] - $top > 3.78} { fail "$name is not in the north-east corner" }
    if {$corner eq "south" && $bottom - [lindex $core_box 1] > 3.78} { fail "$name is not in the south-east corner" }
  }
} else {
  set partition_tops {}
  for {set group 0} {$group < 4} {incr group} {
    set inst [$block findInst u_lane_group$group]
    if {$inst eq "NULL"} { fail "u_lane_group$group is missing"; continue }
    if {[$inst getOrient] ne "R0"} { fail "u_lane_group$group is [$inst getOrient], expected R0" }
    lassign [macro_box $inst] left bottom right top
    if {abs($left - [lindex $die_box 0] - 15.0) > 0.5} {
      fail [format "u_lane_group%d stands %.2f um from the west edge, expected 15" $group [expr {$left - [lindex $die_box 0]}]]
    }
    lappend partition_tops [list $group $bottom $top]
  }
  for {set group 1} {$group < [llength $partition_tops]} {incr group} {
    set channel_height [expr {[lindex $partition_tops [expr {$group - 1}] 1] - [lindex $partition_tops $group 2]}]
    if {$channel_height < 0 || $channel_height > 25.0} {
      fail [format "channel above u_lane_group%d is %.2f um, expected 0 to 25 and north to south" $group $channel_height]
    }
  }
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x64_c2_bm_bist"} { continue }
    if {[$inst getOrient] ne "R0"} { fail "[$inst getName] is [$inst getOrient], expected R0 (pins facing south)" }
    lassign [macro_box $inst] left bottom right top
    if {[llength $partition_tops] > 0 && $bottom < [lindex $partition_tops 0 2]} { fail "[$inst getName] is not in the north band" }
    if {$left - [lindex $core_box 0] > 0.5 * ([lindex $core_box 2] - [lindex $core_box 0])} { fail "[$inst getName] is not at the west" }
  }
}

# ============================================================================
# Pins and layers
# ============================================================================

set top_layer    [[$block getTech] findLayer [dict get $target top_layer]]
set supply_layer [dict get $target supply_layer]
proc edge_of {box} {
  global die dbu
  lassign $box x_low y_low x_high y_high
  if {$x_low <= [$die xMin]} { return west }
  if {$x_high >= [$die xMax]} { return east }
  if {$y_high >= [$die yMax]} { return north }
  if {$y_low <= [$die yMin]} { return south }
  return inside
}
set clock_y ""
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  set expected ""
  foreach side {west north east} {
    if {$expected ne ""} { break }
    foreach pattern [dict get $target $side] {
      if {[string match $pattern $name]} { set expected $side; break }
    }
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {$supply} {
        if {[$layer getName] ne $supply_layer} { fail "supply pin $name on [$layer getName], expected $supply_layer" }
        continue
      }
      if {[$layer getRoutingLevel] > [$top_layer getRoutingLevel]} { fail "pin $name on [$layer getName], above [$top_layer getName]" }
      set edge [edge_of [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      if {$edge ne $expected} { fail "pin $name on the $edge edge, expected $expected" }
      if {$name eq "clk"} { set clock_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] }
    }
  }
  if {!$supply && [llength [$bterm getBPins]] == 0} { fail "pin $name is not placed" }
}
if {$level eq "sdt_top" && [llength $partition_tops] == 4} {
  set channel_low  [lindex $partition_tops 2 2]
  set channel_high [lindex $partition_tops 1 1]
  if {$clock_y eq "" || $clock_y < $channel_low || $clock_y > $channel_high} {
    fail "clk is not between u_lane_group1 and u_lane_group2"
  }
}

foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} { continue }
      if {!$supply && [$layer getRoutingLevel] > [$top_layer getRoutingLevel]} {
        fail "net [$net getName] has a wire on [$layer getName]"
      }
    }
  }
  if {$supply} { continue }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach layer [$wire getLayers] {
      if {[$layer getRoutingLevel] > [$top_layer getRoutingLevel]} { fail "net [$net getName] routed on [$layer getName]" }
    }
  }
}

# ============================================================================
# Scan
# ============================================================================

set plain 0
set unstitched 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_dfrbp* $master]} { incr plain }
  if {[string match sg13g2_sdf* $master]} {
    foreach pin {SCE SCD} {
      if {[[$inst findITerm $pin] getNet] eq "NULL"} { incr unstitched }
    }
  }
}
if {$plain > 0} { fail "$plain flip-flops are not scan flip-flops" }
if {$unstitched > 0} { fail "$unstitched scan pins are not connected" }

# A chain may end through the port buffer
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
      set input [$inst findITerm A]
      if {[$input getNet] ne "NULL"} { return [driver_of [$input getNet]] }
    }
    return $inst
  }
  return NULL
}
set chains 0
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} { continue }
  set net [$bterm getNet]
  if {$net eq "NULL"} { continue }
  set driver [driver_of $net]
  if {$driver ne "NULL" && [string match sg13g2_sdf* [[$driver getMaster] getName]]} { incr chains }
}
if {$chains < [dict get $target chains]} { fail "$chains own chains end on a scan output, expected [dict get $target chains]" }

# ============================================================================
# Verdict
# ============================================================================

if {[llength $failures] > 0} {
  puts "check_floorplan: $level $stage: [llength $failures] failure(s)"
  exit 1
}
puts [format "check_floorplan: %s %s: PASS (utilization at sizing %.3f, %d chains)" $level $stage $sized_utilization $chains]
