# fmd: synthesis, layout and checks; `make` rebuilds every result from the
# committed sources. Layout stages restart from the first input that changed.

NUM_CORES ?= 8
TAPS ?=
RTL_DIR ?= rtl
FLOW_WORK ?= build/flow
# layout settings and the flow's constraints: release 1.x's by default, the
# compact outline's in build/compact (flow/compact.mk)
FLOW_CONFIG ?= flow/config.mk
FLOW_SDC_FILE ?= constraints/fmd_flow.sdc
# scan simulations of the final netlists
SCAN_WORK ?= build/scan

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
include tests/extra/bist_reset.mk
include tests/extra/pause_jitter.mk
include tests/lockstep/lockstep.mk
include eco/eco.mk
include eco/v12.mk
include tools/equivalence-v12.mk
include scripts/scan_capture/capture.mk
include flow/views.mk
include scripts/coef_reset.mk
include flow/reset_assert.mk
include scripts/power.mk

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(CURDIR)/$(FLOW_WORK) \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(SYNTH_DIR)/fmd.v NUM_CORES=$(NUM_CORES) OPENROAD_EXE=$(PNR_EXE)

# synthesis
synth: $(SYNTH_DIR)/fmd.v

# cells by unit, from a synthesis that keeps the units apart
unit-counts: $(UNIT_COUNT_DIR)/cells_by_module.rpt
	grep -E "^===|cells$$" $<

$(RESULTS)/1_synth.odb: $(SYNTH_DIR)/fmd.v $(FLOW_SDC_FILE) $(FLOW_CONFIG) flow/config.mk
	mkdir -p $(RESULTS)
	cp $(SYNTH_DIR)/fmd.v $(RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC_FILE) $(RESULTS)/1_2_yosys.sdc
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

$(TIMING)/%.rpt: $(RESULTS)/3_place.odb constraints/fmd_%.sdc $(FLOW_SDC_FILE) constraints/fmd_flow.sdc flow/report_timing.tcl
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
	python3 scripts/check_floorplan.py --def $< --config $(FLOW_CONFIG) \
	  --outline $(REPORTS)/floorplan_outline.rpt

check-floorplan-test:
	python3 scripts/check_floorplan.py --self-test

SIGNOFF_CONFIG ?= signoff/fmd.toml
early: $(FLOW_WORK)/fmd_placed.def
	signoff run $(SIGNOFF_CONFIG) --early $<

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
CTS_SCRIPTS = flow/clock_trunk.tcl flow/clock_balance.tcl flow/after_cts.tcl flow/test_trees.tcl $(FLOW_SDC_FILE) constraints/fmd_flow.sdc
cts: $(RESULTS)/4_cts.odb

$(STAMPS)/cts.sha: $(RESULTS)/3_place.odb $(CTS_SCRIPTS) $(FLOW_CONFIG) flow/config.mk

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sha
	$(ORFS) do-cts

# global route, where each layout change is judged first
grt: $(RESULTS)/5_1_grt.odb

$(STAMPS)/grt.sha: $(RESULTS)/4_cts.odb flow/global_route.tcl $(FLOW_CONFIG) flow/config.mk

$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt.sha
	$(ORFS) do-5_1_grt
	$(ROUTE_OVERFLOW) $(FLOW_WORK)/logs/ihp-sg13g2/fmd/base/5_1_grt.log || echo "global route: no overflow"

# detailed route with antenna repair
route: $(RESULTS)/5_2_route.odb

$(STAMPS)/route.sha: $(RESULTS)/5_1_grt.odb $(FLOW_CONFIG) flow/config.mk flow/fill.tcl flow/eco_hold.tcl flow/kit_resistance.tcl \
  flow/extract.tcl flow/read_parasitics.tcl flow/write_def.tcl

