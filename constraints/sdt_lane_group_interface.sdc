# ============================================================================
# sdt_lane_group_interface.sdc  Partition derates, drive, load and port budgets
# ============================================================================

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Drive and load
# ============================================================================

# The partition's timing views are written without a driving cell, because
# the view would otherwise count the driver into every arc.
if {![info exists ::timing_model_view] || !$::timing_model_view} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Port budgets, clk
# ============================================================================

source /opt/signoff/sdc.tcl
set outside     [at_mean_arrival clk]
set port_budget [expr {0.5 * $core_period}]

# Samples: the top's 2.90 ns, its west port buffer driving a 15 um wire to
# the partition edge (0.25 ns at the slow corner) and 0.05 ns of wire.
set sample_budget 3.20
set_input_delay  {*}$outside -max $sample_budget [get_ports smp_data*]
set_input_delay  {*}$outside -min 0.0            [get_ports smp_data*]

# Configuration bus and history freeze
set bus_inputs [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata* hist_freeze}]
set_input_delay  {*}$outside -max $port_budget $bus_inputs
set_input_delay  {*}$outside -min 0.0          $bus_inputs

# Symbols, hits and configuration responses
set symbol_outputs [get_ports {sym_* lane_lock* term_hit* cfg_ack cfg_err cfg_rdata*}]
set_output_delay {*}$outside -max $port_budget $symbol_outputs
set_output_delay {*}$outside -min 0.0          $symbol_outputs

# Reset, synchronized at the top and timed as recovery and removal here
set_input_delay  {*}$outside -max $port_budget [get_ports rst_n]
set_input_delay  {*}$outside -min 0.0          [get_ports rst_n]

# Scan and test
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay  {*}$outside -max $port_budget $test_inputs
set_input_delay  {*}$outside -min 0.0          $test_inputs
set_output_delay {*}$outside -max $port_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0          [get_ports scan_out*]
