# ============================================================================
# port_offsets.tcl  Probe: the port registers' clock offsets on one stage
#                   (STAGE, SPEF), by the first ECO pass's measure and by
#                   sign-off's (port_clocks.tcl); TOP rows
# ============================================================================

# A probe of the runs record, outside the build and CI. Run from the
# repository as LEVEL=sdt_top STAGE=... openroad -exit -no_init -threads 2 FILE.

source flow/common.tcl
if {$level eq "sdt_top"} { dict set corners typ {stdcell typ_1p20V_25C sram typ_1p20V_25C} }
open_stage $::env(STAGE)
set ::clock_tree_built 1
apply_setup
if {[info exists ::env(SPEF)]} { read_extraction $::env(SPEF) }
source flow/port_paths.tcl
rebase_port_budgets
source flow/clock_slew.tcl
source flow/port_clocks.tcl
set offsets [port_clock_offsets]
set means [dict create]
set rows {}
dict for {name entry} $offsets {
  set clock [dict get $::port_clock_of $name]
  if {![dict exists $means $clock]} { dict set means $clock [clock_register_mean $clock] }
  set old [expr {[get_property [get_pins $name/CLK] arrival_max_rise] - [dict get $means $clock]}]
  set net [[[[ord::get_db_block] findInst $name] findITerm CLK] getNet]
  lappend rows [list [lindex $entry 0] [lindex $entry 1] $old $name [$net getName] [[clock_net_driver $net] getInst]]
}
foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 $::env(TOP)] {
  lassign $row new corner old name net driver
  puts [format "%+.3f %-5s old %+.3f  %-40s %-40s %s %s" $new $corner $old $name $net [$driver getName] [[$driver getMaster] getName]]
}
dict for {clock m} $::port_clock_means { puts "$clock sign-off means: $m ; old mean [dict get $means $clock]" }
