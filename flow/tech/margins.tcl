# ============================================================================
# margins.tcl  Stage margins for timing repair
# ============================================================================

# Setup margin that each stage repairs to, in ns, on top of the SDC's own
# uncertainty. A stage ahead of extraction keeps more, because its wire
# estimate is less certain. These are starting values until the estimated
# against extracted correlation on nets over 100 um replaces them.
set setup_margin(floorplan)  0.30
set setup_margin(place)      0.15
set setup_margin(cts)        0.10
set setup_margin(route)      0.05

# Hold margin at the fast corner, in ns. The routed partition read 0.095 ns
# less hold slack after extraction than on the global route's estimate, at
# an SRAM address input, so both stages repair hold to 0.10 ns.
set hold_margin(cts)         0.10
set hold_margin(route)       0.10

# Placement density and the utilization that sizes the floorplan
set floorplan_utilization    0.54
set place_density            0.62
