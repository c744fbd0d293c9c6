# ============================================================================
# global_place.tcl  Timing-driven global placement
# ============================================================================

source flow/common.tcl
open_stage 4_pdn

# At the top's 0.62, which timing-driven placement raised to 0.67, cells
# packed near their connections: bins of the east strip reached 93% after
# the tree while its southern 450 um stayed empty, and the detailed router
# met 15,338 Metal2 shorts in its first pass (run 19). The top's density
# target sits just above its padded utilization of 50.5%, so the strip
# fills evenly.
set density [expr {$level eq "sdt_top" ? 0.55 : $place_density}]

# The top's port buffer column west of the partitions is for the sample
# buffers and the delay cells that hold repair adds to them. Left open, the
# placer filled its north end with the event log's tie cells, buffers and
# registers, whose nets to the event SRAM then crossed u_lane_group0, and
# the first global route overflowed (runs 39 and 40). The column is blocked
# while the placer spreads the cells and opened again for the repairs.
set column_blockage ""
if {$level eq "sdt_top"} {
  set block  [ord::get_db_block]
  set core   [$block getCoreArea]
  set north  [[$block findInst u_lane_group0] getBBox]
  set south  [[$block findInst u_lane_group3] getBBox]
  set column_blockage [odb::dbBlockage_create $block [$core xMin] [$south yMin] [$north xMin] [$north yMax]]
}

global_placement -density $density -timing_driven -routability_driven \
  -pad_left $cell_padding_sites -pad_right $cell_padding_sites

if {$column_blockage ne ""} {
  odb::dbBlockage_destroy $column_blockage
}

# The register bridge's decode registers sit at the centre of their loads.
# Their data comes from the AXI slave at the north end of the strip with
# nothing between, and their outputs pass about twelve gates of decode
# placed about 1.9 mm south, by the registers that the decode loads along
# the strip. The placer put them by the AXI slave on runs 24 and 28, and
# the net to the decode took 1.4 to 1.5 ns of a 7.27 ns cycle (runs record
# 3.44); placed by the decode, the long wire falls on the request path.
proc place_at_loads {patterns} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set match 0
    foreach pattern $patterns { if {[string match $pattern $name]} { set match 1 } }
    if {!$match} { continue }
    set q [$inst findITerm Q]
    if {$q eq "NULL" || [$q getNet] eq "NULL"} { error "place_at_loads: $name has no Q net" }
    set x 0
    set y 0
    set loads 0
    foreach iterm [[$q getNet] getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      lassign [$iterm getAvgXY] found lx ly
      incr x $lx
      incr y $ly
      incr loads
    }
    if {$loads == 0} { continue }
    $inst setLocation [expr {$x / $loads}] [expr {$y / $loads}]
    incr moved
  }
  if {$moved == 0} { error "place_at_loads: no register matches $patterns" }
  puts "registers placed at the centre of their loads: $moved"
}
if {$level eq "sdt_top"} {
  place_at_loads {u_reg_bridge/access_address* u_reg_bridge/access_write*}
}

# Chains follow the placed flip-flops
source flow/scan_chains.tcl
stitch_scan_chains $level

estimate_parasitics -placement

global_connect
check_stage
save_stage 5_global_place
report_stage 5_global_place
