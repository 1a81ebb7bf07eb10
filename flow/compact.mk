# fmd layout settings of release 2.0, the compact outline: release 1.x's
# settings (flow/config.mk) with a 3:2 outline of at most 3.0 mm2 and the
# flow constraints that time scan_en in every clock domain. The scripts are
# the same; they take the outline from these settings and find the macros,
# pins and regions by query.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# 368 rows of 3.78 um and 4,378 sites of 0.48 um, with the margins of 10.08
# and 11.34 um that floorplan.tcl rounds to: a die of 2,121.60 by 1,413.72 um,
# 2,999,348 um2 and 1.5007 wide for high.
export FLOOR_CORE_WIDTH = 2101.44
export FLOOR_CORE_HEIGHT = 1391.04

export SDC_FILE = $(PROJECT_DIR)/constraints/fmd_flow_compact.sdc
export FLOW_SDC = $(PROJECT_DIR)/constraints/fmd_flow_compact.sdc

# The 1.2 netlist fills the compact core to 62.95% with its macros. The
# figure is the floorplan check's starting utilization here; the core is
# fixed above.
export FLOOR_UTILIZATION = 63

# The route channel west of u_hist1 and u_hist2 carries the samples and
# write controls from the front end up to the filter lanes, beside the read
# data of u_hist2. At 100 um its vertical tracks ran full in the compact
# core, and a write data net of the history banks went 2,198 um round the
# banks for 635 um between its ends, 1.4 ns late at the slow corner.
export ROUTE_CHANNEL = 150

# placement. The channels were held to 35% from run 046 to run 056. With the
# fourth patch's netlist the filter lanes' multipliers then spread along the
# strip west of u_hist1 and u_hist2, 200 by 600 um, and their paths ran over
# 1.1 mm of wire between registers 160 um apart: setup missed by 0.81 ns once
# routed. At 50% they stay compact, the global route ended 8 tracks over
# against 58, and the worst routed path met by 0.35 ns (run 057).
export MACRO_CHANNEL_DENSITY = 50

# The gap between two stacked macros is held as a channel too (flow/after_macros.tcl). Unheld,
# the output FIFO's 1,132 cells filled the gap between u_hist0 and u_hist1 and the core edge
# west of it, 900 um from its port, and the global route after the repairs failed at up to
# 207% there; held, the FIFO stands beside its port and the global route ended 58 tracks over.
export MACRO_GAP_CHANNELS = 1

# With release 2.0's mended RTL, three of four layouts at release 1.x's
# density of 0.60 left the global route over 115% of the tracks in 7 to 11%
# of the die, after the repair at the global route (up to 236% west of
# u_hist1), and stopped there. At 0.52 the global route ended 408 tracks
# over, which the detailed route closed with no violation (run 052). Both
# values lie under what the top level's cells need of its free area outside
# the regions and the held channels (74% with the channels held to 50%), so
# the placer raises either to that figure (GPL-0302) and the setting does not
# act on the placement (runs 056 and 057).
export PLACE_DENSITY = 0.52

# The repairs behind the tree may move cells, as in release 1.x. Runs 048
# and 049 kept every cell in place (TREE_KEEP_PLACES = 1 with a setup move
# sequence at global route, and ECO_KEEP_FOOTPRINT = 1): the gated clocks
# stayed short, but the hold buffers at the SRAM inputs went up to 370 um
# away and setup missed by 1.6 to 1.9 ns once routed.

# routing: setup is repaired once more on the routed wires, at the slow
# corner, in the ECO after the detailed route (flow/eco_hold.tcl)
export ECO_SETUP_MARGIN = 0.05

# The routed ECO mends hold to 0.05 ns at the fast corner, twice, as the
# routes after the first repair moved some ends again: run 053 mended them
# to 0.03 ns once and the sign-off read -0.079 ns. A margin of 0.12 ns took
# 750 to 1,030 cells, whose routes kept shorts. The last, slow session
# mends slew and load after the hold buffers (flow/eco_hold.tcl).
export ECO_HOLD_MARGIN = 0.05
export ECO_REPAIR_DESIGN = 1

# The test and reset nets get balanced trees after the clock tree
# (flow/test_trees.tcl). Chains of 25 buffers made scan_en and the reset
# bypass 1.0 ns late into clk_core in run 053.
export TEST_TREES = 1

# Spans in um of the test trees (flow/test_trees.tcl): leaves of up to eight
# pins within 300, halves above 800 and quarters below, and drive 16 above
# 200. With leaves at 120 and halves down to 400, scan_en reached the sparse
# gates of the history banks through 16 stages and missed by 0.55 ns (run
# 056); with these it meets by 0.06 ns (run 057).
export TEST_TREE_SPANS = 300 800 200

