# fmd layout settings for OpenROAD-flow-scripts, by stage

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = fmd
export DESIGN_NICKNAME = fmd
export PLATFORM = ihp-sg13g2

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/flow/synth/fmd.v
export SDC_FILE = $(PROJECT_DIR)/constraints/fmd_flow.sdc

# SRAMs, at the corners of the standard cells
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist \
  RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# floorplan
export FLOOR_UTILIZATION = 53
export FLOOR_ASPECT = 1.5
export CORE_MARGIN = 10.0
# The outline was frozen at the RTL freeze (d1fd9f2), where 53% gave this
# core, and joined the limits as the die area. The memory test's extra read
# register would otherwise widen the core by one site step.
export FLOOR_CORE_WIDTH = 2317.44
export FLOOR_CORE_HEIGHT = 1546.02
export MACRO_PLACE_HALO = 10 10
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export MAKE_TRACKS = $(PROJECT_DIR)/flow/tracks.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/after_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_DIR)/flow/after_macros.tcl
export TAPCELL_TCL = $(PROJECT_DIR)/flow/rows.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/check_grid.tcl

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/first_placement.tcl
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/repair_placed.tcl

# routing: signals on Metal2 to Metal5, Metal1 for the cells' own pins
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# clock tree: own trunk and roots, then the tree builder on the root nets.
# CTS_ARGS takes the place of CTS_CLUSTER_SIZE and the rest, so the leaf
# size of 8 (the library's fanout limit) is given here. The tree is built of
# drive 4 to 16 only: with buffers of drive 1 and 2 it balanced the leaf gates
# through long chains of weak stages and came out 0.3 ns later (runs/035).
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/clock_trunk.tcl
export CTS_ARGS = -sink_clustering_size 8 -distance_between_buffers 400 \
  -buf_list "sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16"
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/after_cts.tcl
export FLOW_SDC = $(PROJECT_DIR)/constraints/fmd_flow.sdc
export SETUP_SLACK_MARGIN = 0.45
export HOLD_SLACK_MARGIN = 0.1

# Setup margin of the repairs after the tree and at global route. With the
# SRAM read registers at their pins (run 033), the paths that bind there are
# long logic and fanout paths whose routed slack follows this margin. The
# floorplan's repair, on the netlist before placement, keeps the 0.45 above.
export TREE_SETUP_MARGIN = 0.55

# routing. The gaps are filled ahead of detailed routing, with decoupling
# cells wherever one fits and plain fill in the rest, widest first.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/fill.tcl
export FILL_CELLS = sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1
