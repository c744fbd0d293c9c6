# ============================================================================
# net_guides.tcl  Probe: some nets' (NETS) global-route guides by layer on one
#                 stage (STAGE)
# ============================================================================

# A probe of the runs record, outside the build and CI. Run from the
# repository as LEVEL=sdt_top STAGE=... openroad -exit -no_init -threads 2 FILE.

source flow/common.tcl
read_libraries
read_db $build_dir/$::env(STAGE).odb
set block [ord::get_db_block]
foreach name $::env(NETS) {
  set net [$block findNet $name]
  set g [dict create]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set l [expr {max([$box dx], [$box dy]) / 1000.0}]
    dict incr g [[$guide getLayer] getName] [expr {int($l)}]
  }
  set bb [$net getTermBBox]
  puts [format "%s guides %s ; pin box %.0f x %.0f um" $name $g [expr {[$bb dx]/1000.0}] [expr {[$bb dy]/1000.0}]]
}
