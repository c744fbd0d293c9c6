# ============================================================================
# sdt_lane_group.sdc  Partition constraints for the implementation flow
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

set core_period 7.2727

create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# scan_en and test_mode carry no case analysis here, so that placement and
# repair see shift paths and the scan enable tree at the core period.

source constraints/sdt_lane_group_interface.sdc

# ============================================================================
# Test controls
# ============================================================================

# scan_en and test_mode change only between shift and capture, which the
# 40 ns shift clock paces. The flow times their fan-out from the clock edge
# with no outside delay, so each tree still settles within one core period
# without a functional budget taken from it.
set_input_delay 0.0 -clock clk [get_ports {scan_en test_mode}]
