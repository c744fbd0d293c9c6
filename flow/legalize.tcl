# ============================================================================
# legalize.tcl  Legalization of changed cells only, after the clock tree
# ============================================================================

# Legalizes the cells that a step added or changed and no other. Every
# placed cell that the step left as it was is locked meanwhile, so that
# the legalizer cannot shift the clock tree, the registers or the routed
# cells around them to make room. Once the tree is built, a shifted clock
# buffer changes its branch's latency, and after routing its nets lose
# their wires and are routed again: on top run 43 the ECO's second pass
# moved clock_split_8 by 11 um for a new cell, and the reroute of its
# access clock leaf took that leaf from 262 fF to 454 fF and the access
# address registers' clock 0.69 ns later (runs record 3.59). `unchanged`
# is a dict from instance name to its location and master before the step.
proc legalize_changed {unchanged args} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} { continue }
    set name [$inst getName]
    if {![dict exists $unchanged $name]} { continue }
    if {[dict get $unchanged $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} { continue }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  set status [catch {detailed_placement {*}$args} message]
  foreach inst $locked { $inst setPlacementStatus PLACED }
  if {$status} { error $message }
  puts "legalized with [llength $locked] unchanged cells locked"
}
