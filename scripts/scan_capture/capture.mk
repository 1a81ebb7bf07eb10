# Scan shift, capture and enable cone of the release 1.2 layouts

# scan shift through every chain of both 1.2 netlists
.PHONY: scan-shift-v12 scan-shift-revb-v12
SCAN_V12_WORK = build/scan-v12
SCAN_REVB_V12_WORK = build/scan-revb-v12
SCAN_SHIFT_SCRIPTS = $(wildcard scripts/scan_shift/*)

scan-shift-v12: $(SCAN_V12_WORK)/scan_shift.pass
scan-shift-revb-v12: $(SCAN_REVB_V12_WORK)/scan_shift.pass

$(SCAN_V12_WORK)/scan_shift.pass: $(V12_DIR)/6_final.def $(SCAN_SHIFT_SCRIPTS)
	LAYOUT_TOOL="$(PNR_RUN) -threads 2" scripts/scan_shift/run.sh $< $(SCAN_V12_WORK)

$(SCAN_REVB_V12_WORK)/scan_shift.pass: $(V12_REVB_DIR)/6_final.def $(SCAN_SHIFT_SCRIPTS)
	LAYOUT_TOOL="$(PNR_RUN) -threads 2" scripts/scan_shift/run.sh $< $(SCAN_REVB_V12_WORK)

# One capture cycle from states loaded by shift: a register behind a gate
# whose enable is low keeps its state, every other loads D
.PHONY: scan-capture-v12 scan-capture-revb-v12 scan-capture-test
CAPTURE_V12_WORK = build/scan-capture-v12
CAPTURE_REVB_V12_WORK = build/scan-capture-revb-v12
SCAN_CAPTURE_SCRIPTS = $(wildcard scripts/scan_capture/*.py scripts/scan_capture/*.sh scripts/scan_capture/*.sv)

scan-capture-v12: $(CAPTURE_V12_WORK)/capture.pass
scan-capture-revb-v12: $(CAPTURE_REVB_V12_WORK)/capture.pass

$(CAPTURE_V12_WORK)/capture.pass: $(SCAN_V12_WORK)/scan_shift.pass $(SCAN_CAPTURE_SCRIPTS) $(SCAN_SHIFT_SCRIPTS)
	scripts/scan_capture/run.sh $(SCAN_V12_WORK) $(CAPTURE_V12_WORK)

$(CAPTURE_REVB_V12_WORK)/capture.pass: $(SCAN_REVB_V12_WORK)/scan_shift.pass $(SCAN_CAPTURE_SCRIPTS) $(SCAN_SHIFT_SCRIPTS)
	scripts/scan_capture/run.sh $(SCAN_REVB_V12_WORK) $(CAPTURE_REVB_V12_WORK)

# The check must fail on the 1.1 netlist, whose gates are open through
# capture, and a stuck enable in 1.2 must change the captured state. The
# compact build's test stands a copy of its own layout in for the 1.1 netlist
# (below).
CAPTURE_TEST_OLD ?= build/scan
CAPTURE_TEST_SCAN ?= $(SCAN_V12_WORK)
CAPTURE_TEST_CLEAN ?= $(CAPTURE_V12_WORK)
CAPTURE_TEST_WORK ?= build/scan-capture-test
scan-capture-test: $(CAPTURE_TEST_CLEAN)/capture.pass $(CAPTURE_TEST_OLD)/scan_shift.pass
	scripts/scan_capture/capture_test.sh $(CAPTURE_TEST_OLD) $(CAPTURE_TEST_SCAN) $(CAPTURE_TEST_CLEAN) $(CAPTURE_TEST_WORK)

# Logic that feeds only clock gate enables held open in capture, on the 1.2
# netlist, where every gate's test pin is scan_en
.PHONY: enable-cone-v12
enable-cone-v12: $(SCAN_V12_WORK)/enable_cone.txt

$(SCAN_V12_WORK)/enable_cone.txt: $(SCAN_V12_WORK)/scan_shift.pass scripts/enable_cone.py
	python3 scripts/enable_cone.py $(SCAN_V12_WORK)/fmd.v $(ENABLE_CONE_LIBS) --out $@.part
	mv $@.part $@

# Capture on both final netlists of the flow in FLOW_WORK, from the shift
# runs in SCAN_WORK (release 2.0: make compact-scan-capture and
# compact-scan-capture-revb)
.PHONY: scan-capture scan-capture-revb
CAPTURE_WORK ?= build/scan-capture

scan-capture: $(CAPTURE_WORK)/capture.pass
scan-capture-revb: $(CAPTURE_WORK)-revb/capture.pass

$(CAPTURE_WORK)/capture.pass: $(SCAN_WORK)/scan_shift.pass $(SCAN_CAPTURE_SCRIPTS) $(SCAN_SHIFT_SCRIPTS)
	scripts/scan_capture/run.sh $(SCAN_WORK) $(CAPTURE_WORK)

$(CAPTURE_WORK)-revb/capture.pass: $(SCAN_WORK)-revb/scan_shift.pass $(SCAN_CAPTURE_SCRIPTS) $(SCAN_SHIFT_SCRIPTS)
	scripts/scan_capture/run.sh $(SCAN_WORK)-revb $(CAPTURE_WORK)-revb

# A layout built from the 1.2 RTL has no 1.1 netlist beside it, so its capture
# test takes a copy of its own final layout with every gate's test input on
# test_mode, as 1.1 wired them, shifted like the others.
$(SCAN_WORK)-test-mode/scan_shift.pass: $(RESULTS)/6_final.def scripts/scan_capture/test_mode_gates.tcl $(SCAN_SHIFT_SCRIPTS)
	mkdir -p $(@D)
	GATES_DEF=$< GATES_OUT=$(@D)/test_mode_gates.def $(PNR_RUN) -threads 2 scripts/scan_capture/test_mode_gates.tcl \
	  > $(@D)/test_mode_gates.log 2>&1 || { tail -20 $(@D)/test_mode_gates.log; exit 1; }
	grep "^test mode gates:" $(@D)/test_mode_gates.log
	LAYOUT_TOOL="$(PNR_RUN) -threads 2" scripts/scan_shift/run.sh $(@D)/test_mode_gates.def $(@D)
