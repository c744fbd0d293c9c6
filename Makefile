# ============================================================================
# Makefile  Olomao-SDT flow from kit set-up to GDS and sign-off
# ============================================================================

SHELL          := /bin/bash
.SHELLFLAGS    := -eu -o pipefail -c

NUM_CORES      ?= 4
BUILD          := build
TECH           := $(BUILD)/tech
OPENROAD       := openroad -exit -no_init -threads $(NUM_CORES)

# Thread count of each level's layout stages, fixed because a run repeats
# exactly only at the same count. The top's detailed route is the longest
# step of the build, so it gets most of a 15-core machine.
THREADS_sdt_lane_group := 4
THREADS_sdt_top        := 10
LEVEL_OPENROAD  = openroad -exit -no_init -threads $(THREADS_$(1))
STAMP          := scripts/stamp.sh
export TMPDIR  := /tmp

LEVELS         := sdt_lane_group sdt_top
STAGES         := floorplan scan pdn global_place repair detail_place cts global_route \
                  detail_route eco fill final gds

.PHONY: all ci ci-flow tech checks reports early clean $(LEVELS) \
        $(foreach level,$(LEVELS),$(level)-synth $(foreach stage,$(STAGES),$(level)-$(stage))) \
        sdt_lane_group-abstract sdt_lane_group-views \
        handoff signoff measure flat scan-cut antenna antenna-cases

all: $(LEVELS)

# ============================================================================
# Technology set-up
# ============================================================================

TECH_INPUTS    := flow/tech/generate.tcl \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef \
                  $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

tech:
	@$(STAMP) $(TECH)/generate.stamp $(TECH_INPUTS) -- tclsh flow/tech/generate.tcl $(TECH)

# ============================================================================
# Synthesis
# ============================================================================

# Yosys runs in the flow scripts' own Makefile, one work folder per level
ORFS            = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                  DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=$(abspath $(BUILD)/$(1)/orfs) \
                  NUM_CORES=$(NUM_CORES) YOSYS_EXE=$$(command -v yosys) OPENROAD_EXE=$$(command -v openroad)
ORFS_NETLIST    = $(BUILD)/$(1)/orfs/results/ihp-sg13g2/$(1)/base/1_2_yosys.v

RTL_PARTITION  := $(shell grep -o 'rtl/[A-Za-z0-9_]*\.sv' flow/sdt_lane_group/config.mk)
RTL_TOP        := $(shell grep -o 'rtl/[A-Za-z0-9_]*\.sv' flow/sdt_top/config.mk)
PARTITION_LIB  := $(BUILD)/sdt_lane_group/abstract/sdt_lane_group_slow.lib

define synth_recipe
	@$(STAMP) $(BUILD)/$(1)/1_synth.stamp $(2) flow/$(1)/config.mk constraints/$(1).sdc $(TECH)/dont_use.txt -- \
	  bash -c 'rm -rf $(BUILD)/$(1)/orfs && \
	           $(call ORFS,$(1)) $(abspath $(call ORFS_NETLIST,$(1))) && \
	           cp $(call ORFS_NETLIST,$(1)) $(BUILD)/$(1)/1_synth.v && \
	           cp $(BUILD)/$(1)/orfs/reports/ihp-sg13g2/$(1)/base/synth_stat.txt $(BUILD)/$(1)/1_synth_stat.txt && \
	           tclsh scripts/check_cells.tcl $(TECH) $(3) $(BUILD)/$(1)/1_synth.v'
endef

sdt_lane_group-synth: tech
	$(call synth_recipe,sdt_lane_group,$(RTL_PARTITION),-macro RM_IHPSG13_2P_256x32_c2_bm_bist)

sdt_top-synth: tech sdt_lane_group-abstract
	$(call synth_recipe,sdt_top,$(RTL_TOP) $(PARTITION_LIB),-macro RM_IHPSG13_1P_256x64_c2_bm_bist -macro sdt_lane_group)

# ============================================================================
# Placement stages
# ============================================================================

