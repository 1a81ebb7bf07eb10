# Release 1.2: a functional ECO on the signed 1.1 layouts
#
# The RTL change stands as a patch, applied here to a copy of the 1.1 RTL, so
# that rtl/ and make's 1.1 databases stay as they were. Release 2.0 mends
# faults of the 1.2 RTL with a second patch, applied after the first, so that
# build/rtl-v12 holds the RTL of release 2.0. build/rtl-1.2 holds the RTL of
# release 1.2 as it was signed off, on which the tests of the mends must fail.
# A third patch mends faults of release 2.0 as run 053 laid it out: a block
# that ends while the discriminator still runs the last group, as after a
# pause, waits for that group, and bist_rdata's clock gate follows its own
# reset. build/rtl-v20 holds the RTL of run 053, on which the tests of these
# mends must fail. A fourth patch lets that waiting block start its copy as soon
# as the running group has read its last sample and ends within the copy, so that
# blocks keep the schedule of run 053 at the front-end rate bound. build/rtl-v21
# holds the RTL of the third patch, on which the rate-bound test must fail.
# The 1.2 ECO below (v12, v12-a, v12-b and the checks on their layouts) builds
# release 1.2 at commit 859182f; on the mended RTL its equivalence fails, so
# neither make signoff nor CI runs it here.

