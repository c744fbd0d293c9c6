# ============================================================================
# access.tcl  Probe: the bridge's access address registers and their Q nets'
#             loads on one stage (STAGE) of the top
# ============================================================================

# A probe of the runs record, outside the build and CI. Run from the
# repository as LEVEL=sdt_top STAGE=... openroad -exit -no_init -threads 2 FILE.

source flow/common.tcl
read_libraries
read_db $build_dir/$::env(STAGE).odb
set block [ord::get_db_block]
proc um {v} { return [format %.0f [expr {$v / 1000.0}]] }
foreach inst [$block getInsts] {
  if {![string match {u_reg_bridge/access_address*} [$inst getName]]} { continue }
  if {[$inst findITerm Q] eq "NULL"} { continue }
  lassign [$inst getLocation] x y
  set net [[$inst findITerm Q] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    lassign [$iterm getAvgXY] f lx ly
    lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@([um $lx],[um $ly])"
  }
  puts "[$inst getName] at ([um $x],[um $y]) Q [$net getName]: [llength $loads] loads: [join [lrange $loads 0 3] { }]"
}
