# ============================================================================
# sdt_top_shift.sdc  Top constraints, scan shift mode
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

set core_period 40.0
set axi_period  40.0

create_clock -name clk  -period $core_period [get_ports clk]
create_clock -name aclk -period $axi_period  [get_ports aclk]
set_clock_uncertainty -setup 0.22 [get_clocks {clk aclk}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk aclk}]

# Both clocks run at the shift rate from their own ports.

# ============================================================================
# Mode
# ============================================================================

# Scan shift on: every scan flip-flop takes its chain input
set_case_analysis 1 [get_ports scan_en]

# Test mode on: the synchronizers are bypassed and the tester drives both resets
set_case_analysis 1 [get_ports test_mode]

source constraints/sdt_top_interface.sdc
