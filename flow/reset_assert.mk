# Core reset assertion into the SRAMs' access enables, timed on the routed
# database (flow/report_reset_assert.tcl)

.PHONY: reset-assert-timing reset-assert-timing-test

RESET_ASSERT_DIR = $(TIMING)
RESET_ASSERT_REPORT = $(RESET_ASSERT_DIR)/reset_assert.rpt
RESET_ASSERT_INPUTS = $(RESULTS)/6_final.odb $(FINAL_SPEF) flow/report_reset_assert.tcl flow/read_parasitics.tcl \
  constraints/fmd_func.sdc constraints/fmd_flow.sdc
RESET_ASSERT = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_reset_assert.tcl \
  RESET_DB=$(CURDIR)/$(RESULTS)/6_final.odb RESET_SPEF=$(CURDIR)/$(FINAL_SPEF) RESET_ASSERT_PERIOD=
RESET_ASSERT_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/fmd/base

# report lines that every finished run writes
RESET_ASSERT_SECTIONS = "^start " "^endpoints [0-9]" "^endpoints timed [0-9]" \
  "^worst slack " "^worst path from " "^Startpoint: " "^worst endpoints"

# A failed report is moved aside, so that it never stands as an up-to-date target.
define RESET_ASSERT_RUN
	mkdir -p $(RESET_ASSERT_DIR)
	rm -f $(RESET_ASSERT_REPORT) $(RESET_ASSERT_REPORT).failed
	$(RESET_ASSERT) RUN_LOG_NAME_STEM=reset_assert RESET_REPORT=$(CURDIR)/$(RESET_ASSERT_REPORT) > /dev/null \
	  || { if [ -f $(RESET_ASSERT_REPORT) ]; then mv $(RESET_ASSERT_REPORT) $(RESET_ASSERT_REPORT).failed; \
	    grep "^FAIL" $(RESET_ASSERT_REPORT).failed; else tail -5 $(RESET_ASSERT_LOGS)/reset_assert.log; fi; exit 1; }
	@for section in $(RESET_ASSERT_SECTIONS) "^PASS "; do \
	  grep -q "$$section" $(RESET_ASSERT_REPORT) || { echo "reset-assert-timing: FAIL (no $$section line in $(RESET_ASSERT_REPORT))"; \
	    mv $(RESET_ASSERT_REPORT) $(RESET_ASSERT_REPORT).failed; exit 1; }; \
	done
	grep -E "^(endpoints timed|worst slack|worst path from|PASS)" $(RESET_ASSERT_REPORT)
endef

reset-assert-timing: $(RESET_ASSERT_REPORT)

$(RESET_ASSERT_REPORT): $(RESET_ASSERT_INPUTS)
	$(RESET_ASSERT_RUN)

# $(1) report name, $(2) settings of the bad run, $(3) line it must fail with
define RESET_ASSERT_BAD_RUN
	rm -f $(RESET_ASSERT_DIR)/$(1).rpt
	! $(RESET_ASSERT) RUN_LOG_NAME_STEM=$(1) RESET_REPORT=$(CURDIR)/$(RESET_ASSERT_DIR)/$(1).rpt $(2) > /dev/null
	@test -f $(RESET_ASSERT_DIR)/$(1).rpt || { echo "reset-assert-timing-test: FAIL ($(1) stopped before its report)"; exit 1; }
	@! grep -q "^PASS" $(RESET_ASSERT_DIR)/$(1).rpt || { echo "reset-assert-timing-test: FAIL ($(1) passed)"; exit 1; }
	@grep -E "$(3)" $(RESET_ASSERT_DIR)/$(1).rpt || { echo "reset-assert-timing-test: FAIL ($(1) did not fail with $(3))"; exit 1; }
endef

# The check must fail with clk_core at 1.0 ns, which the blocking paths
# cannot meet.
reset-assert-timing-test: $(RESET_ASSERT_INPUTS)
	mkdir -p $(RESET_ASSERT_DIR)
	$(call RESET_ASSERT_BAD_RUN,reset_assert_short,RESET_ASSERT_PERIOD=1.0,^FAIL [0-9]+ endpoints with negative slack)
	@grep -q "^clk_core period 1.000 ns" $(RESET_ASSERT_DIR)/reset_assert_short.rpt \
	  || { echo "reset-assert-timing-test: FAIL (clk_core not redefined to 1.0 ns)"; exit 1; }
	@echo "reset-assert-timing-test: PASS (the check fails with clk_core at 1.0 ns)"
