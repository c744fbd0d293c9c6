# ============================================================================
# sdt_lane_group_func.sdc  Partition constraints, functional mode
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

set core_period 7.2727

create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ============================================================================
# Mode
# ============================================================================

# Scan shift off in functional operation
set_case_analysis 0 [get_ports scan_en]

# Test mode off, so both history SRAMs follow their enables
set_case_analysis 0 [get_ports test_mode]

source constraints/sdt_lane_group_interface.sdc
