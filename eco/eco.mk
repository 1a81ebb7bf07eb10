# revision B: ECO on revision A's final database
#
# `make revb` builds revision A first where it is missing or out of date,
# then the ECO, and restarts the ECO when the hash of its inputs changes.
# To work on a copy of revision A's results under another FLOW_WORK without
# rebuilding it there, name revision A's database as old:
#   make FLOW_WORK=build/eco-dev -o build/eco-dev/results/ihp-sg13g2/fmd/base/6_final.odb revb

REVB_DIR = $(FLOW_WORK)/revb
REVB_THREADS ?= 4
REVB_SCRIPTS = eco/revb.tcl eco/revb_procs.tcl flow/kit_resistance.tcl
REVB_SDC = constraints/fmd_revb.sdc
REVB_ORFS = $(ORFS) NUM_CORES=$(REVB_THREADS) RESULTS_DIR=$(CURDIR)/$(REVB_DIR) \
  OBJECTS_DIR=$(CURDIR)/$(REVB_DIR)/objects LOG_DIR=$(CURDIR)/$(REVB_DIR)/logs REPORTS_DIR=$(CURDIR)/$(REVB_DIR)/reports

.PHONY: revb revb-check revb-check-test
revb: $(REVB_DIR)/6_final.gds

$(FLOW_WORK)/stamps/revb.sha: $(RESULTS)/6_final.odb $(RESULTS)/6_final.def $(REVB_SCRIPTS) $(REVB_SDC) \
  constraints/fmd_func.sdc constraints/fmd_flow.sdc $(FLOW_CONFIG) flow/config.mk scripts/gds_pins.py

# pins moved, repair, incremental route and fill, then the GDS merge as in
# the flow's final stage
$(REVB_DIR)/6_final.gds: $(FLOW_WORK)/stamps/revb.sha
	rm -rf $(REVB_DIR)
	mkdir -p $(REVB_DIR)/logs $(REVB_DIR)/reports $(REVB_DIR)/objects
	$(REVB_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/revb.tcl RUN_LOG_NAME_STEM=revb \
	  REVB_START=$(CURDIR)/$(RESULTS)/6_final.odb REVB_SDC=$(CURDIR)/$(REVB_SDC) REVB_DIR=$(CURDIR)/$(REVB_DIR) \
	  REVB_THREADS=$(REVB_THREADS) > $(REVB_DIR)/revb.log 2>&1 \
	  || { tail -30 $(REVB_DIR)/revb.log; exit 1; }
	grep "^revb:" $(REVB_DIR)/revb.log
	$(ROUTE_OVERFLOW) $(REVB_DIR)/revb.log && { echo "revb: global route overflow"; exit 1; } || echo "revb: global route, no overflow"
	test ! -s $(REVB_DIR)/revb_route_drc.rpt || { echo "revb: detailed route violations in $(REVB_DIR)/revb_route_drc.rpt"; exit 1; }
	$(REVB_ORFS) do-gds > $(REVB_DIR)/gds.log 2>&1 || { tail -20 $(REVB_DIR)/gds.log; exit 1; }
	python3 scripts/gds_pins.py $@

$(REVB_DIR)/6_final.odb $(REVB_DIR)/6_final.def $(REVB_DIR)/6_final.v $(REVB_DIR)/6_final.sdc: $(REVB_DIR)/6_final.gds

# clock cells, flop leaves and disturbed cells against revision A
revb-check: $(RESULTS)/6_final.def $(REVB_DIR)/6_final.def
	python3 scripts/eco_compare.py $^

# the comparison must fail on copies of revision B with a clock buffer moved
# or a flop on another leaf, and on a limit of 0
revb-check-test: $(RESULTS)/6_final.def $(REVB_DIR)/6_final.def
	python3 scripts/eco_compare.py --self-test $(REVB_DIR)/compare-test $^

# parasitics of revision B, extracted from its DEF as the sign-off does
REVB_SPEF = $(REVB_DIR)/parasitics/6_final.spef

$(REVB_SPEF): $(REVB_DIR)/6_final.def flow/extract.tcl flow/kit_resistance.tcl
	mkdir -p $(@D)
	$(EXTRACT) RUN_LOG_NAME_STEM=extract_revb EXTRACT_DEF=$(CURDIR)/$< EXTRACT_SPEF=$(CURDIR)/$@ > /dev/null
