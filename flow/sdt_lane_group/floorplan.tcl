# ============================================================================
# floorplan.tcl  Partition outline, SRAM corners and edge pins
# ============================================================================

source flow/common.tcl

read_libraries
read_layouts
read_verilog $build_dir/1_synth.v
link_design sdt_lane_group
apply_setup

# Synthesis buffers go; repair after placement rebuilds what timing needs
remove_buffers

# ============================================================================
# Outline from the synthesized area
# ============================================================================

# The netlist's flip-flops become scan flip-flops before placement, and
# the clock tree and repair add about 15%. The core then holds that area
# and the SRAMs at the floorplan utilization, 1.3 times wider than tall.
set block       [ord::get_db_block]
set database    [ord::get_db]
set dbu         [$block getDbUnitsPerMicron]
set cell_area   0.0
set macro_area  0.0
set flops       0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match sg13g2_dfrbp* [$master getName]]} { incr flops }
}

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set scan_growth   [expr {$flops * ([master_area sg13g2_sdfrbpq_1] - [master_area sg13g2_dfrbpq_1])}]
set repair_growth 1.15
set sized_area    [expr {($cell_area + $scan_growth) * $repair_growth + $macro_area}]
set core_area     [expr {$sized_area / $floorplan_utilization}]

set site_width    0.48
set row_height    3.78
set aspect        1.3
set core_width    [expr {$site_width * ceil(sqrt($core_area * $aspect) / $site_width)}]
set core_height   [expr {$row_height * ceil($core_area / $core_width / $row_height)}]
# The core keeps 5 sites from the east and west die edges and one row from
# the north and south ones, as the top does. The top's die grows by four
# times each row that a partition gains.
set core_margin   [expr {5 * $site_width}]
set core_bottom   [expr {1 * $row_height}]
set die_width     [expr {$core_width + 2 * $core_margin}]
set die_height    [expr {$core_height + 2 * $core_bottom}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_bottom [expr {$core_margin + $core_width}] [expr {$core_bottom + $core_height}]] \
  -site      CoreSite

file mkdir $build_dir/reports
set sizing [open $build_dir/reports/floorplan_sizing.rpt w]
puts $sizing [format "%-22s %12.0f" cell_area_um2    $cell_area]
puts $sizing [format "%-22s %12d"   flops            $flops]
puts $sizing [format "%-22s %12.0f" scan_growth_um2  $scan_growth]
puts $sizing [format "%-22s %12.2f" repair_growth    $repair_growth]
puts $sizing [format "%-22s %12.0f" macro_area_um2   $macro_area]
puts $sizing [format "%-22s %12.0f" sized_area_um2   $sized_area]
puts $sizing [format "%-22s %12.2f" utilization      $floorplan_utilization]
puts $sizing [format "%-22s %12.2f" core_width_um    $core_width]
puts $sizing [format "%-22s %12.2f" core_height_um   $core_height]
puts $sizing [format "%-22s %12.2f" die_width_um     $die_width]
puts $sizing [format "%-22s %12.2f" die_height_um    $die_height]
close $sizing

# Tracks on the cells' grid: 0.48 um across and 0.42 um up on Metal1 to Metal5
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0
set_layers

# ============================================================================
# History SRAMs
# ============================================================================

# Lanes 0 and 1 run in the north half, so their SRAM takes the north-east
# corner with its bottom-edge pins facing south. The SRAM of lanes 2 and 3
# takes the south-east corner, mirrored so that its pins face north.
set core         [$block getCoreArea]
set core_left    [expr {[$core xMin] / double($dbu)}]
set core_right   [expr {[$core xMax] / double($dbu)}]
set core_low     [expr {[$core yMin] / double($dbu)}]
set core_high    [expr {[$core yMax] / double($dbu)}]

set history_srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_sram} { lappend history_srams [$inst getName] }
}
set history_srams [lsort -dictionary $history_srams]
if {[llength $history_srams] != 2} {
  error "expected two $partition_sram instances, found [llength $history_srams]"
}

set sram_master  [$database findMaster $partition_sram]
set sram_width   [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height  [expr {[$sram_master getHeight] / double($dbu)}]
set sram_left    [expr {$site_width * floor(($core_right - $sram_width) / $site_width)}]
set north_bottom [expr {$core_low + $row_height * floor(($core_high - $core_low - $sram_height) / $row_height)}]

place_macro -macro_name [lindex $history_srams 0] -location [list $sram_left $north_bottom] -orientation R0
place_macro -macro_name [lindex $history_srams 1] -location [list $sram_left $core_low] -orientation MX
foreach name $history_srams {
  [$block findInst $name] setPlacementStatus FIRM
}

# Keep-out: no cell within 15 um beside an SRAM or 20 um in front of its
# pins. Rows are cut for the legalizer, and a hard blockage holds the
# global placer off the same area.
set halo_x 15.0
set halo_y 20.0
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
foreach name $history_srams {
  set box [[$block findInst $name] getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - int($halo_x * $dbu)}] [expr {[$box yMin] - int($halo_y * $dbu)}] \
    [expr {[$box xMax] + int($halo_x * $dbu)}] [expr {[$box yMax] + int($halo_y * $dbu)}]
}

# ============================================================================
# Pins
# ============================================================================

# Each lane's 40 samples enter in that lane's band of the west edge, lane 0
# in the north, evenly spaced so that the top can give every bit its own
# port buffer beside it. Every other port leaves on the east edge between
# the SRAMs.
set band_height [expr {($core_high - $core_low) / 4.0}]
set pin_pitch   [expr {$band_height / 40.0}]
for {set bit 0} {$bit < 160} {incr bit} {
  set lane [expr {$bit / 40}]
  set y [expr {$core_high - $lane * $band_height - ($bit % 40 + 0.5) * $pin_pitch}]
  set y [expr {0.42 * round($y / 0.42)}]
  place_pin -pin_name "smp_data\[$bit\]" -layer Metal3 -location [list 0 $y] -pin_size {0.72 0.20} -force_to_die_boundary
}

set east_names {}
foreach port [get_ports *] {
  set name [get_name $port]
  if {![string match smp_data* $name]} { lappend east_names $name }
}
set east_low  [expr {$core_low + $sram_height + $halo_y}]
set east_high [expr {$north_bottom - $halo_y}]
set_io_pin_constraint -pin_names $east_names -region right:$east_low-$east_high

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 1 -min_distance_in_tracks

save_stage 2_floorplan
report_stage 2_floorplan
