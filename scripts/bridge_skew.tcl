# ============================================================================
# bridge_skew.tcl  Inter-tree skew at the register bridge, slow corner
# ============================================================================
#
# Usage: LEVEL=sdt_top STAGE=13_final openroad -exit scripts/bridge_skew.tcl

source flow/common.tcl
source flow/clock_match.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "13_final"}]
set limit 0.150

# Slow corner alone, as sign-off times it
set corners {slow {stdcell slow_1p08V_125C sram slow_1p08V_125C}}
read_libraries
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
apply_setup
if {[file exists $build_dir/$stage.spef]} {
  read_extraction $build_dir/$stage.spef
} else {
  estimate_parasitics -placement
}

lassign [bridge_skew] worst pair difference crossings
puts [format "bridge crossings %d, worst inter-tree skew %.3f ns (%s to %s), clk less aclk centre %.3f ns" \
  $crossings $worst {*}$pair $difference]
if {$worst > $limit} {
  puts [format "BRIDGE SKEW FAIL %.3f ns over %.3f ns" $worst $limit]
  exit 1
}
puts [format "BRIDGE SKEW PASS %.3f ns within %.3f ns" $worst $limit]