V12_RTL_DIR = build/rtl-v12
V12_RTL_PATCH = eco/rtl-v12.patch
V20_RTL_PATCH = eco/rtl-v20.patch
V21_RTL_PATCH = eco/rtl-v21.patch
V22_RTL_PATCH = eco/rtl-v22.patch
V20_RELEASE_RTL_DIR = build/rtl-v20
V21_RELEASE_RTL_DIR = build/rtl-v21
V12_RELEASE_RTL_DIR = build/rtl-1.2
V12_BASE_RTL = rtl/fmd_pkg.sv $(filter-out rtl/fmd_pkg.sv,$(sort $(wildcard rtl/*.sv)))
V12_RTL = $(patsubst rtl/%,$(V12_RTL_DIR)/%,$(V12_BASE_RTL))

.PHONY: rtl-v12 rtl-1.2 rtl-v20 rtl-v21
rtl-v12: $(V12_RTL_DIR)/patched
rtl-1.2: $(V12_RELEASE_RTL_DIR)/patched
rtl-v20: $(V20_RELEASE_RTL_DIR)/patched
rtl-v21: $(V21_RELEASE_RTL_DIR)/patched

$(V12_RTL_DIR)/patched: $(V12_BASE_RTL) $(V12_RTL_PATCH) $(V20_RTL_PATCH) $(V21_RTL_PATCH) $(V22_RTL_PATCH)
	rm -rf $(V12_RTL_DIR)
	mkdir -p $(V12_RTL_DIR)
	cp $(V12_BASE_RTL) $(V12_RTL_DIR)/
	patch -p1 --no-backup-if-mismatch -d $(V12_RTL_DIR) < $(V12_RTL_PATCH)
	patch -p1 --no-backup-if-mismatch -d $(V12_RTL_DIR) < $(V20_RTL_PATCH)
	patch -p1 --no-backup-if-mismatch -d $(V12_RTL_DIR) < $(V21_RTL_PATCH)
	patch -p1 --no-backup-if-mismatch -d $(V12_RTL_DIR) < $(V22_RTL_PATCH)
	touch $@

$(V21_RELEASE_RTL_DIR)/patched: $(V12_BASE_RTL) $(V12_RTL_PATCH) $(V20_RTL_PATCH) $(V21_RTL_PATCH)
	rm -rf $(V21_RELEASE_RTL_DIR)
	mkdir -p $(V21_RELEASE_RTL_DIR)
	cp $(V12_BASE_RTL) $(V21_RELEASE_RTL_DIR)/
	patch -p1 --no-backup-if-mismatch -d $(V21_RELEASE_RTL_DIR) < $(V12_RTL_PATCH)
	patch -p1 --no-backup-if-mismatch -d $(V21_RELEASE_RTL_DIR) < $(V20_RTL_PATCH)
	patch -p1 --no-backup-if-mismatch -d $(V21_RELEASE_RTL_DIR) < $(V21_RTL_PATCH)
	touch $@

$(V20_RELEASE_RTL_DIR)/patched: $(V12_BASE_RTL) $(V12_RTL_PATCH) $(V20_RTL_PATCH)
	rm -rf $(V20_RELEASE_RTL_DIR)
	mkdir -p $(V20_RELEASE_RTL_DIR)
	cp $(V12_BASE_RTL) $(V20_RELEASE_RTL_DIR)/
	patch -p1 --no-backup-if-mismatch -d $(V20_RELEASE_RTL_DIR) < $(V12_RTL_PATCH)
	patch -p1 --no-backup-if-mismatch -d $(V20_RELEASE_RTL_DIR) < $(V20_RTL_PATCH)
	touch $@

$(V12_RELEASE_RTL_DIR)/patched: $(V12_BASE_RTL) $(V12_RTL_PATCH)
	rm -rf $(V12_RELEASE_RTL_DIR)
	mkdir -p $(V12_RELEASE_RTL_DIR)
	cp $(V12_BASE_RTL) $(V12_RELEASE_RTL_DIR)/
	patch -p1 --no-backup-if-mismatch -d $(V12_RELEASE_RTL_DIR) < $(V12_RTL_PATCH)
	touch $@

$(V12_RTL): $(V12_RTL_DIR)/patched

# Synthesis of the patched RTL: the reference for the ECO's netlists
V12_SYNTH_DIR = $(FLOW_WORK)/v12-synth
.PHONY: synth-v12
synth-v12: $(V12_RTL_DIR)/patched
	$(MAKE) --no-print-directory synth RTL_DIR=$(V12_RTL_DIR) SYNTH_DIR=$(V12_SYNTH_DIR)

# The ECO on each revision's routed 1.1 database. Revision A's 1.2 is A's 1.1
# with the ECO, and revision B's 1.2 is B's 1.1 with the same ECO, so that each
# 1.2 layout keeps every cell of its own 1.1 layout.
V12_THREADS ?= 4
V12_SCRIPTS = eco/v12.tcl eco/v12_procs.tcl eco/revb_procs.tcl flow/kit_resistance.tcl
V12_DIR = $(FLOW_WORK)/v12
V12_REVB_DIR = $(FLOW_WORK)/revb-v12

# $(1) folder, $(2) start database, $(3) constraints
define V12_ECO
	rm -rf $(1)
	mkdir -p $(1)/logs $(1)/reports $(1)/objects
	$(ORFS) NUM_CORES=$(V12_THREADS) RESULTS_DIR=$(CURDIR)/$(1) OBJECTS_DIR=$(CURDIR)/$(1)/objects \
	  LOG_DIR=$(CURDIR)/$(1)/logs REPORTS_DIR=$(CURDIR)/$(1)/reports \
	  run RUN_SCRIPT=$(CURDIR)/eco/v12.tcl RUN_LOG_NAME_STEM=v12 \
	  V12_START=$(CURDIR)/$(2) V12_SDC=$(CURDIR)/$(3) V12_DIR=$(CURDIR)/$(1) V12_THREADS=$(V12_THREADS) \
	  > $(1)/v12.log 2>&1 || { tail -30 $(1)/v12.log; exit 1; }
	grep "^v12:" $(1)/v12.log
	$(ROUTE_OVERFLOW) $(1)/v12.log && { echo "v12: global route overflow"; exit 1; } || echo "v12: global route, no overflow"
	test ! -s $(1)/v12_route_drc.rpt || { echo "v12: detailed route violations in $(1)/v12_route_drc.rpt"; exit 1; }
	$(ORFS) NUM_CORES=$(V12_THREADS) RESULTS_DIR=$(CURDIR)/$(1) OBJECTS_DIR=$(CURDIR)/$(1)/objects \
	  LOG_DIR=$(CURDIR)/$(1)/logs REPORTS_DIR=$(CURDIR)/$(1)/reports do-gds > $(1)/gds.log 2>&1 \
	  || { tail -20 $(1)/gds.log; exit 1; }
	python3 scripts/gds_pins.py $(1)/6_final.gds
endef

.PHONY: v12 v12-a v12-b
v12: v12-a v12-b
v12-a: $(V12_DIR)/6_final.gds
v12-b: $(V12_REVB_DIR)/6_final.gds

$(FLOW_WORK)/stamps/v12.sha: $(RESULTS)/6_final.odb $(V12_SCRIPTS) constraints/fmd_func.sdc constraints/fmd_flow.sdc flow/config.mk scripts/gds_pins.py
$(FLOW_WORK)/stamps/v12-revb.sha: $(REVB_DIR)/6_final.odb $(V12_SCRIPTS) constraints/fmd_revb.sdc constraints/fmd_flow.sdc flow/config.mk scripts/gds_pins.py

$(V12_DIR)/6_final.gds: $(FLOW_WORK)/stamps/v12.sha
	$(call V12_ECO,$(V12_DIR),$(RESULTS)/6_final.odb,constraints/fmd_func.sdc)

$(V12_REVB_DIR)/6_final.gds: $(FLOW_WORK)/stamps/v12-revb.sha
	$(call V12_ECO,$(V12_REVB_DIR),$(REVB_DIR)/6_final.odb,constraints/fmd_revb.sdc)

$(V12_DIR)/6_final.odb $(V12_DIR)/6_final.def $(V12_DIR)/6_final.v: $(V12_DIR)/6_final.gds
$(V12_REVB_DIR)/6_final.odb $(V12_REVB_DIR)/6_final.def $(V12_REVB_DIR)/6_final.v: $(V12_REVB_DIR)/6_final.gds

# Parasitics of each 1.2 layout, extracted from its DEF as the sign-off does
V12_SPEF = $(V12_DIR)/parasitics/6_final.spef
V12_REVB_SPEF = $(V12_REVB_DIR)/parasitics/6_final.spef

define V12_EXTRACT
	mkdir -p $(@D)
	$(EXTRACT) RUN_LOG_NAME_STEM=extract_$(1) EXTRACT_DEF=$(CURDIR)/$< EXTRACT_SPEF=$(CURDIR)/$@ > /dev/null
endef

$(V12_SPEF): $(V12_DIR)/6_final.def flow/extract.tcl flow/kit_resistance.tcl
	$(call V12_EXTRACT,v12)
$(V12_REVB_SPEF): $(V12_REVB_DIR)/6_final.def flow/extract.tcl flow/kit_resistance.tcl
	$(call V12_EXTRACT,revb_v12)

# clock insertion delay and skew, which the ECO must leave as in 1.1
.PHONY: clocks-v12 clocks-revb-v12
clocks-v12: $(V12_DIR)/clocks.rpt
clocks-revb-v12: $(V12_REVB_DIR)/clocks.rpt

define V12_CLOCKS
	$(CLOCK_CHECK) RUN_LOG_NAME_STEM=clocks_$(1) CLOCK_DB=$(CURDIR)/$(word 1,$^) CLOCK_SPEF=$(CURDIR)/$(word 2,$^) \
	  CLOCK_REPORT=$(CURDIR)/$@ > /dev/null || { cp $@ $@.failed; grep FAIL $@; exit 1; }
	tail -8 $@
endef

V12_CLOCK_INPUTS = flow/report_clocks.tcl flow/read_parasitics.tcl constraints/fmd_func.sdc constraints/fmd_flow.sdc
$(V12_DIR)/clocks.rpt: $(V12_DIR)/6_final.odb $(V12_SPEF) $(V12_CLOCK_INPUTS)
	$(call V12_CLOCKS,v12)
$(V12_REVB_DIR)/clocks.rpt: $(V12_REVB_DIR)/6_final.odb $(V12_REVB_SPEF) $(V12_CLOCK_INPUTS)
	$(call V12_CLOCKS,revb_v12)

# routed timing of each mode at both corners; any negative slack fails
# The flow's constraints leave scan_en and test_mode free, and so time the
# rewired scan_en paths to the gates' test inputs, which both sign-off modes
# hold by case analysis.
V12_TIMING = $(foreach mode,func shift flow,$(foreach corner,slow fast,$(V12_DIR)/timing/routed_$(mode)_$(corner).rpt)) \
  $(foreach mode,revb shift flow,$(foreach corner,slow fast,$(V12_REVB_DIR)/timing/routed_$(mode)_$(corner).rpt))
.PHONY: routed-timing-v12 revb-budgets-v12
routed-timing-v12: $(V12_TIMING)

$(V12_DIR)/timing/routed_%.rpt: $(V12_DIR)/6_final.odb $(V12_SPEF) $(wildcard constraints/*.sdc) flow/report_timing.tcl flow/read_parasitics.tcl
	$(call V12_ROUTED_TIMING,$*,v12)
$(V12_REVB_DIR)/timing/routed_%.rpt: $(V12_REVB_DIR)/6_final.odb $(V12_REVB_SPEF) $(wildcard constraints/*.sdc) flow/report_timing.tcl flow/read_parasitics.tcl
	$(call V12_ROUTED_TIMING,$*,revb_v12)

define V12_ROUTED_TIMING
	mkdir -p $(@D)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=timing_$(2)_$(1) \
	  TIMING_DB=$(CURDIR)/$(word 1,$^) TIMING_SPEF=$(CURDIR)/$(word 2,$^) TIMING_SDC=constraints/fmd_$(word 1,$(subst _, ,$(1))).sdc \
	  TIMING_CORNER=$(word 2,$(subst _, ,$(1))) TIMING_LIMITS=1 TIMING_REPORT=$(CURDIR)/$@ > /dev/null \
	  || { cp $@ $@.failed; head -5 $@; exit 1; }
	head -5 $@
endef

# revision B's port budgets on its 1.2 layout
revb-budgets-v12: $(V12_REVB_DIR)/timing/routed_revb_slow.rpt scripts/check_port_budgets.py
	$(BUDGET_CHECK) --report $<

# revision B's 1.2 layout against revision A's: cells disturbed and the clock tree
.PHONY: revb-check-v12
revb-check-v12: $(V12_DIR)/6_final.def $(V12_REVB_DIR)/6_final.def
	python3 scripts/eco_compare.py $^

# each 1.2 layout against its own 1.1 layout: no 1.1 cell moved or removed, the clock tree kept
.PHONY: v12-check
v12-check: $(RESULTS)/6_final.def $(V12_DIR)/6_final.def $(REVB_DIR)/6_final.def $(V12_REVB_DIR)/6_final.def
	python3 scripts/eco_compare.py $(RESULTS)/6_final.def $(V12_DIR)/6_final.def
	python3 scripts/eco_compare.py $(REVB_DIR)/6_final.def $(V12_REVB_DIR)/6_final.def

# static IR drop of each 1.2 layout
.PHONY: ir-v12
ir-v12: $(V12_DIR)/ir/ir.rpt $(V12_REVB_DIR)/ir/ir.rpt

define V12_IR
	mkdir -p $(@D)
	python3 scripts/power_sources.py --def $(word 2,$^) --vsrc $(@D)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ir_drop.tcl RUN_LOG_NAME_STEM=ir_$(1) IR_DB=$(CURDIR)/$< \
	  IR_SDC=constraints/fmd_func.sdc IR_VSRC_DIR=$(CURDIR)/$(@D) IR_LIMIT_PCT=3 IR_REPORT=$(CURDIR)/$@ > $(@D)/ir.log 2>&1 \
	  || { tail -20 $(@D)/ir.log; exit 1; }
	cat $@
endef

V12_IR_INPUTS = scripts/power_sources.py flow/ir_drop.tcl flow/kit_resistance.tcl
$(V12_DIR)/ir/ir.rpt: $(V12_DIR)/6_final.odb $(V12_DIR)/6_final.def $(V12_IR_INPUTS)
	$(call V12_IR,v12)
$(V12_REVB_DIR)/ir/ir.rpt: $(V12_REVB_DIR)/6_final.odb $(V12_REVB_DIR)/6_final.def $(V12_IR_INPUTS)
	$(call V12_IR,revb_v12)

# hand-off views of both 1.2 revisions, checked and read back
V12_VIEWS = VIEWS_DIR=build/views-v12 VIEWS_A_DB=$(V12_DIR) VIEWS_B_DB=$(V12_REVB_DIR)
.PHONY: views-v12 views-check-v12 views-readback-v12
views-v12: $(V12_DIR)/6_final.gds $(V12_REVB_DIR)/6_final.gds
	$(MAKE) --no-print-directory views $(V12_VIEWS)
views-check-v12:
	$(MAKE) --no-print-directory views-check $(V12_VIEWS)
views-readback-v12:
	$(MAKE) --no-print-directory views-readback $(V12_VIEWS)
.PHONY: views-check-test-v12
views-check-test-v12:
	$(MAKE) --no-print-directory views-check-test $(V12_VIEWS)

# The reference netlist of the 1.2 layouts' equivalence: release 1.1's
# synthesis with the two changes made in it (eco/v12_synth.tcl)
V12_REF_DIR = $(FLOW_WORK)/v12-ref
.PHONY: v12-ref
v12-ref: $(V12_REF_DIR)/fmd.v

$(V12_REF_DIR)/fmd.v: $(SYNTH_DIR)/fmd.v eco/v12_synth.tcl eco/v12_procs.tcl
	mkdir -p $(@D)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/eco/v12_synth.tcl RUN_LOG_NAME_STEM=v12_ref \
	  V12_SYNTH_IN=$(CURDIR)/$< V12_SYNTH_OUT=$(CURDIR)/$@ > $(@D)/v12_ref.log 2>&1 \
	  || { rm -f $@; tail -20 $(@D)/v12_ref.log; exit 1; }
	grep "^v12:" $(@D)/v12_ref.log
