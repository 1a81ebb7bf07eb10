# fmd: synthesis, layout and checks; `make` rebuilds every result from the
# committed sources. Layout stages restart from the first input that changed.

NUM_CORES ?= 8
TAPS ?=
RTL_DIR ?= rtl
FLOW_WORK ?= build/flow

RTL = $(RTL_DIR)/fmd_pkg.sv $(filter-out $(RTL_DIR)/fmd_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
SYNTH_DIR = $(FLOW_WORK)/synth
RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/fmd/base
REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/fmd/base
TIMING = $(FLOW_WORK)/timing
UNIT_COUNT_DIR = $(FLOW_WORK)/synth-units
UNIT_MODULES = fmd_fe_fifo fmd_polyphase fmd_xform fmd_binbuf fmd_disc fmd_stereo fmd_rds fmd_out fmd_regs fmd_bist

.PHONY: all synth unit-counts floorplan place timing def picture check-floorplan check-floorplan-test early ci
.PHONY: cts grt route final clocks clocks-test routed-timing revb-timing final-picture signoff
all: place timing def check-floorplan check-floorplan-test final clocks routed-timing

.DELETE_ON_ERROR:

include tools/tools.mk
include tools/equivalence.mk
-include tb/bench.mk
include tests/unit/unit.mk
include tests/extra/extra.mk
include tests/lockstep/lockstep.mk
include eco/eco.mk
include eco/v12.mk
include tools/equivalence-v12.mk
include scripts/scan_capture/capture.mk
include flow/views.mk
include scripts/power.mk

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_WORK) \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(SYNTH_DIR)/fmd.v NUM_CORES=$(NUM_CORES) OPENROAD_EXE=$(PNR_EXE)

# synthesis
synth: $(SYNTH_DIR)/fmd.v

# cells by unit, from a synthesis that keeps the units apart
unit-counts: $(UNIT_COUNT_DIR)/cells_by_module.rpt
	grep -E "^===|cells$$" $<

$(RESULTS)/1_synth.odb: $(SYNTH_DIR)/fmd.v constraints/fmd_flow.sdc flow/config.mk
	mkdir -p $(RESULTS)
	cp $(SYNTH_DIR)/fmd.v $(RESULTS)/1_2_yosys.v
	cp constraints/fmd_flow.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

# floorplan: outline, scan flops, macros, pins, rows and power grid
FLOORPLAN_SCRIPTS = flow/floorplan.tcl flow/tracks.tcl flow/after_floorplan.tcl flow/scan_swap.tcl flow/macros.tcl \
  flow/after_macros.tcl flow/pins.tcl flow/rows.tcl flow/pdn.tcl flow/check_grid.tcl
floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(FLOORPLAN_SCRIPTS)
	$(ORFS) do-floorplan

# placement: scan stitching after the first global placement, then the
# timing-driven placement, repair and legalization
PLACE_SCRIPTS = flow/first_placement.tcl flow/read_registers.tcl flow/scan_stitch.tcl flow/regions.tcl flow/repair_placed.tcl
place: $(RESULTS)/3_place.odb

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(PLACE_SCRIPTS)
	$(ORFS) do-place

# placed timing at the slow corner: functional, revision B budgets and scan shift
timing: $(TIMING)/func.rpt $(TIMING)/revb.rpt $(TIMING)/shift.rpt

$(TIMING)/%.rpt: $(RESULTS)/3_place.odb constraints/fmd_%.sdc constraints/fmd_flow.sdc flow/report_timing.tcl
	mkdir -p $(TIMING)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=timing_$* \
	  TIMING_DB=$(CURDIR)/$< TIMING_SDC=constraints/fmd_$*.sdc TIMING_REPORT=$(CURDIR)/$@ > /dev/null
	grep -E "^(worst|total|hold)" $@

# placed design as DEF, for the early sign-off run and the floorplan check
def: $(FLOW_WORK)/fmd_placed.def

