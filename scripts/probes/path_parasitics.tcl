# ============================================================================
# path_parasitics.tcl  Probe: one path (FROM, TO) on a
#                      stage's global-route estimate, or on an extraction (SPEF)
# ============================================================================

# A probe of the runs record, outside the build and CI. Run from the
# repository as LEVEL=sdt_top STAGE=... openroad -exit -no_init -threads 2 FILE.

source flow/common.tcl
open_stage $::env(STAGE)
set ::clock_tree_built 1
apply_setup
if {[info exists ::env(SPEF)]} { read_extraction $::env(SPEF) } else { estimate_parasitics -global_routing }
source flow/port_paths.tcl
rebase_port_budgets
report_checks -path_delay max -corner slow -from [get_pins $::env(FROM)] -to [get_pins $::env(TO)] -fields {cap slew fanout} -digits 3