# One database per stage. A stage reruns when its script, the shared set-up,
# the level's constraints or the previous database change.
ABSTRACT_VIEWS := $(addprefix $(BUILD)/sdt_lane_group/views/sdt_lane_group,.lef _slow.lib _typ.lib _fast.lib)
COMMON_INPUTS   = flow/common.tcl flow/tech/margins.tcl $(TECH)/layer_rc.tcl $(TECH)/dont_use.txt \
                  constraints/$(1).sdc constraints/$(1)_interface.sdc \
                  $(if $(filter sdt_top,$(1)),$(ABSTRACT_VIEWS))

define stage_rule
$(1)-$(2): $(1)-$(3)
	@mkdir -p $(BUILD)/$(1)/logs
	@$(STAMP) $(BUILD)/$(1)/$(2).stamp $(4) $(call COMMON_INPUTS,$(1)) $(5) -- \
	  bash -c 'LEVEL=$(1) $(call LEVEL_OPENROAD,$(1)) -log $(BUILD)/$(1)/logs/$(2).log $(firstword $(4)) > /dev/null'
endef

$(foreach level,$(LEVELS),$(eval $(call stage_rule,$(level),floorplan,synth,flow/$(level)/floorplan.tcl,$(BUILD)/$(level)/1_synth.v)))
$(foreach level,$(LEVELS),$(eval $(call stage_rule,$(level),scan,floorplan,flow/scan.tcl,$(BUILD)/$(level)/2_floorplan.odb)))
$(foreach level,$(LEVELS),$(eval $(call stage_rule,$(level),pdn,scan,flow/$(level)/pdn.tcl,$(BUILD)/$(level)/3_scan.odb)))
$(foreach level,$(LEVELS),$(eval $(call stage_rule,$(level),global_place,pdn,flow/global_place.tcl flow/scan_chains.tcl,$(BUILD)/$(level)/4_pdn.odb)))
$(foreach level,$(LEVELS),$(eval $(call stage_rule,$(level),repair,global_place,flow/repair.tcl flow/buffer_chains.tcl,$(BUILD)/$(level)/5_global_place.odb)))
$(foreach level,$(LEVELS),$(eval $(call stage_rule,$(level),detail_place,repair,flow/detail_place.tcl,$(BUILD)/$(level)/6_repair.odb)))

$(foreach level,$(LEVELS),$(eval $(call stage_rule,$(level),cts,detail_place,flow/cts.tcl flow/buffer_chains.tcl $(if $(filter sdt_top,$(level)),flow/clock_match.tcl flow/clock_centre.tcl),$(BUILD)/$(level)/7_detail_place.odb)))
$(foreach level,$(LEVELS),$(eval $(call stage_rule,$(level),global_route,cts,flow/global_route.tcl flow/block_diodes.tcl flow/buffer_chains.tcl flow/route_resources.tcl,$(BUILD)/$(level)/8_cts.odb)))
$(foreach level,$(LEVELS),$(eval $(call stage_rule,$(level),detail_route,global_route,flow/detail_route.tcl,$(BUILD)/$(level)/10_antenna.odb)))
$(foreach level,$(LEVELS),$(eval $(call stage_rule,$(level),fill,eco,flow/fill.tcl,$(BUILD)/$(level)/11_eco.odb)))

# Hold misses that only extraction shows are repaired on the routed
# database, from parasitics extracted in a session of their own. The top's
# ECO mends clock pin slew, port register clocks and SRAM input slew,
# resizes and adds hold buffers, and routes the nets that it touches again
# in its own session, about 300 on run 28 in minutes.
# Its earlier form, with rebuffering, electrical repair and a full reroute,
# never reached a sign-off (runs records 3.28 to 3.43).
ECO_sdt_lane_group := 1
ECO_sdt_top        := 3

# The top's ECO runs a second and a third pass, each on the last pass's
# routed result, from that result's extraction, for what the last reroute
# moved: on run 28 one rerouted net of the sequencer's read path lost
# 0.33 ns after a first pass that had met setup on the estimate, and on
# run 30 the second pass's reroute took a test-mode net over its slew
# limit (runs records 3.46 and 3.47). A pass that finds nothing to mend
# leaves the routing as it is. Each pass has a stamp of its own, because
# each reroute of run 41's top took over an hour, so that a pass that has
# ended stands when a later one is stopped.
ECO_SCRIPTS_sdt_top := flow/clock_slew.tcl flow/clock_match.tcl flow/clock_centre.tcl flow/port_paths.tcl flow/legalize.tcl
ECO_SCRIPTS_sdt_lane_group := flow/port_paths.tcl
# The later passes' port register clock repair is theirs alone
ECO_LATER_SCRIPTS_sdt_top := flow/port_clocks.tcl
ECO_FIRST_OUT_sdt_lane_group := 11_eco

