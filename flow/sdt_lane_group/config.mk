# ============================================================================
# config.mk  Partition synthesis settings for the flow's Yosys stage
# ============================================================================

export DESIGN_NAME        = sdt_lane_group
export DESIGN_NICKNAME    = sdt_lane_group
export PLATFORM           = ihp-sg13g2

# ============================================================================
# Sources
# ============================================================================

export VERILOG_FILES      ?= rtl/sdt_pkg.sv \
                             rtl/sdt_clock_gate.sv \
                             rtl/sdt_sram_2p256x32.sv \
                             rtl/sdt_lane.sv \
                             rtl/sdt_history.sv \
                             rtl/sdt_lane_regs.sv \
                             rtl/sdt_lane_group.sv
export SDC_FILE           = constraints/sdt_lane_group.sdc
export SYNTH_HDL_FRONTEND = slang

# ============================================================================
# Kit views
# ============================================================================

KIT_DIR                   = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM                      = RM_IHPSG13_2P_256x32_c2_bm_bist

export TECH_LEF           = $(KIT_DIR)/sg13g2_stdcell/lef/sg13g2_tech.lef
export SC_LEF             = $(KIT_DIR)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
export ADDITIONAL_LEFS    = $(KIT_DIR)/sg13g2_sram/lef/$(SRAM).lef
export ADDITIONAL_LIBS    = $(KIT_DIR)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
export LIB_FILES          = $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                            $(ADDITIONAL_LIBS)

# ============================================================================
# Synthesis
# ============================================================================

# Lanes, history and registers stay separate modules, so that cells are
# counted per unit and keep their unit's name in the layout.
export SYNTH_HIERARCHICAL     = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The area script maps for delay on this kit, and its buffers are removed
# at the floorplan, where repair rebuilds what timing needs.
export ABC_AREA               = 1
export REMOVE_ABC_BUFFERS     = 1
export ABC_CLOCK_PERIOD_IN_PS = 7273

export DONT_USE_CELLS         = $(shell grep -v '^\#' build/tech/dont_use.txt)
