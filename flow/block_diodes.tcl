# ============================================================================
# block_diodes.tcl  Antenna diodes at hardened block pins
# ============================================================================

proc place_diode {net x y} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set diode  [odb::dbInst_create $block $master block_diode_[incr ::block_diode_count]]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}

proc driver_distance {net x y} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found driver_x driver_y
      return [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    }
  }
  return 1e12
}

# A diode beside each block input, and beside each gate that a block output
# drives, then the diodes are legalized next to their pins. An input whose
# driver stands within 50 um gets none: the west column's sample buffers
# abut their partition pins, and the column has no room for 640 diodes.
proc protect_block_pins {masters} {
  set ::block_diode_count 0
  set short_net [expr {50 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} { continue }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        if {[driver_distance $net $x $y] > $short_net} {
          place_diode $net $x $y
        }
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && [$load getInst] ne $inst} {
            lassign [$load getAvgXY] found x y
            place_diode $net $x $y
          }
        }
      }
    }
  }
  puts "antenna diodes at block pins: $::block_diode_count"
  global_connect
  # Run 22's narrower strip left the north band full around the event SRAM
  # after hold repair, and the legalizer's default reach of 500 sites and
  # 100 rows failed 59 hold buffers there; the top's tree stage legalizes
  # with the same wider reach.
  detailed_placement -max_displacement {3000 600}
}