define eco_pass_rule
$(1)-$(2): $(1)-$(3)
	@$(STAMP) $(BUILD)/$(1)/$(2).stamp flow/eco.tcl flow/extract.tcl $(ECO_SCRIPTS_$(1)) $(6) \
	  $(call COMMON_INPUTS,$(1)) $(BUILD)/$(1)/$(4).odb -- \
	  bash -c 'LEVEL=$(1) STAGE=$(4) $(call LEVEL_OPENROAD,$(1)) -log $(BUILD)/$(1)/logs/extract_$(4).log flow/extract.tcl > /dev/null && \
	           LEVEL=$(1) ECO_IN=$(4) ECO_OUT=$(5) $(call LEVEL_OPENROAD,$(1)) -log $(BUILD)/$(1)/logs/$(2).log flow/eco.tcl > /dev/null'
endef

define eco_rule
ifeq ($(ECO_$(1)),1)
$(1)-eco: $(1)-detail_route
	@$(STAMP) $(BUILD)/$(1)/eco.stamp flow/eco.tcl flow/extract.tcl $(ECO_SCRIPTS_$(1)) \
	  $(call COMMON_INPUTS,$(1)) \
	  $(BUILD)/$(1)/11_detail_route.odb -- \
	  bash -c 'LEVEL=$(1) STAGE=11_detail_route $(call LEVEL_OPENROAD,$(1)) -log $(BUILD)/$(1)/logs/extract.log flow/extract.tcl > /dev/null && \
	           LEVEL=$(1) ECO_OUT=$(ECO_FIRST_OUT_$(1)) $(call LEVEL_OPENROAD,$(1)) -log $(BUILD)/$(1)/logs/eco.log flow/eco.tcl > /dev/null \
	           $(call ECO_PASS2_$(1),$(1))'
else ifeq ($(ECO_$(1)),3)
$$(eval $$(call eco_pass_rule,$(1),eco_first,detail_route-cells,11_detail_route,11_eco_first))
$$(eval $$(call eco_pass_rule,$(1),eco_second,eco_first,11_eco_first,11_eco_second,$(ECO_LATER_SCRIPTS_$(1))))
$$(eval $$(call eco_pass_rule,$(1),eco,eco_second,11_eco_second,11_eco,$(ECO_LATER_SCRIPTS_$(1))))
else
$(1)-eco: $(1)-detail_route
	@$(STAMP) $(BUILD)/$(1)/eco.stamp $(BUILD)/$(1)/11_detail_route.odb -- \
	  cp $(BUILD)/$(1)/11_detail_route.odb $(BUILD)/$(1)/11_eco.odb
endif
endef
$(foreach level,$(LEVELS),$(eval $(call eco_rule,$(level))))

$(foreach level,$(LEVELS),$(eval $(call stage_rule,$(level),final,fill,flow/final.tcl,$(BUILD)/$(level)/12_fill.odb)))

# The GDS holds the kit's cell and SRAM layouts, and at the top the routed
# partition's own GDS as a child cell
define gds_rule
$(1)-gds: $(1)-final $(if $(filter sdt_top,$(1)),sdt_lane_group-gds)
	@$(STAMP) $(BUILD)/$(1)/gds.stamp scripts/stream_gds.py $(BUILD)/$(1)/13_final.def \
	  $(if $(filter sdt_top,$(1)),$(ABSTRACT_VIEWS) $(BUILD)/sdt_lane_group/final.gds) -- \
	  bash -c 'LEVEL=$(1) klayout -zz -r scripts/stream_gds.py > $(BUILD)/$(1)/logs/gds.log'
endef
$(foreach level,$(LEVELS),$(eval $(call gds_rule,$(level))))

# The top is placed and routed against the routed partition's views
sdt_top-floorplan: sdt_lane_group-views

# ============================================================================
# Stage netlist checks
# ============================================================================

