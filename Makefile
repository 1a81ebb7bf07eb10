# fmd: synthesis, layout and checks; `make` rebuilds every result from the
# committed sources. Layout stages restart from the first input that changed.

NUM_CORES ?= 6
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
all: place timing def check-floorplan check-floorplan-test

include tools/tools.mk
include tools/eqcheck.mk
-include tb/bench.mk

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
PLACE_SCRIPTS = flow/first_placement.tcl flow/scan_stitch.tcl flow/regions.tcl flow/repair_placed.tcl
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

# everything that CI runs, with a count of passed and failed checks
.PHONY: check
check:
	scripts/ci.sh

# scan shift through every chain of the placed netlist
.PHONY: scan-shift scan-shift-test
SCAN_WORK = build/scan
SCAN_SCRIPTS = $(wildcard scripts/scan_shift/*)

scan-shift: $(SCAN_WORK)/scan_shift.pass

$(SCAN_WORK)/scan_shift.pass: $(FLOW_WORK)/fmd_placed.def $(SCAN_SCRIPTS)
	LAYOUT_TOOL="$(PNR_RUN) -threads 2" scripts/scan_shift/run.sh $< $(SCAN_WORK)

scan-shift-test: $(SCAN_WORK)/scan_shift.pass
	scripts/scan_shift/broken_chain.sh $(SCAN_WORK)
