# ============================================================================
# sdt_top_func.sdc  Top constraints, functional mode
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

# ============================================================================
# Mode
# ============================================================================

# Scan shift off in functional operation
set_case_analysis 0 [get_ports scan_en]

# Test mode off, so both resets pass through their synchronizers
set_case_analysis 0 [get_ports test_mode]

source constraints/sdt_top_interface.sdc

# ============================================================================
# Scan ports
# ============================================================================

# scan_en is 0 by case analysis, so scan_in reaches only scan data pins that
# no flip-flop selects, and scan_out changes only in shift. Setup on these
# ports is timed in the shift mode. Hold stays checked in both modes.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to   [get_ports scan_out*]