# Each netlist that a stage writes is held to the cell lists in a step of
# its own, which the next stage waits for. The stage rules above are left
# as they are, because their command lines and inputs make up their stamps.
CELL_LIBERTY   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LISTS     := $(addprefix $(TECH)/,dont_use.txt clock_cells.txt hold_cells.txt tie_cells.txt \
                    fill_cells.txt antenna_cells.txt)
MACROS_sdt_lane_group := -macro RM_IHPSG13_2P_256x32_c2_bm_bist
MACROS_sdt_top        := -macro RM_IHPSG13_1P_256x64_c2_bm_bist -macro sdt_lane_group

STAGE_NETLISTS_sdt_lane_group := $(BUILD)/sdt_lane_group/1_synth.v
STAGE_NETLISTS_sdt_top        := $(BUILD)/sdt_top/1_synth.v

define cells_rule
STAGE_NETLISTS_$(1) += $(foreach netlist,$(3),$(BUILD)/$(1)/$(netlist).v)
.PHONY: $(1)-$(2)-cells
$(1)-$(2)-cells: $(1)-$(2)
	@$(STAMP) $(BUILD)/$(1)/$(2).cells.stamp scripts/check_cells.tcl $(CELL_LIBERTY) $(CELL_LISTS) \
	  $(foreach netlist,$(3),$(BUILD)/$(1)/$(netlist).v) -- \
	  tclsh scripts/check_cells.tcl $(TECH) $(MACROS_$(1)) $(foreach netlist,$(3),$(BUILD)/$(1)/$(netlist).v)
$(1)-$(4): $(1)-$(2)-cells
endef

$(foreach level,$(LEVELS),$(eval $(call cells_rule,$(level),floorplan,2_floorplan,scan)))
$(foreach level,$(LEVELS),$(eval $(call cells_rule,$(level),scan,3_scan,pdn)))
$(foreach level,$(LEVELS),$(eval $(call cells_rule,$(level),pdn,4_pdn,global_place)))
$(foreach level,$(LEVELS),$(eval $(call cells_rule,$(level),global_place,5_global_place,repair)))
$(foreach level,$(LEVELS),$(eval $(call cells_rule,$(level),repair,6_repair,detail_place)))
$(foreach level,$(LEVELS),$(eval $(call cells_rule,$(level),detail_place,7_detail_place,cts)))
$(foreach level,$(LEVELS),$(eval $(call cells_rule,$(level),cts,8_cts,global_route)))
$(foreach level,$(LEVELS),$(eval $(call cells_rule,$(level),global_route,9_global_route 10_antenna,detail_route)))
$(foreach level,$(LEVELS),$(eval $(call cells_rule,$(level),detail_route,11_detail_route,eco)))
$(foreach level,$(LEVELS),$(if $(filter 1,$(ECO_$(level))),$(eval $(call cells_rule,$(level),eco,11_eco,fill))))
$(foreach level,$(LEVELS),$(eval $(call cells_rule,$(level),fill,12_fill,final)))
$(foreach level,$(LEVELS),$(eval $(call cells_rule,$(level),final,13_final,gds)))

# The top is built against the partition's views, so they wait for its checks
sdt_lane_group-abstract: sdt_lane_group-detail_place-cells
sdt_lane_group-views: sdt_lane_group-final-cells

# ============================================================================
# Partition views
# ============================================================================

# The placed partition's views serve the top's synthesis, the routed
# partition's views its layout and sign-off. Each timing view comes from a
# session with one corner loaded, because a session with several gives
# every view the slow clock-to-output.
define views_recipe
	@$(STAMP) $(BUILD)/sdt_lane_group/$(1).stamp flow/abstract.tcl \
	  $(call COMMON_INPUTS,sdt_lane_group) $(BUILD)/sdt_lane_group/$(2).odb $(3) -- \
	  bash -c 'for corner in slow typ fast; do \
	             LEVEL=sdt_lane_group SOURCE=$(2) CORNER=$$corner $(OPENROAD) \
	               -log $(BUILD)/sdt_lane_group/logs/$(1)_$$corner.log flow/abstract.tcl > /dev/null; \
	           done'
endef

sdt_lane_group-abstract: sdt_lane_group-detail_place
	$(call views_recipe,abstract,7_detail_place)

sdt_lane_group-views: sdt_lane_group-final
	$(call views_recipe,views,13_final,$(BUILD)/sdt_lane_group/13_final.spef)

