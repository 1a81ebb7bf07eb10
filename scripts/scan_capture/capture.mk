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
# capture, and a stuck enable in 1.2 must change the captured state.
scan-capture-test: $(CAPTURE_V12_WORK)/capture.pass build/scan/scan_shift.pass
	scripts/scan_capture/capture_test.sh build/scan $(SCAN_V12_WORK) $(CAPTURE_V12_WORK) build/scan-capture-test

# Logic that feeds only clock gate enables held open in capture, on the 1.2
# netlist, where every gate's test pin is scan_en
.PHONY: enable-cone-v12
enable-cone-v12: $(SCAN_V12_WORK)/enable_cone.txt

$(SCAN_V12_WORK)/enable_cone.txt: $(SCAN_V12_WORK)/scan_shift.pass scripts/enable_cone.py
	python3 scripts/enable_cone.py $(SCAN_V12_WORK)/fmd.v $(ENABLE_CONE_LIBS) --out $@.part
	mv $@.part $@