# The hold ECO after the route runs once for each corner, in a session of its
# own, as the sign-off times hold one corner at a time (flow/eco_hold.tcl).
# Each session times the parasitics that flow/extract.tcl writes from the DEF.
EXTRACT_EXE ?= openroad
EXTRACT = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl OPENROAD_EXE=$(EXTRACT_EXE)
WRITE_DEF = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/write_def.tcl
ECO_WORK = $(FLOW_WORK)/eco_hold
# corners of the ECO in their order; where the settings give a setup margin,
# the slow corner's session repairs setup first, and goes ahead of the fast one.
# A corner may come twice, as the routes after a repair move some ends again.
ECO_CORNERS ?= fast slow

$(RESULTS)/5_2_route.odb: $(STAMPS)/route.sha
	$(ORFS) do-5_2_route
	mkdir -p $(ECO_WORK)
	passes=; for corner in $(ECO_CORNERS); do \
	  stem=$$corner; case " $$passes " in *" $$corner "*) stem=$${corner}_again;; esac; passes="$$passes $$corner"; \
	  $(WRITE_DEF) RUN_LOG_NAME_STEM=5_2_eco_def_$$stem DEF_DB=$(CURDIR)/$@ DEF_OUT=$(CURDIR)/$(ECO_WORK)/route.def > /dev/null || exit 1; \
	  $(EXTRACT) RUN_LOG_NAME_STEM=5_2_eco_extract_$$stem EXTRACT_DEF=$(CURDIR)/$(ECO_WORK)/route.def \
	    EXTRACT_SPEF=$(CURDIR)/$(ECO_WORK)/route.spef > /dev/null || exit 1; \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_hold.tcl RUN_LOG_NAME_STEM=5_2_eco_hold_$$stem \
	    ECO_CORNER=$$corner ECO_DB=$(CURDIR)/$@ ECO_SPEF=$(CURDIR)/$(ECO_WORK)/route.spef > /dev/null || exit 1; \
	  grep "^eco:\|worst slack" $(FLOW_WORK)/logs/ihp-sg13g2/fmd/base/5_2_eco_hold_$$stem.log; \
	  test ! -s $(FLOW_WORK)/reports/ihp-sg13g2/fmd/base/5_2_eco_hold_$${corner}_drc.rpt \
	    || { echo "eco: $$stem pass, detailed route violations in 5_2_eco_hold_$${corner}_drc.rpt"; exit 1; }; \
	done

# fill cells, final database, DEF and netlist, GDS merge with every pin on
# drawn metal
final: $(RESULTS)/6_final.gds

$(STAMPS)/final.sha: $(RESULTS)/5_2_route.odb $(FLOW_CONFIG) flow/config.mk scripts/gds_pins.py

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

# Routed timing of each mode at both corners, each revision on its own final
# database and SPEF; any negative slack fails. Revision B is timed in its own
# mode revb as well as func and shift.
ROUTED_TIMING = $(foreach mode,func shift,$(foreach corner,slow fast,$(TIMING)/routed_$(mode)_$(corner).rpt))
REVB_TIMING_DIR = $(REVB_DIR)/timing
REVB_ROUTED_TIMING = $(foreach mode,func shift revb,$(foreach corner,slow fast,$(REVB_TIMING_DIR)/routed_$(mode)_$(corner).rpt))
routed-timing: $(ROUTED_TIMING)
revb-timing: $(REVB_ROUTED_TIMING)

# Revision B's port budgets as the timer applies them, against its sign-off
# configuration's entries, which the sign-off's own sdc check does not bind
# over the locked ones. The test runs the same check on revision A's
# constraints, which must fail.
BUDGET_CHECK = python3 scripts/check_port_budgets.py --config signoff/fmd_revb_ports.toml --ports 'fe_*' out_ready 'out_data*'
.PHONY: revb-budgets revb-budgets-test
revb-budgets: $(REVB_TIMING_DIR)/routed_revb_slow.rpt scripts/check_port_budgets.py
	$(BUDGET_CHECK) --report $<

revb-budgets-test: $(TIMING)/routed_func_slow.rpt scripts/check_port_budgets.py
	! $(BUDGET_CHECK) --report $< > $(TIMING)/budgets_test.txt
	grep "^FAIL" $(TIMING)/budgets_test.txt | head -3
	@echo "the budget check fails on revision A's constraints, as it must"