sdt_lane_group: sdt_lane_group-abstract sdt_lane_group-views sdt_lane_group-gds
sdt_top: sdt_top-gds

# ============================================================================
# Checks
# ============================================================================

NETLISTS        = $(wildcard $(BUILD)/$(1)/[0-9]*_*.v)

checks:
	tclsh scripts/check_cells.tcl $(TECH) $(MACROS_sdt_lane_group) $(call NETLISTS,sdt_lane_group)
	tclsh scripts/check_cells.tcl $(TECH) $(MACROS_sdt_top) $(call NETLISTS,sdt_top)
	LEVEL=sdt_lane_group $(OPENROAD) scripts/check_floorplan.tcl
	LEVEL=sdt_top $(OPENROAD) scripts/check_floorplan.tcl

# Every netlist that synthesis and the layout stages write, at both levels.
# A netlist that is not there fails like one with a cell outside the lists.
.PHONY: netlist-checks netlist-cases
netlist-checks:
	@failed=0; \
	 $(foreach level,$(LEVELS),tclsh scripts/check_cells.tcl $(TECH) $(MACROS_$(level)) \
	   $(STAGE_NETLISTS_$(level)) || failed=1;) \
	 [ $$failed -eq 0 ]

# The cell check on a netlist with don't-use cells, one with a cell that the
# kit lacks and a netlist that is not there. The step passes only when the
# check fails on each and names the cause.
CELL_CASES     := $(BUILD)/cell_cases

netlist-cases: tech
	@rm -rf $(CELL_CASES) && mkdir -p $(CELL_CASES)
	@tclsh scripts/check_cells.tcl $(TECH) tests/cases/cells_outside_lists.v \
	   > $(CELL_CASES)/dont_use.log 2>&1 || echo "exit $$?" >> $(CELL_CASES)/dont_use.log
	@tclsh scripts/check_cells.tcl $(TECH) tests/cases/cell_outside_kit.v \
	   > $(CELL_CASES)/outside_kit.log 2>&1 || echo "exit $$?" >> $(CELL_CASES)/outside_kit.log
	@tclsh scripts/check_cells.tcl $(TECH) $(CELL_CASES)/missing.v \
	   > $(CELL_CASES)/missing.log 2>&1 || echo "exit $$?" >> $(CELL_CASES)/missing.log
	@cat $(CELL_CASES)/dont_use.log $(CELL_CASES)/outside_kit.log $(CELL_CASES)/missing.log
	@for log in dont_use outside_kit missing; do grep -q '^exit 1$$' $(CELL_CASES)/$$log.log; done
	@grep -q "cells_outside_lists.v: don't-use cells: sg13g2_dlhq_1 (1), sg13g2_ebufn_2 (1)$$" $(CELL_CASES)/dont_use.log
	@grep -q "cell_outside_kit.v: cells neither in the kit nor macros: sg13g2_nand2_4 (1)$$" $(CELL_CASES)/outside_kit.log
	@grep -q "missing.v: cannot read$$" $(CELL_CASES)/missing.log
	@echo "netlist-cases: PASS: the cell check fails on don't-use cells, a cell outside the kit and a missing netlist"

# Placed timing in each sign-off mode, and a picture of each level
reports: $(foreach level,$(LEVELS),$(level)-detail_place)
	for level in $(LEVELS); do \
	  for mode in func shift; do \
	    LEVEL=$$level MODE=$$mode $(OPENROAD) flow/report_modes.tcl > /dev/null; \
	    head -1 $(BUILD)/$$level/reports/7_detail_place_$$mode.rpt; \
	  done; \
	  PARTITION=$$([ $$level = sdt_top ] && echo $(BUILD)/sdt_lane_group/13_final.odb || true) \
	    scripts/layout_pictures.sh $(BUILD)/$$level/7_detail_place.odb runs/$${level}_placed.png; \
	done

# Unit picture and heat map of each routed level
.PHONY: pictures
pictures: $(foreach level,$(LEVELS),$(level)-final)
	for level in $(LEVELS); do \
	  PARTITION=$$([ $$level = sdt_top ] && echo $(BUILD)/sdt_lane_group/13_final.odb || true) \
	    scripts/layout_pictures.sh $(BUILD)/$$level/13_final.odb runs/$${level}_routed.png \
	    runs/$${level}_heatmap.png; \
	done

