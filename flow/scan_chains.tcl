# ============================================================================
# scan_chains.tcl  Stitch scan flip-flops into chains by location
# ============================================================================

# Chains of each level: clock, then the scan_in and scan_out bit of each
# chain on that clock.
set scan_chains(sdt_lane_group) {
  clk  {0 1 2 3}
}
set scan_chains(sdt_top) {
  clk  {16 17 18}
  aclk {19}
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Flip-flops are taken in rows of 40 um, west to east in even rows and east
# to west in odd ones, and the snake is cut into equal chains. The scan
# output ports, tied low in the RTL, move onto the last flip-flop's output.
proc stitch_scan_chains {level} {
  global scan_chains
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set enable_net [port_net scan_en]

  foreach {clock chain_bits} $scan_chains($level) {
    set flops {}
    foreach cell [all_registers -clock $clock -edge_triggered] {
      set inst [sta::sta_to_db_inst $cell]
      if {[$inst findITerm SCD] eq "NULL"} { continue }
      set box [$inst getBBox]
      set row [expr {int([$box yMin] / (40.0 * $dbu))}]
      set x [expr {$row % 2 == 0 ? [$box xMin] : -[$box xMin]}]
      lappend flops [list $row $x $inst]
    }
    set flops [lsort -integer -index 1 $flops]
    set flops [lsort -integer -index 0 $flops]
    set count [llength $flops]
    if {$count == 0} { error "no scan flip-flop on $clock" }

    # No chain may end on a reset synchronizer's first stage
    set chain_count [llength $chain_bits]
    for {set chain 0} {$chain < $chain_count} {incr chain} {
      set last [expr {($chain + 1) * $count / $chain_count - 1}]
      if {$last > 0 && [regexp {reset/chain\\?\[0\\?\]} [[lindex $flops $last 2] getName]]} {
        set flops [lreplace $flops [expr {$last - 1}] $last [lindex $flops $last] [lindex $flops [expr {$last - 1}]]]
      }
    }

    set first 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
      set last [expr {($chain + 1) * $count / $chain_count - 1}]
      set bit [lindex $chain_bits $chain]
      set previous_net [port_net "scan_in\[$bit\]"]

      for {set i $first} {$i <= $last} {incr i} {
        set inst [lindex $flops $i 2]
        [$inst findITerm SCE] connect $enable_net
        [$inst findITerm SCD] connect $previous_net
        set output [$inst findITerm Q]
        set previous_net [$output getNet]
        if {$previous_net eq "NULL"} {
          set previous_net [odb::dbNet_create $block "scan_q_[$inst getName]"]
          $output connect $previous_net
        }
      }

      # Drop the tie cell behind the scan output and hand the port to the chain
      set out_bterm [$block findBTerm "scan_out\[$bit\]"]
      set tie_net [$out_bterm getNet]
      $out_bterm disconnect
      if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
        set iterms [$tie_net getITerms]
        if {[llength $iterms] == 1 && [[lindex $iterms 0] isOutputSignal]} {
          odb::dbInst_destroy [[lindex $iterms 0] getInst]
        }
        if {[llength [$tie_net getITerms]] == 0} { odb::dbNet_destroy $tie_net }
      }
      $out_bterm connect $previous_net
      puts "scan chain $bit on $clock: [expr {$last - $first + 1}] flip-flops"
      set first [expr {$last + 1}]
    }
  }
}
