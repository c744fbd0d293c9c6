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

# The net's driver, or "NULL" where it has none
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc driver_distance {net x y} {
  set driver [net_driver $net]
  if {$driver eq "NULL"} { return 1e12 }
  lassign [$driver getAvgXY] found driver_x driver_y
  return [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
}

# A diode beside each block input, and beside each gate that a block output
# drives, then the diodes are legalized next to their pins.
#
# Partition inputs whose driver stands within 50 um get none: the top's west
# column's sample buffers abut their partition pins, and the column has no
# room for 640 diodes.
#
# Every SRAM input gets one, wherever its driver stands. The SRAM's own wire
# from its pin to its gates takes up to 41% of the ratio limit, and neither
# its LEF's antenna values nor check_antennas follow that wire, so a stub on
# Metal2 or Metal3 that joins the driver only through a higher layer breaks
# the rule in the GDS while check_antennas passes. Only an SRAM input that a
# tie cell within 50 um holds at a constant goes without: the tie cell's
# diffusion sits at the pin.
#
# The gates that an SRAM output drives get none at the top. The SRAM's LEF
# gives each output the diffusion area of its driver on Metal2, so
# check_antennas and the router's repair see those nets whole, as they see
# a cell's. A diode beside each of the event SRAM's 64 read registers
# lengthened their nets from the SRAM: on run 42's tree it took the read
# path from -0.055 ns to -0.185 ns on the global route's estimate (runs
# record 3.59). The partition keeps those diodes: its signed-off layout
# has them, and removing them would lay it out again.
proc protect_block_pins {partition_masters sram_masters} {
  set ::block_diode_count 0
  set block [ord::get_db_block]
  set short_net [expr {50 * [$block getDbUnitsPerMicron]}]
  set ties [read_list $::tech_dir/tie_cells.txt]
  set tied 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set is_sram [expr {$master_name in $sram_masters}]
    if {!$is_sram && $master_name ni $partition_masters} { continue }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        set distance [driver_distance $net $x $y]
        if {$is_sram} {
          set driver [net_driver $net]
          if {$driver ne "NULL" && $distance <= $short_net
              && [[[$driver getInst] getMaster] getName] in $ties} {
            incr tied
            continue
          }
          place_diode $net $x $y
        } elseif {$distance > $short_net} {
          place_diode $net $x $y
        }
      } elseif {[$iterm isOutputSignal] && !($is_sram && $::level eq "sdt_top")} {
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && [$load getInst] ne $inst} {
            lassign [$load getAvgXY] found x y
            place_diode $net $x $y
          }
        }
      }
    }
  }
  puts "antenna diodes at block pins: $::block_diode_count ($tied tied SRAM inputs without)"
  global_connect
  # Run 22's narrower strip left the north band full around the event SRAM
  # after hold repair, and the legalizer's default reach of 500 sites and
  # 100 rows failed 59 hold buffers there; the top's tree stage legalizes
  # with the same wider reach.
  detailed_placement -max_displacement {3000 600}
}
