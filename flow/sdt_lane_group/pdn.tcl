# ============================================================================
# pdn.tcl  Partition grid on Metal5 and TopMetal1, pins on TopMetal1
# ============================================================================

source flow/common.tcl
open_stage 3_scan

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# The top reaches the partition only through the TopMetal1 straps, which
# are the supply pins. Metal5 runs parallel to the rails, so over the cells
# the rails meet TopMetal1 directly: a Metal5 strap there would block the
# via stacks of the rows beneath it.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.28 -pitch 65.6 -offset 16.4
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ============================================================================
# SRAM grid
# ============================================================================

# The SRAMs' supply pins run upright on Metal4 and are crossed by Metal5
# straps. Three pairs at a 45 um pitch take about 20 of the 326 Metal5 tracks
# over each SRAM, and the rest carry the west-to-east wires.
define_pdn_grid -name sram -macro -cells $partition_sram -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 45.0 -offset 10.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

save_stage 4_pdn
report_stage 4_pdn
