# ============================================================================
# buffer_chains.tcl  Removal of repair buffer chains
# ============================================================================

# Setup repair can string dozens of one-input buffers along a path and then
# leave the path failing on their delay (40 in series, 4.8 ns, on the top's
# bridge read path). Every repair buffer that drives or is driven by another
# one is removed, and the caller repairs again without new buffers.
#
# Chains are removed only where the repair left setup failing. A repair that
# met setup keeps its buffers: on top run 43 the global-route stage's repair
# took the event log's trigger counter from -0.485 ns to +0.183 ns with a
# chain of five buffers, and their removal left -1.310 ns, which the repair
# without buffers only took to -1.253 ns (runs record 3.59).
proc remove_buffer_chains {} {
  set worst [sta::worst_slack -max]
  if {$worst >= 0.0} {
    puts [format "repair buffers in chains: kept, setup met (%.3f ns)" $worst]
    return 0
  }
  set block [ord::get_db_block]
  set chained [dict create]
  foreach inst [$block getInsts] {
    if {![string match *rebuffer* [$inst getName]]} { continue }
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL"} { continue }
    foreach iterm [$input getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match *rebuffer* [$driver getName]]} {
        dict set chained [$inst getName] 1
        dict set chained [$driver getName] 1
      }
    }
  }
  puts "repair buffers in chains: [dict size $chained]"

  # remove_buffers with no argument strips every buffer, the clock tree too
  if {[dict size $chained] == 0} { return 0 }
  set names [dict keys $chained]
  if {[llength [get_cells $names]] != [llength $names]} { error "repair buffer chain not found by name" }
  remove_buffers {*}$names
  return [llength $names]
}
