# ============================================================================
# sdt_lane_group_shift.sdc  Partition constraints, scan shift mode
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

set core_period 40.0

create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ============================================================================
# Mode
# ============================================================================

# Scan shift on: every scan flip-flop takes its chain input
set_case_analysis 1 [get_ports scan_en]

# Test mode on: the tester controls the reset and the SRAMs stay disabled
set_case_analysis 1 [get_ports test_mode]

source constraints/sdt_lane_group_interface.sdc