$(FLOW_WORK)/fmd_placed.def: $(RESULTS)/3_place.odb flow/write_def.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/write_def.tcl RUN_LOG_NAME_STEM=write_def \
	  DEF_DB=$(CURDIR)/$< DEF_OUT=$(CURDIR)/$@ > /dev/null

# layout picture of the placed design
PICTURE ?= $(FLOW_WORK)/fmd_placed.png
picture: $(PICTURE)

$(PICTURE): $(FLOW_WORK)/fmd_placed.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(CURDIR)/$< PICTURE_OUT=$(CURDIR)/$@ \
	  openroad -exit flow/picture.tcl > $(FLOW_WORK)/picture.log 2>&1
	test -s $@ || { tail -20 $(FLOW_WORK)/picture.log; exit 1; }

# floorplan and scan targets held on the placed design
check-floorplan: $(FLOW_WORK)/fmd_placed.def
	python3 scripts/check_floorplan.py --def $< --config flow/config.mk \
	  --outline $(REPORTS)/floorplan_outline.rpt

check-floorplan-test:
	python3 scripts/check_floorplan.py --self-test

early: $(FLOW_WORK)/fmd_placed.def
	signoff run signoff/fmd.toml --early $<

ci: place check-floorplan check-floorplan-test early

# Stages behind placement restart by content: a stage's stamp holds the
# hashes of its inputs and is rewritten only when one of them changes.
STAMPS = $(FLOW_WORK)/stamps

.PHONY: FORCE
FORCE:

