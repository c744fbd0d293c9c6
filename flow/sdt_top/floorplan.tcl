# ============================================================================
# floorplan.tcl  Top die, partition column, event SRAM and edge pins
# ============================================================================

source flow/common.tcl

read_libraries
read_layouts
read_verilog $build_dir/1_synth.v
link_design sdt_top
apply_setup

# Synthesis buffers go; repair after placement rebuilds what timing needs
remove_buffers

set block    [ord::get_db_block]
set database [ord::get_db]
set dbu      [$block getDbUnitsPerMicron]

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
proc master_area {name} {
  lassign [master_size $name] width height
  return [expr {$width * $height}]
}

# ============================================================================
# Top logic area
# ============================================================================

# As in the partition: scan flip-flops, 15% for the tree and repair, and
# the event SRAM, all at the floorplan utilization.
set cell_area  0.0
set sram_area  0.0
set flops      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name eq "sdt_lane_group"} { continue }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match sg13g2_dfrbp* $name]} { incr flops }
}
set scan_growth   [expr {$flops * ([master_area sg13g2_sdfrbpq_1] - [master_area sg13g2_dfrbpq_1])}]

# The top's registers wait for the partitions' own insertion delay in
# delay buffers. Run 16 grew the scan-replaced cell area by 31% to its final
# database (323,522 um2 to 424,604 um2), where the partition's grew by 15%;
# run 21 grew it by 31% to its global route (350,379 um2 to 457,907 um2).
# Run 22 sized the region with 1.28 for the die-area goal: its narrower
# strip took 1,863 hold buffers in place of 1,266, its legalizer moved
# cells 229,253 um in all and its global route overflowed by 58,120, so
# the region keeps the measured growth and the goal is met in the frame.
set repair_growth 1.31
set sized_area    [expr {($cell_area + $scan_growth) * $repair_growth + $sram_area}]

# ============================================================================
# Die from the regions
# ============================================================================

# West to east: the 17 um port buffer column, the partition column and the
# east strip. South to north: the four partitions with their channels from
# the core's south edge, and the north band with the event SRAM, its pin keep-out and a
# channel above u_lane_group0.
set site_width      0.48
set row_height      3.78
set track_height    0.42
lassign [master_size sdt_lane_group] partition_width partition_height
lassign [master_size $event_sram] sram_width sram_height
set channel_height  20.16
set sram_halo_x     15.0
set sram_halo_y     20.0
set partition_halo  2.0

# The core keeps 5 sites from the east and west die edges and one row from
# the north and south ones, room for the pins' access, since the outline
# of runs 20 and 21 (5,317,996 um2) lies 0.3% over the die-area goal.
set core_margin     [expr {5 * $site_width}]
set core_bottom     [expr {1 * $row_height}]
# The port buffer column takes a sample buffer and two delay cells of hold
# repair in one row (11.04 um) beside the partition halo. At 22 sites it
# took one delay cell a row, and with two on most of u_lane_group0's inputs
# the legalizer moved delay cells up to 250 um from their pins (run 39).
set column_sites    30
set column_left     [expr {$core_margin + $column_sites * $site_width}]
set column_bottom   $core_bottom
set column_height   [expr {4 * $partition_height + 3 * $channel_height}]
set column_top      [expr {$column_bottom + $column_height}]
set band_height     [expr {$sram_height + $sram_halo_y + $channel_height + 2 * $row_height}]
set core_height     [expr {$row_height * ceil(($column_top + $band_height - $core_bottom) / $row_height)}]

