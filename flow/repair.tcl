# ============================================================================
# repair.tcl  Port buffers, electrical repair and setup repair
# ============================================================================

source flow/common.tcl
source flow/buffer_chains.tcl
open_stage 5_global_place
estimate_parasitics -placement

# Port buffers
buffer_ports -inputs -outputs

# Tie cells, one per few loads close to them
foreach {cell pin} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  repair_tie_fanout -separation 5 [get_lib_pins */$cell/$pin]
}

repair_design -slew_margin 10 -cap_margin 10

repair_timing -setup -setup_margin $setup_margin(place) -sequence "unbuffer,sizeup,swap,buffer,clone,split"
if {[remove_buffer_chains] > 0} {
  repair_timing -setup -setup_margin $setup_margin(place) -sequence "unbuffer,sizeup,swap,clone"
}

save_stage 6_repair
report_stage 6_repair
