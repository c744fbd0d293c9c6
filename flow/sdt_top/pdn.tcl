# ============================================================================
# pdn.tcl  Top grid: TopMetal2 for power, partitions joined from above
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

# TopMetal2 straps run west to east across the whole die and are fed at
# both ends. TopMetal1 straps serve the top's own rows and stop at the
# partitions, whose TopMetal1 pins TopMetal2 joins from above. The first
# TopMetal1 pair lands in the west buffer column, which no other strap
# reaches.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1    -width 0.44  -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.0   -pitch 65.6 -offset 0.8 -spacing 2.0
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0  -pitch 60.0 -offset 20.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ============================================================================
# Partitions
# ============================================================================

define_pdn_grid -name partitions -macro -cells sdt_lane_group -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# ============================================================================
# Event SRAM
# ============================================================================

# Metal5 crosses the SRAM's upright Metal4 supply pins. The core grid's
# TopMetal1 straps stop at the SRAM, so its own TopMetal1 straps carry the
# Metal5 straps up to TopMetal2.
define_pdn_grid -name sram -macro -cells $event_sram -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer Metal5    -width 2.0 -pitch 40.0 -offset 10.0
add_pdn_stripe -grid sram -layer TopMetal1 -width 3.28 -pitch 65.6 -offset 10.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
add_pdn_connect -grid sram -layers {TopMetal1 TopMetal2}

pdngen

save_stage 4_pdn
report_stage 4_pdn