# The east strip takes what the north band leaves of the region. The port
# buffer column west of the partitions has rows too, so its first 22 sites
# count as placeable area. The sites added for the delay cells do not.
set column_width    [expr {$column_left + $partition_width - $core_margin}]
set buffer_column   [expr {22 * $site_width * $column_height}]
set region_area     [expr {$sized_area / $floorplan_utilization - $buffer_column}]
set strip_width     [expr {($region_area - $column_width * $core_height + $column_width * $column_height) / $core_height}]
set strip_width     [expr {$site_width * ceil($strip_width / $site_width)}]
set core_width      [expr {$column_width + $strip_width}]
set die_width       [expr {$core_width + 2 * $core_margin}]
set die_height      [expr {$core_height + 2 * $core_bottom}]
set region_built    [expr {$core_width * $core_height - $column_width * $column_height}]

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
puts $sizing [format "%-22s %12.0f" macro_area_um2   $sram_area]
puts $sizing [format "%-22s %12.0f" sized_area_um2   $sized_area]
puts $sizing [format "%-22s %12.2f" utilization      $floorplan_utilization]
puts $sizing [format "%-22s %12.0f" region_area_um2  $region_built]
puts $sizing [format "%-22s %12.2f" strip_width_um   $strip_width]
puts $sizing [format "%-22s %12.2f" band_height_um   $band_height]
puts $sizing [format "%-22s %12.2f" core_width_um    $core_width]
puts $sizing [format "%-22s %12.2f" core_height_um   $core_height]
puts $sizing [format "%-22s %12.2f" die_width_um     $die_width]
puts $sizing [format "%-22s %12.2f" die_height_um    $die_height]
close $sizing

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0
set_layers

# ============================================================================
# Partitions and event SRAM
# ============================================================================

# u_lane_group0 in the north to u_lane_group3 in the south, all R0, so that
# lane l of the top meets the samples of partition l/4
for {set group 0} {$group < 4} {incr group} {
  set bottom [expr {$column_top - ($group + 1) * $partition_height - $group * $channel_height}]
  place_macro -macro_name u_lane_group$group -location [list $column_left $bottom] -orientation R0
  [$block findInst u_lane_group$group] setPlacementStatus FIRM
}

# The event SRAM sits at the west of the north band with its pins facing south
set sram_name ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $event_sram} { set sram_name [$inst getName] }
}
if {$sram_name eq ""} { error "no $event_sram instance" }
set core_top  [expr {$core_bottom + $core_height}]
set sram_left [expr {$column_left + 4 * $site_width}]
set sram_low  [expr {$core_bottom + $row_height * floor(($core_top - $core_bottom - $sram_height) / $row_height)}]
place_macro -macro_name $sram_name -location [list $sram_left $sram_low] -orientation R0
[$block findInst $sram_name] setPlacementStatus FIRM

# Rows stay clear around the SRAM's sides and pins. Beside the partitions a
# narrow margin keeps cells off their edges, and the channels between them
# keep no rows at all: they carry wires only.
set sram_inst [$block findInst $sram_name]
cut_rows -halo_width_x $partition_halo -halo_width_y [expr {0.5 * $channel_height + $partition_halo}]
set sram_box [$sram_inst getBBox]
set keep_out [odb::dbBlockage_create $block \
  [expr {[$sram_box xMin] - int($sram_halo_x * $dbu)}] [expr {[$sram_box yMin] - int($sram_halo_y * $dbu)}] \
  [expr {[$sram_box xMax] + int($sram_halo_x * $dbu)}] [expr {[$sram_box yMax]}]]

# ============================================================================
# Sample port buffers
# ============================================================================

