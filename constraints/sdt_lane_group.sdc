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

# scan_en and test_mode change only between shift and capture, while the
# tester holds them for at least one 40 ns shift period, so their fan-out is
# bounded by that period from the port and hold is not checked, as at the
# top. Timed from the clock edge instead, hold repair padded the scan
# enable tree against the clock tree's insertion delay.
set shift_period 40.0
set_input_delay 0.0 -clock clk [get_ports {scan_en test_mode}]
set_max_delay $shift_period -ignore_clock_latency -from [get_ports {scan_en test_mode}]
set_false_path -hold -from [get_ports {scan_en test_mode}]