# Constraints and taps of each placed level, each run in its own folder
early: $(foreach level,$(LEVELS),$(level)-detail_place)
	signoff run signoff/sdt_lane_group.toml --early $(BUILD)/sdt_lane_group/7_detail_place.odb \
	  --out $(BUILD)/signoff_early_sdt_lane_group
	signoff run signoff/sdt_top.toml --early $(BUILD)/sdt_top/7_detail_place.odb \
	  --out $(BUILD)/signoff_early_sdt_top

# Landing check: the partition through global placement, whose stage fails
# on an unconstrained endpoint, an unmatched constraint, an illegal macro or
# a floating supply, then legalized for its cell, floorplan and early
# sign-off checks (keep-outs are judged on legal placement), and the top's
# synthesized netlist
ci-flow: sdt_lane_group-global_place sdt_lane_group-detail_place
	tclsh scripts/check_cells.tcl $(TECH) $(MACROS_sdt_lane_group) $(call NETLISTS,sdt_lane_group)
	LEVEL=sdt_lane_group $(OPENROAD) scripts/check_floorplan.tcl
	signoff run signoff/sdt_lane_group.toml --early $(BUILD)/sdt_lane_group/7_detail_place.odb \
	  --out $(BUILD)/signoff_early_ci_sdt_lane_group
	$(MAKE) --no-print-directory sdt_top-synth
	signoff run signoff/sdt_top.toml --early $(BUILD)/sdt_top/1_synth.v \
	  --out $(BUILD)/signoff_early_ci_sdt_top

# ============================================================================
# Hand-off views and sign-off
# ============================================================================

HANDOFF        := $(BUILD)/handoff

# GDS, abstract, timing views, netlist, parasitics and standalone constraints
# of each level, written from its final database and read back once
handoff: sdt_lane_group sdt_top
	bash scripts/handoff.sh $(HANDOFF)

# ============================================================================
# Own measurements
# ============================================================================

# Utilization and channels, estimated against extracted parasitics, the
# setup slack of each endpoint group at each stage, the bridge skew and the
# partitions' output loads at the top. Every script runs,
# and the target fails if one did.
measure: $(foreach level,$(LEVELS),$(level)-gds)
	@failed=0; \
	 for level in $(LEVELS); do \
	   for script in utilization correlate stage_slack; do \
	     LEVEL=$$level $(OPENROAD) scripts/$$script.tcl || failed=1; \
	   done; \
	 done; \
	 LEVEL=sdt_top STAGE=13_final $(OPENROAD) scripts/bridge_skew.tcl || failed=1; \
	 LEVEL=sdt_top STAGE=13_final $(OPENROAD) scripts/partition_loads.tcl || failed=1; \
	 [ $$failed -eq 0 ]

# Antenna ratios of each level's GDS, a diffusion counted only from the
# metal that joins it, with the metal and gates inside the macros, which
# the router's check_antennas does not see. On run 43 the partition took
# 5 minutes and the top 10, on 4 threads each.
ANTENNA_THREADS := 4
antenna-%: %-gds
	python3 scripts/antenna_strict.py --gds $(BUILD)/$*/final.gds --top $* \
	  --out $(BUILD)/antenna_$* --threads $(ANTENNA_THREADS)

antenna: $(addprefix antenna-,$(LEVELS))

