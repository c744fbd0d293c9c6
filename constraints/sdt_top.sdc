# ============================================================================
# sdt_top.sdc  Top constraints for the implementation flow
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

set core_period 7.2727
set axi_period  14.5454

create_clock -name clk  -period $core_period [get_ports clk]
create_clock -name aclk -period $axi_period  [get_ports aclk]
set_clock_uncertainty -setup 0.22 [get_clocks {clk aclk}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk aclk}]

# aclk is clk divided by two outside the block and edge-aligned at the pins,
# so both are timed together and no clock group is set.

# scan_en and test_mode carry no case analysis here, so that placement and
# repair see shift paths, the synchronizer bypass and the scan enable tree.

source constraints/sdt_top_interface.sdc

# ============================================================================
# Test controls
# ============================================================================

# scan_en and test_mode change only between shift and capture, which the
# 40 ns shift clock paces. The flow times their fan-out from the clock edge
# with no outside delay, so each tree still settles within one core period
# without a functional budget taken from it.
set_input_delay 0.0 -clock clk [get_ports {scan_en test_mode}]
