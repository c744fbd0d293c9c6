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

# scan_en and test_mode change only between shift and capture, while the
# tester holds them for at least one 40 ns shift period, so their fan-out is
# bounded by that period from the port and hold is not checked, as for the
# resets. Timed against the clock tree instead, hold repair padded every
# branch of the scan enable tree by the tree's 4 ns insertion delay.
set shift_period 40.0
set_input_delay 0.0 -clock clk [get_ports {scan_en test_mode}]
set_max_delay $shift_period -ignore_clock_latency -from [get_ports {scan_en test_mode}]
set_false_path -hold -from [get_ports {scan_en test_mode}]

# ============================================================================
# Scan ports
# ============================================================================

# The scan ports carry data only in shift, whose 40 ns period the flow does
# not time, so their setup paths are false here as in the functional mode.
# Hold is repaired and checked.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to   [get_ports scan_out*]