# The antenna check on small layouts: it fails a gate of 771, and one whose
# diffusion only Metal3 joins, passes a ratio of 210 and a diffusion joined
# on Metal1, and fails to run without a GDS
ANTENNA_CASES  := $(BUILD)/antenna_cases
antenna-cases:
	@rm -rf $(ANTENNA_CASES) && mkdir -p $(ANTENNA_CASES)
	@klayout -b -r tests/antenna/make_cases.py -rd out=$(abspath $(ANTENNA_CASES)) > $(ANTENNA_CASES)/make_cases.log 2>&1
	@for case in over standing joined low missing; do \
	   python3 scripts/antenna_strict.py --gds $(ANTENNA_CASES)/$$case.gds --top $$case \
	     --out $(ANTENNA_CASES)/$$case --threads 2 > $(ANTENNA_CASES)/$$case.log 2>&1 \
	     && echo "exit 0" >> $(ANTENNA_CASES)/$$case.log || echo "exit $$?" >> $(ANTENNA_CASES)/$$case.log; \
	 done
	@grep -q '^exit 1$$' $(ANTENNA_CASES)/over.log
	@grep -q '^over *771.5 Metal2 ' $(ANTENNA_CASES)/over/antenna.rpt
	@grep -q '^exit 0$$' $(ANTENNA_CASES)/standing.log
	@grep -q '^standing *210.0 Metal2 ' $(ANTENNA_CASES)/standing/antenna.rpt
	@grep -q '^exit 1$$' $(ANTENNA_CASES)/joined.log
	@grep -q '^over *771.5 Metal2 ' $(ANTENNA_CASES)/joined/antenna.rpt
	@grep -q '^exit 0$$' $(ANTENNA_CASES)/low.log
	@grep -q '^gates over 200 up to 220: 0$$' $(ANTENNA_CASES)/low/antenna.rpt
	@grep -q '^exit 2$$' $(ANTENNA_CASES)/missing.log
	@grep -q 'ERROR: no GDS at' $(ANTENNA_CASES)/missing.log
	@echo "antenna-cases: PASS: the antenna check fails a ratio of 771 and a diffusion joined only on Metal3, passes 210 and a diffusion joined on Metal1, and stops without a GDS"

# Flat timing of the top with each partition linked from its own netlist
# and parasitics, from the sign-off runs' views
flat:
	@failed=0; \
	 for mode in func shift; do \
	   for corner in slow fast; do \
	     LEVEL=sdt_top MODE=$$mode CORNER=$$corner sta -no_init -exit scripts/flat_timing.tcl || failed=1; \
	   done; \
	 done; \
	 [ $$failed -eq 0 ]

# Every level from its sources to GDS, then sign-off of each level and the
# project's own checks. Every step runs, and the target fails if one did.
signoff: sdt_lane_group sdt_top
	@failed=0; \
	 signoff run signoff/sdt_lane_group.toml --out $(BUILD)/signoff_sdt_lane_group || failed=1; \
	 LEVEL=sdt_top $(OPENROAD) scripts/power_sources.tcl || failed=1; \
	 signoff run signoff/sdt_top.toml --out $(BUILD)/signoff_sdt_top || failed=1; \
	 $(MAKE) --no-print-directory measure || failed=1; \
	 $(MAKE) --no-print-directory flat || failed=1; \
	 bash scripts/scan_shift.sh sdt_lane_group $(BUILD)/sdt_lane_group/13_final.v || failed=1; \
	 bash scripts/scan_shift.sh sdt_top $(BUILD)/sdt_top/13_final.v $(BUILD)/sdt_lane_group/13_final.v || failed=1; \
	 bash scripts/xcheck.sh || failed=1; \
	 $(MAKE) --no-print-directory antenna || failed=1; \
	 [ $$failed -eq 0 ]

# Scan shift of the top with chain 17 cut in a copy of its final netlist.
# The step passes only when the shift fails on that chain and no other.
SCAN_CUT_LOG   := $(BUILD)/scan/sdt_top_cut.log

scan-cut:
	@mkdir -p $(BUILD)/scan
	@SCAN_SHIFT_CUT=17 SCAN_SHIFT_DIR=$(BUILD)/scan/sdt_top_cut bash scripts/scan_shift.sh sdt_top \
	   $(BUILD)/sdt_top/13_final.v $(BUILD)/sdt_lane_group/13_final.v > $(SCAN_CUT_LOG) || true
	@cat $(SCAN_CUT_LOG)
	@grep -q '^scan_shift: FAIL: sdt_top: chains do not shift exactly' $(SCAN_CUT_LOG)
	@grep -q '^SCAN chain 17 length [0-9]* FAIL' $(SCAN_CUT_LOG)
	@[ $$(grep -c '^SCAN chain [0-9]* length [0-9]* FAIL' $(SCAN_CUT_LOG)) -eq 1 ]
	@echo "scan-cut: PASS: the shift fails on the cut chain 17 alone"

clean:
	rm -rf $(BUILD)/tech $(BUILD)/sdt_lane_group $(BUILD)/sdt_top

include verify.mk