$(STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# clock tree: trunk and roots, trees on the root nets, delays at the roots,
# then setup and hold repair against the built tree
CTS_SCRIPTS = flow/clock_trunk.tcl flow/clock_balance.tcl flow/after_cts.tcl constraints/fmd_flow.sdc
cts: $(RESULTS)/4_cts.odb

$(STAMPS)/cts.sha: $(RESULTS)/3_place.odb $(CTS_SCRIPTS) flow/config.mk

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sha
	$(ORFS) do-cts

# global route, where each layout change is judged first
grt: $(RESULTS)/5_1_grt.odb

$(STAMPS)/grt.sha: $(RESULTS)/4_cts.odb flow/global_route.tcl flow/config.mk

$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt.sha
	$(ORFS) do-5_1_grt
	$(ROUTE_OVERFLOW) $(FLOW_WORK)/logs/ihp-sg13g2/fmd/base/5_1_grt.log || echo "global route: no overflow"

# detailed route with antenna repair
route: $(RESULTS)/5_2_route.odb

$(STAMPS)/route.sha: $(RESULTS)/5_1_grt.odb flow/config.mk flow/fill.tcl flow/eco_hold.tcl flow/kit_resistance.tcl \
  flow/extract.tcl flow/read_parasitics.tcl flow/write_def.tcl

# The hold ECO after the route runs once for each corner, in a session of its
# own, as the sign-off times hold one corner at a time (flow/eco_hold.tcl).
# Each session times the parasitics that flow/extract.tcl writes from the DEF.
EXTRACT_EXE ?= openroad
EXTRACT = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl OPENROAD_EXE=$(EXTRACT_EXE)
WRITE_DEF = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/write_def.tcl
ECO_WORK = $(FLOW_WORK)/eco_hold

$(RESULTS)/5_2_route.odb: $(STAMPS)/route.sha
	$(ORFS) do-5_2_route
	mkdir -p $(ECO_WORK)
	for corner in fast slow; do \
	  $(WRITE_DEF) RUN_LOG_NAME_STEM=5_2_eco_def_$$corner DEF_DB=$(CURDIR)/$@ DEF_OUT=$(CURDIR)/$(ECO_WORK)/route.def > /dev/null || exit 1; \
	  $(EXTRACT) RUN_LOG_NAME_STEM=5_2_eco_extract_$$corner EXTRACT_DEF=$(CURDIR)/$(ECO_WORK)/route.def \
	    EXTRACT_SPEF=$(CURDIR)/$(ECO_WORK)/route.spef > /dev/null || exit 1; \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_hold.tcl RUN_LOG_NAME_STEM=5_2_eco_hold_$$corner \
	    ECO_CORNER=$$corner ECO_DB=$(CURDIR)/$@ ECO_SPEF=$(CURDIR)/$(ECO_WORK)/route.spef > /dev/null || exit 1; \
	  grep "^eco:\|worst slack" $(FLOW_WORK)/logs/ihp-sg13g2/fmd/base/5_2_eco_hold_$$corner.log; \
	done

# fill cells, final database, DEF and netlist, GDS merge with every pin on
# drawn metal
final: $(RESULTS)/6_final.gds

$(STAMPS)/final.sha: $(RESULTS)/5_2_route.odb flow/config.mk scripts/gds_pins.py

$(RESULTS)/6_final.gds: $(STAMPS)/final.sha
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-finish
	$(ORFS) do-gds
	python3 scripts/gds_pins.py $@

$(RESULTS)/6_final.odb $(RESULTS)/6_final.def $(RESULTS)/6_final.v: $(RESULTS)/6_final.gds

# layout picture of the final design
final-picture: $(FLOW_WORK)/fmd_final.png

$(FLOW_WORK)/fmd_final.png: $(RESULTS)/6_final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(CURDIR)/$< PICTURE_OUT=$(CURDIR)/$@ \
	  openroad -exit flow/picture.tcl > $(FLOW_WORK)/picture_final.log 2>&1
	test -s $@ || { tail -20 $(FLOW_WORK)/picture_final.log; exit 1; }

# clock insertion delay and skew on the routed database
CLOCK_CHECK = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_clocks.tcl CLOCK_SDC=constraints/fmd_func.sdc
clocks: $(FLOW_WORK)/clocks.rpt

# parasitics of the final layout, extracted from its DEF as the sign-off does
FINAL_SPEF = $(FLOW_WORK)/parasitics/6_final.spef

$(FINAL_SPEF): $(RESULTS)/6_final.def flow/extract.tcl flow/kit_resistance.tcl
	mkdir -p $(@D)
	$(EXTRACT) RUN_LOG_NAME_STEM=extract_final EXTRACT_DEF=$(CURDIR)/$< EXTRACT_SPEF=$(CURDIR)/$@ > /dev/null

$(FLOW_WORK)/clocks.rpt: $(RESULTS)/6_final.odb $(FINAL_SPEF) flow/report_clocks.tcl flow/read_parasitics.tcl constraints/fmd_func.sdc constraints/fmd_flow.sdc
	$(CLOCK_CHECK) RUN_LOG_NAME_STEM=clocks CLOCK_DB=$(CURDIR)/$< CLOCK_SPEF=$(CURDIR)/$(FINAL_SPEF) CLOCK_REPORT=$(CURDIR)/$@ > /dev/null \
	  || { cp $@ $@.failed; grep FAIL $@; exit 1; }
	tail -8 $@

# the clock check must fail on the placed database, which has no tree
clocks-test: $(RESULTS)/3_place.odb
	! $(CLOCK_CHECK) RUN_LOG_NAME_STEM=clocks_test CLOCK_DB=$(CURDIR)/$< \
	  CLOCK_REPORT=$(CURDIR)/$(FLOW_WORK)/clocks_test.rpt > /dev/null
	grep "^FAIL" $(FLOW_WORK)/clocks_test.rpt
	@echo "clock check fails on the placed database, as it must"

# routed timing of each mode at both corners; any negative slack fails
ROUTED_TIMING = $(foreach mode,func shift revb,$(foreach corner,slow fast,$(TIMING)/routed_$(mode)_$(corner).rpt))
routed-timing: $(ROUTED_TIMING)
revb-timing: $(TIMING)/routed_revb_slow.rpt $(TIMING)/routed_revb_fast.rpt

# Revision B's port budgets as the timer applies them, against its sign-off
# configuration's entries, which the sign-off's own sdc check does not bind
# over the locked ones. The test runs the same check on revision A's
# constraints, which must fail.
BUDGET_CHECK = python3 scripts/check_port_budgets.py --config signoff/fmd_revb_ports.toml --ports 'fe_*' out_ready 'out_data*'
.PHONY: revb-budgets revb-budgets-test
revb-budgets: $(TIMING)/routed_revb_slow.rpt scripts/check_port_budgets.py
	$(BUDGET_CHECK) --report $<

revb-budgets-test: $(TIMING)/routed_func_slow.rpt scripts/check_port_budgets.py
	! $(BUDGET_CHECK) --report $< > $(TIMING)/budgets_test.txt
	grep "^FAIL" $(TIMING)/budgets_test.txt | head -3
	@echo "the budget check fails on revision A's constraints, as it must"

$(TIMING)/routed_%.rpt: $(RESULTS)/6_final.odb $(FINAL_SPEF) $(wildcard constraints/*.sdc) flow/report_timing.tcl flow/read_parasitics.tcl
	mkdir -p $(TIMING)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=timing_routed_$* \
	  TIMING_DB=$(CURDIR)/$< TIMING_SPEF=$(CURDIR)/$(FINAL_SPEF) TIMING_SDC=constraints/fmd_$(word 1,$(subst _, ,$*)).sdc \
	  TIMING_CORNER=$(word 2,$(subst _, ,$*)) TIMING_LIMITS=1 TIMING_REPORT=$(CURDIR)/$@ > /dev/null \
	  || { cp $@ $@.failed; head -5 $@; exit 1; }
	head -5 $@

# Full sign-off of release 1.2: revision A and revision B of release 1.1 as
# make builds them, the 1.2 ECO on each, the views of both 1.2 revisions, then
# the project's own checks and the sign-off of each 1.2 revision. Every check
# runs, and any failure fails the target. The checks are called through
# MAKE_COMMAND, not MAKE, so that make -n only prints this recipe. The checks
# on 1.1 data are the self-tests that need a known layout and the placed
# design's own checks.
OWN_CHECKS = check-floorplan check-floorplan-test clocks-test revb-budgets-test scan-shift-test equiv equiv-revb-test \
  revb-check-test enable-cone enable-cone-test \
  clocks-v12 clocks-revb-v12 routed-timing-v12 revb-budgets-v12 ir-v12 v12-check revb-check-v12 \
  scan-shift-v12 scan-shift-revb-v12 scan-capture-v12 scan-capture-revb-v12 scan-capture-test enable-cone-v12 \
  equiv-v12 equiv-revb-v12 equiv-v12-ref xcheck-v12 views-check-v12 views-check-test-v12 views-readback-v12 \
  bench-v12 bench-extra-v12 out-hold out-hold-test lockstep-v12 lockstep-v12-test unit-v12 unit-faults-v12
# Revision A's sign-off starts with the own checks beside it. Revision B's starts once revision
# A's design rule check has reported, because two sign-offs side by side took 44 of the
# machine's 47 GB in their design rule and layout checks, while the rest of a sign-off, chiefly
# the gate-level runs, needs little memory. Each sign-off writes a log of its own, and
# SIGNOFF_FLAGS reaches both (--record or --release).
SIGNOFF_FLAGS ?=
SIGNOFF_NAMES = fmd_v12 fmd_revb_v12
SIGNOFF_HEAVY_DONE = grep -qE '^[A-Z/]+ +drc ' build/signoff-fmd_v12.log
signoff: final $(FLOW_WORK)/fmd_placed.def revb v12 $(V12_RTL_DIR)/patched $(V12_REF_DIR)/fmd.v views-v12
	@status=0; \
	signoff run signoff/fmd_v12.toml $(SIGNOFF_FLAGS) > build/signoff-fmd_v12.log 2>&1 & first=$$!; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE_COMMAND) --no-print-directory $$check || { status=1; echo "FAILED: $$check"; }; \
	done; \
	while kill -0 $$first 2>/dev/null && ! $(SIGNOFF_HEAVY_DONE); do sleep 30; done; \
	signoff run signoff/fmd_revb_v12.toml $(SIGNOFF_FLAGS) > build/signoff-fmd_revb_v12.log 2>&1 & second=$$!; \
	wait $$first; echo $$? > build/signoff-fmd_v12.status; \
	wait $$second; echo $$? > build/signoff-fmd_revb_v12.status; \
	for name in $(SIGNOFF_NAMES); do \
	  tail -n 1 build/signoff-$$name.log; \
	  [ "$$(cat build/signoff-$$name.status)" = 0 ] || { status=1; echo "FAILED: signoff run signoff/$$name.toml (build/signoff-$$name.log)"; }; \
	done; \
	exit $$status

# everything that CI runs, with a count of passed and failed checks
.PHONY: check
check:
	scripts/ci.sh

# scan shift through every chain of the final netlist
.PHONY: scan-shift scan-shift-test
SCAN_WORK = build/scan
SCAN_SCRIPTS = $(wildcard scripts/scan_shift/*)

scan-shift: $(SCAN_WORK)/scan_shift.pass

$(SCAN_WORK)/scan_shift.pass: $(RESULTS)/6_final.def $(SCAN_SCRIPTS)
	LAYOUT_TOOL="$(PNR_RUN) -threads 2" scripts/scan_shift/run.sh $< $(SCAN_WORK)

scan-shift-test: $(SCAN_WORK)/scan_shift.pass
	scripts/scan_shift/broken_chain.sh $(SCAN_WORK)

# the same shift through revision B's final netlist
.PHONY: scan-shift-revb
scan-shift-revb: $(SCAN_WORK)-revb/scan_shift.pass

$(SCAN_WORK)-revb/scan_shift.pass: $(FLOW_WORK)/revb/6_final.def $(SCAN_SCRIPTS)
	LAYOUT_TOOL="$(PNR_RUN) -threads 2" scripts/scan_shift/run.sh $< $(SCAN_WORK)-revb

# Logic that only feeds clock gate enables, which test_mode takes out of scan capture
.PHONY: enable-cone enable-cone-test
ENABLE_CONE_LIBS = --lib $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['macros']))"),\
  --lib $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)

enable-cone: $(SCAN_WORK)/enable_cone.txt

$(SCAN_WORK)/enable_cone.txt: $(SCAN_WORK)/scan_shift.pass scripts/enable_cone.py
	python3 scripts/enable_cone.py $(SCAN_WORK)/fmd.v $(ENABLE_CONE_LIBS) --out $@.part
	mv $@.part $@

enable-cone-test:
	scripts/enable_cone_test.sh build/enable-cone-test

# Static IR drop of the final layout, fed at the chip's TopMetal2 crossings
.PHONY: ir
ir: $(FLOW_WORK)/ir/ir.rpt

$(FLOW_WORK)/ir/ir.rpt: $(RESULTS)/6_final.odb $(RESULTS)/6_final.def scripts/power_sources.py flow/ir_drop.tcl flow/kit_resistance.tcl
	mkdir -p $(@D)
	python3 scripts/power_sources.py --def $(RESULTS)/6_final.def --vsrc $(@D)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ir_drop.tcl RUN_LOG_NAME_STEM=ir IR_DB=$(CURDIR)/$< \
	  IR_SDC=constraints/fmd_func.sdc IR_VSRC_DIR=$(CURDIR)/$(@D) IR_LIMIT_PCT=3 IR_REPORT=$(CURDIR)/$@ > $(@D)/ir.log 2>&1 \
	  || { tail -20 $(@D)/ir.log; exit 1; }
	cat $@

# decoupling capacitance of the final layout, in all and by floorplan region
.PHONY: decap
decap: $(RESULTS)/6_final.def scripts/decap_report.py
	python3 scripts/decap_report.py --def $< --lef $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_*.lef)
