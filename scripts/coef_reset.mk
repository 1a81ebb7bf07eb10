# Asynchronous resets into the coefficient banks, checked on the synthesized netlist

.PHONY: coef-reset coef-reset-test

COEF_RESET_NETLIST ?= $(SYNTH_DIR)/fmd.v
COEF_RESET_REPORT ?= $(FLOW_WORK)/coef_reset.txt
COEF_RESET_LIBS = --lib $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['macros']))"),\
  --lib $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
COEF_RESET_CHECK = python3 scripts/check_coef_reset.py $(COEF_RESET_LIBS)

coef-reset: $(COEF_RESET_NETLIST) scripts/check_coef_reset.py
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	mkdir -p $(dir $(COEF_RESET_REPORT))
	rm -f $(COEF_RESET_REPORT)
	$(COEF_RESET_CHECK) $< --out $(COEF_RESET_REPORT) > /dev/null \
	  || { tail -n 12 $(COEF_RESET_REPORT) 2>/dev/null; exit 1; }
	cat $(COEF_RESET_REPORT)

# The check must find the fault in release 1.2's RTL, whose core reset is
# asserted asynchronously. An error (exit 2) is not a finding.
COEF_RESET_OLD_RTL_DIR ?= build/rtl-1.2
COEF_RESET_TEST_DIR ?= build/coef-reset/old
COEF_RESET_CORES ?= 4

coef-reset-test: rtl-1.2 scripts/check_coef_reset.py
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	@test -f $(COEF_RESET_OLD_RTL_DIR)/fmd.sv || { echo "no fmd.sv in $(COEF_RESET_OLD_RTL_DIR)"; exit 1; }
	$(MAKE) --no-print-directory synth RTL_DIR=$(COEF_RESET_OLD_RTL_DIR) SYNTH_DIR=$(COEF_RESET_TEST_DIR) \
	  NUM_CORES=$(COEF_RESET_CORES) TAPS=
	rm -f $(COEF_RESET_TEST_DIR)/coef_reset.txt
	$(COEF_RESET_CHECK) $(COEF_RESET_TEST_DIR)/fmd.v --out $(COEF_RESET_TEST_DIR)/coef_reset.txt > /dev/null; \
	  status=$$?; [ $$status -eq 1 ] || { echo "coef-reset-test: the check exited with $$status, not 1"; exit 1; }
	@grep -E "^FAIL: [1-9][0-9]* protected inputs" $(COEF_RESET_TEST_DIR)/coef_reset.txt \
	  || { echo "coef-reset-test: no finding in $(COEF_RESET_TEST_DIR)/coef_reset.txt"; exit 1; }
	@sed -n '/^Protected inputs reached/,/^$$/p' $(COEF_RESET_TEST_DIR)/coef_reset.txt
	@echo "the coefficient reset check fails on $(COEF_RESET_OLD_RTL_DIR), as it must"