# Every sample input gets its port buffer here, placed in the west column
# on the row of the partition pin that it drives. The other ports are
# buffered after global placement.
set buffer_master [$database findMaster sg13g2_buf_2]
set buffer_width  [expr {[$buffer_master getWidth] / double($dbu)}]
set buffer_x      $core_margin
set column_slots  [expr {int(($column_left - $partition_halo - $core_margin) / $buffer_width)}]
set taken         [dict create]
set row_orient    [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  if {$row_x <= int($buffer_x * $dbu)} { dict set row_orient $row_y [$row getOrient] }
}
foreach port [get_ports smp_data*] {
  set name [get_name $port]
  regexp {\[([0-9]+)\]} $name -> bit
  set group [expr {$bit / 160}]
  set pin   "u_lane_group$group/smp_data\[[expr {$bit % 160}]\]"
  set pin_y [expr {[lindex [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] 2] / double($dbu)}]
  set row   [expr {int(round(($pin_y - $core_bottom - 0.5 * $row_height) / $row_height))}]
  # A full row passes the buffer to the nearest row with a free slot
  set found 0
  foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
    for {set slot 0} {$slot < $column_slots} {incr slot} {
      if {![dict exists $taken [expr {$row + $step}],$slot]} { set found 1; break }
    }
    if {$found} { set row [expr {$row + $step}]; break }
  }
  if {!$found} { error "no free slot near the pin of smp_data\[$bit\]" }
  dict set taken $row,$slot 1
  set x [expr {$buffer_x + $slot * $buffer_width}]
  set y [expr {$core_bottom + $row * $row_height}]
  set buffer_name "smp_buffer_$bit"
  set buffer [sta::sta_to_db_inst [insert_buffer -net [get_nets -of_objects [get_pins $pin]] \
    -buffer_cell sg13g2_buf_2 -buffer_name "${buffer_name}_" -net_name "smp_buffered_${bit}_" -location [list $x $y]]]
  set y_dbu [expr {int(round($y * $dbu))}]
  if {![dict exists $row_orient $y_dbu]} { error "no row under the buffer of smp_data\[$bit\] at $y um" }
  $buffer setOrient [dict get $row_orient $y_dbu]
  $buffer setLocation [expr {int(round($x * $dbu))}] $y_dbu
  $buffer setPlacementStatus FIRM
}

# ============================================================================
# Pins
# ============================================================================

# Each sample pin faces the partition pin that its buffer drives
foreach port [get_ports smp_data*] {
  set name [get_name $port]
  regexp {\[([0-9]+)\]} $name -> bit
  set group [expr {$bit / 160}]
  set pin   [get_pins "u_lane_group$group/smp_data\[[expr {$bit % 160}]\]"]
  set pin_y [expr {[lindex [[sta::sta_to_db_pin $pin] getAvgXY] 2] / double($dbu)}]
  place_pin -pin_name $name -layer Metal3 -location [list 0 $pin_y] -pin_size {0.72 0.20} -force_to_die_boundary
}

# clk enters in the channel between u_lane_group1 and u_lane_group2
set clock_y [expr {$column_top - 2 * $partition_height - 1.5 * $channel_height}]
set clock_y [expr {$track_height * round($clock_y / $track_height)}]
place_pin -pin_name clk -layer Metal3 -location [list 0 $clock_y] -pin_size {0.72 0.20} -force_to_die_boundary

# AXI4-Lite, resets and test ports on the north edge, east of the SRAM
set north_names {}
foreach pattern {aclk aresetn rst_n s_axi_* scan_en test_mode scan_in* scan_out*} {
  foreach port [get_ports $pattern] { lappend north_names [get_name $port] }
}
set north_left [expr {[$sram_box xMax] / double($dbu) + $sram_halo_x}]
set_io_pin_constraint -pin_names $north_names -region top:$north_left-[expr {$die_width - $core_margin}]

# Trigger, time and events on the east edge at mid-height, by the sequencer
set east_names {}
foreach pattern {trig_out ts_out* evt_*} {
  foreach port [get_ports $pattern] { lappend east_names [get_name $port] }
}
set middle [expr {$column_bottom + 0.5 * $column_height}]
set_io_pin_constraint -pin_names $east_names -region right:[expr {$middle - 150}]-[expr {$middle + 150}]

place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 1 -min_distance_in_tracks

# The remaining ports get their buffers now, ahead of placement
buffer_ports -inputs -outputs

save_stage 2_floorplan
report_stage 2_floorplan
