# ============================================================================
# partition_loads.tcl  Loads on the partitions' output pins at the top
# ============================================================================
#
# Usage: LEVEL=sdt_top [STAGE=13_final] openroad -exit -no_init scripts/partition_loads.tcl
#
# The partition is closed with 20 fF on every output pin (the
# specification's port rules). This counts the output pins of the
# partitions that drive more than that at the top, on the stage's
# extraction at the slow corner, and names the largest. It measures and
# judges nothing: the partition's view carries no capacitance limit, so
# neither the flow's repairs nor sign-off hold these loads.

source flow/common.tcl

proc stop {message} {
  puts "partition_loads: FAIL: $message"
  exit 1
}

if {$level ne "sdt_top"} { stop "the loads are counted at the top only" }
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "13_final"}]
set closed_load 20e-15
set spef $build_dir/$stage.spef
foreach path [list $build_dir/$stage.odb $spef] {
  if {![file readable $path]} { stop "cannot read $path" }
}

set corners {slow {stdcell slow_1p08V_125C sram slow_1p08V_125C}}
read_libraries
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
apply_setup
read_extraction $spef

set block [ord::get_db_block]
set pins 0
set over 0
set worst 0.0
set worst_pin ""
set partition_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $partitions} { continue }
  incr partition_count
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
    incr pins
    set load [sta::Net_capacitance [get_nets [[$iterm getNet] getName]] [sta::cmd_scene] max]
    if {$load > $closed_load} { incr over }
    if {$load > $worst} {
      set worst $load
      set worst_pin [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {$partition_count == 0 || $pins == 0} { stop "no partition output pins in $build_dir/$stage.odb" }
puts [format "partition output pins %d in %d partitions, %d drive more than %.0f fF, largest %.1f fF at %s" \
  $pins $partition_count $over [expr {1e15 * $closed_load}] [expr {1e15 * $worst}] $worst_pin]
