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

# ============================================================================
# Scan ports
# ============================================================================

# scan_en is 0 by case analysis, so scan_in reaches only scan data pins that
# no flip-flop selects, and scan_out changes only in shift. Setup on these
# ports is timed in the shift mode. Hold stays checked in both modes.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to   [get_ports scan_out*]