# $(1) mode_corner, $(2) log name
define ROUTED_TIMING_REPORT
	mkdir -p $(@D)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=$(2) \
	  TIMING_DB=$(CURDIR)/$(word 1,$^) TIMING_SPEF=$(CURDIR)/$(word 2,$^) TIMING_SDC=constraints/fmd_$(word 1,$(subst _, ,$(1))).sdc \
	  TIMING_CORNER=$(word 2,$(subst _, ,$(1))) TIMING_LIMITS=1 TIMING_REPORT=$(CURDIR)/$@ > /dev/null \
	  || { cp $@ $@.failed; head -5 $@; exit 1; }
	head -5 $@
endef

$(TIMING)/routed_%.rpt: $(RESULTS)/6_final.odb $(FINAL_SPEF) $(wildcard constraints/*.sdc) flow/report_timing.tcl flow/read_parasitics.tcl
	$(call ROUTED_TIMING_REPORT,$*,timing_routed_$*)
$(REVB_TIMING_DIR)/routed_%.rpt: $(REVB_DIR)/6_final.odb $(REVB_SPEF) $(wildcard constraints/*.sdc) flow/report_timing.tcl flow/read_parasitics.tcl
	$(call ROUTED_TIMING_REPORT,$*,timing_revb_routed_$*)

# Full sign-off of release 2.0: both compact revisions as make builds them in
# build/compact, their views and the RTL copy, then the own checks of 2.0 and
# the sign-off of each revision. Every check runs, and any failure fails the
# target. The checks are called through MAKE_COMMAND, not MAKE, so that make
# -n only prints this recipe.
OWN_CHECKS = compact-check-floorplan compact-check-floorplan-test compact-clocks compact-clocks-test \
  compact-routed-timing compact-revb-timing compact-revb-budgets compact-revb-budgets-test compact-ir \
  compact-revb-check compact-revb-check-test scan-en-timing scan-en-timing-test \
  compact-scan-shift compact-scan-shift-revb compact-scan-shift-test \
  compact-scan-capture compact-scan-capture-revb compact-scan-capture-test compact-enable-cone compact-enable-cone-test \
  compact-equiv-final compact-equiv-revb compact-equiv-revb-test xcheck-v12 \
  compact-views-check compact-views-check-test compact-views-readback \
  compact-coef-reset coef-reset-test compact-reset-assert-timing compact-reset-assert-timing-test \
  bench-v12 bench-extra-v12 out-hold out-hold-test unit-v12 unit-faults-v12 \
  bench-pause-run bench-pause-run-test bench-regs-reset bench-regs-reset-test bench-ack-reset bench-ack-reset-test \
  bench-pause-jitter bench-pause-jitter-test bench-bist-reset bench-bist-reset-test \
  bench-rate-bound bench-rate-bound-test bench-rate-v12 bench-rate-v12-test
SIGNOFF_FIRST = fmd_compact
SIGNOFF_SECOND = fmd_compact_revb
signoff: compact-signoff-inputs

# Revision A's sign-off starts with the own checks beside it. Revision B's starts once revision
# A's testbench check has reported, about 12 minutes in, so that the two design rule and layout
# checks, which took 44 of the machine's 47 GB side by side, do not start together. Started
# after A's design rule check, as before run 057, B's sign-off ended four hours after A's began.
# Each sign-off writes a log of its own, and SIGNOFF_FLAGS reaches both (--record or --release).
SIGNOFF_FLAGS ?=
signoff:
	@status=0; \
	signoff run signoff/$(SIGNOFF_FIRST).toml $(SIGNOFF_FLAGS) > build/signoff-$(SIGNOFF_FIRST).log 2>&1 & first=$$!; \
	( while kill -0 $$first 2>/dev/null && ! grep -qE '^[A-Z/]+ +bench ' build/signoff-$(SIGNOFF_FIRST).log; do sleep 30; done; \
	  signoff run signoff/$(SIGNOFF_SECOND).toml $(SIGNOFF_FLAGS) > build/signoff-$(SIGNOFF_SECOND).log 2>&1 ) & second=$$!; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE_COMMAND) --no-print-directory $$check || { status=1; echo "FAILED: $$check"; }; \
	done; \
	wait $$first; echo $$? > build/signoff-$(SIGNOFF_FIRST).status; \
	wait $$second; echo $$? > build/signoff-$(SIGNOFF_SECOND).status; \
	for name in $(SIGNOFF_FIRST) $(SIGNOFF_SECOND); do \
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

ENABLE_CONE_TEST_DIR ?= build/enable-cone-test
enable-cone-test:
	scripts/enable_cone_test.sh $(ENABLE_CONE_TEST_DIR)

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

# Release 2.0: the same flow on the 1.2 RTL (build/rtl-v12) with the compact
# outline's settings, in build/compact. make compact-TARGET makes TARGET there,
# e.g. compact-place or compact-final.
COMPACT_WORK = build/compact
COMPACT = $(MAKE) --no-print-directory FLOW_WORK=$(COMPACT_WORK) RTL_DIR=$(V12_RTL_DIR) \
  FLOW_CONFIG=flow/compact.mk FLOW_SDC_FILE=constraints/fmd_flow_compact.sdc SIGNOFF_CONFIG=signoff/fmd_compact.toml ECO_CORNERS="slow fast fast slow"
compact-%: $(V12_RTL_DIR)/patched
	$(COMPACT) $*

# Checks of release 2.0 whose folders release 1.x keeps outside build/flow get
# folders of their own under build/compact here, and the views go to
# build/views-compact.
COMPACT_VIEWS_DIR ?= build/views-compact
COMPACT_CHECK_DIRS = SCAN_WORK=$(COMPACT_WORK)/scan ENABLE_CONE_TEST_DIR=$(COMPACT_WORK)/enable-cone-test \
  CAPTURE_WORK=$(COMPACT_WORK)/scan-capture CAPTURE_TEST_OLD=$(COMPACT_WORK)/scan-test-mode \
  CAPTURE_TEST_SCAN=$(COMPACT_WORK)/scan CAPTURE_TEST_CLEAN=$(COMPACT_WORK)/scan-capture \
  CAPTURE_TEST_WORK=$(COMPACT_WORK)/scan-capture-test \
  EQ_FINAL_DIR=$(COMPACT_WORK)/eq/final EQ_REVB_DIR=$(COMPACT_WORK)/eq/revb VIEWS_DIR=$(COMPACT_VIEWS_DIR)
COMPACT_CHECKS = scan-shift scan-shift-revb scan-shift-test scan-capture scan-capture-revb scan-capture-test \
  enable-cone enable-cone-test equiv-final equiv-revb equiv-revb-test views views-check views-check-test views-readback
.PHONY: $(addprefix compact-,$(COMPACT_CHECKS)) compact-signoff-inputs
$(addprefix compact-,$(COMPACT_CHECKS)): compact-%: $(V12_RTL_DIR)/patched
	$(COMPACT) $(COMPACT_CHECK_DIRS) $*

# what the sign-off of release 2.0 reads, made in one run
compact-signoff-inputs: $(V12_RTL_DIR)/patched
	$(COMPACT) $(COMPACT_CHECK_DIRS) final def revb views

# scan_en and test_mode into every clock domain of both compact revisions, at
# both corners with the flow's constraints. Any negative slack fails, and so
# does a domain without a timed setup or hold path from scan_en into its test
# inputs. The test times revision A with release 1.x's constraints, which
# leave hold into clk_fe and clk_reg untimed, and must fail on exactly that.
.PHONY: scan-en-timing scan-en-timing-test
ifeq ($(FLOW_WORK),$(COMPACT_WORK))
SCAN_EN_DIR = $(TIMING)/scan_en
SCAN_EN_CHECK = python3 scripts/check_scan_en_timing.py
SCAN_EN_INPUTS = flow/report_scan_en.tcl flow/read_parasitics.tcl $(wildcard constraints/*.sdc)
SCAN_EN_REPORTS = $(foreach revision,a b,$(foreach corner,slow fast,$(revision):$(corner)=$(SCAN_EN_DIR)/$(revision)_$(corner).rpt))
SCAN_EN_TEST_REPORTS = $(foreach corner,slow fast,a:$(corner)=$(SCAN_EN_DIR)/test_a_$(corner).rpt)

# $(1) report name, $(2) corner, $(3) constraints
define SCAN_EN_REPORT
	mkdir -p $(@D)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_scan_en.tcl RUN_LOG_NAME_STEM=scan_en_$(1) \
	  SCAN_EN_DB=$(CURDIR)/$(word 1,$^) SCAN_EN_SPEF=$(CURDIR)/$(word 2,$^) SCAN_EN_SDC=$(3) \
	  SCAN_EN_CORNER=$(2) SCAN_EN_REPORT=$(CURDIR)/$@ > /dev/null \
	  || { rm -f $@; tail -5 $(FLOW_WORK)/logs/ihp-sg13g2/fmd/base/scan_en_$(1).log; exit 1; }
endef

$(SCAN_EN_DIR)/a_%.rpt: $(RESULTS)/6_final.odb $(FINAL_SPEF) $(SCAN_EN_INPUTS)
	$(call SCAN_EN_REPORT,a_$*,$*,$(FLOW_SDC_FILE))
$(SCAN_EN_DIR)/b_%.rpt: $(REVB_DIR)/6_final.odb $(REVB_SPEF) $(SCAN_EN_INPUTS)
	$(call SCAN_EN_REPORT,b_$*,$*,$(FLOW_SDC_FILE))
$(SCAN_EN_DIR)/test_a_%.rpt: $(RESULTS)/6_final.odb $(FINAL_SPEF) $(SCAN_EN_INPUTS)
	$(call SCAN_EN_REPORT,test_a_$*,$*,constraints/fmd_flow.sdc)

scan-en-timing: $(foreach report,$(SCAN_EN_REPORTS),$(lastword $(subst =, ,$(report)))) scripts/check_scan_en_timing.py
	$(SCAN_EN_CHECK) --sdc $(FLOW_SDC_FILE) $(SCAN_EN_REPORTS) > $(SCAN_EN_DIR)/scan_en.txt \
	  || { cat $(SCAN_EN_DIR)/scan_en.txt; exit 1; }
	cat $(SCAN_EN_DIR)/scan_en.txt

scan-en-timing-test: $(foreach report,$(SCAN_EN_TEST_REPORTS),$(lastword $(subst =, ,$(report)))) scripts/check_scan_en_timing.py
	! $(SCAN_EN_CHECK) --sdc constraints/fmd_flow.sdc $(SCAN_EN_TEST_REPORTS) > $(SCAN_EN_DIR)/test.txt
	grep "^FAIL" $(SCAN_EN_DIR)/test.txt
	@for corner in slow fast; do \
	  for clock in clk_fe clk_reg; do \
	    grep -qx "FAIL a $$corner: no timed hold path from scan_en in $$clock" $(SCAN_EN_DIR)/test.txt \
	      || { echo "scan-en-timing-test: FAIL (hold into $$clock at the $$corner corner not found untimed)"; exit 1; }; \
	  done; \
	done
	@! grep -E "no timed (setup|hold path from scan_en in clk_core)" $(SCAN_EN_DIR)/test.txt \
	  || { echo "scan-en-timing-test: FAIL (the check missed paths that release 1.x times)"; exit 1; }
	$(SCAN_EN_CHECK) --self-test $(SCAN_EN_DIR)/broken $(SCAN_EN_DIR)/test_a_slow.rpt
	@echo "scan-en-timing-test: PASS (release 1.x's constraints leave hold into clk_fe and clk_reg untimed, and broken reports are refused)"
else
scan-en-timing scan-en-timing-test: $(V12_RTL_DIR)/patched
	$(COMPACT) $@
endif
