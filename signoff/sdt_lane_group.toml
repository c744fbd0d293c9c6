# ============================================================================
# sdt_lane_group.toml  Sign-off configuration of the lane-group partition
# ============================================================================

include = "signoff/sdt_lane_group.limits.toml"
design  = "designs/sdt_lane_group.json"

[files]
synth = "build/sdt_lane_group/1_synth.v"
odb   = "build/sdt_lane_group/13_final.odb"
gds   = "build/sdt_lane_group/final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/sdt_lane_group_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sdt_lane_group_shift.sdc"]

# ============================================================================
# Port budgets of the partition
# ============================================================================

# Half the clock period each way, except the samples, which carry the top's
# 2.9 ns with its port buffer and wire (3.2 ns).
[[timing.port]]
name      = ["smp_data*"]
input_ns  = [0.0, 3.2]

[[timing.port]]
name      = ["cfg_req", "cfg_we", "cfg_addr*", "cfg_wdata*", "hist_freeze", "rst_n"]
input_pct = [0.0, 50.0]

[[timing.port]]
name       = ["sym_*", "lane_lock*", "term_hit*", "cfg_ack", "cfg_err", "cfg_rdata*"]
output_pct = [0.0, 50.0]

# Scan and test ports get half the shift period. In the functional mode
# scan_en and test_mode are held by case analysis and the scan ports' setup
# paths are false.
[[timing.port]]
name      = ["scan_en", "test_mode", "scan_in*"]
modes     = ["shift"]
input_pct = [0.0, 50.0]

[[timing.port]]
name       = ["scan_out*"]
modes      = ["shift"]
output_pct = [0.0, 50.0]

[[timing.port]]
name      = "*"
driver    = "sg13g2_buf_4"
load_ff   = 20

# ============================================================================
# Scan and resets
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops replace the RTL's flip-flops and are stitched into four chains after global placement"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["func"]
reason = "the top's synchronized core reset, timed as recovery and removal against clk"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "in test mode the tester drives the reset through the top's synchronizer bypass"

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
