# Equivalence proof of the placed netlist and four-state reset check

EQ_DIR ?= build/eq/placed
EQ_THREADS ?= 3
EQ_WALL ?= 900
XCHECK_DIR ?= build/xcheck
XCHECK_THREADS ?= 3

EQ_ENV = EQ_DIR=$(EQ_DIR) EQ_DB=$(RESULTS)/3_place.odb EQ_STAGES=$(SYNTH_DIR)/stages \
  EQ_RTL="$(RTL)" EQ_TAPS=$(TAPS) EQ_THREADS=$(EQ_THREADS) EQ_WALL=$(EQ_WALL) \
  SYNTH_EXE=$(SYNTH_EXE) PNR_EXE=$(PNR_EXE) EQUIV_EXE=$(EQUIV_EXE)
XCHECK_ENV = XCHECK_DIR=$(XCHECK_DIR) XCHECK_RTL="$(RTL)" XCHECK_THREADS=$(XCHECK_THREADS) SIM_EXE=$(SIM_EXE)

.PHONY: equiv equiv-fault xcheck xcheck-rtl xcheck-fault xcheck-netlist

# equivalence: placed netlist with scan stitched against the RTL
equiv: $(RESULTS)/3_place.odb $(SYNTH_DIR)/fmd.v
	@$(EQ_ENV) bash tools/eqcheck/prove.sh

equiv-fault: $(RESULTS)/3_place.odb $(SYNTH_DIR)/fmd.v
	@$(EQ_ENV) EQ_DIR=$(EQ_DIR)-fault bash tools/eqcheck/prove.sh --fault

# four-state reset check on the RTL, on a known-bad RTL and on the synthesized netlist
xcheck: xcheck-rtl xcheck-fault xcheck-netlist

xcheck-rtl:
	@$(XCHECK_ENV) bash tools/xcheck/run.sh rtl

xcheck-fault:
	@$(XCHECK_ENV) bash tools/xcheck/run.sh fault

xcheck-netlist: $(SYNTH_DIR)/fmd.v
	@$(XCHECK_ENV) bash tools/xcheck/run.sh netlist $(SYNTH_DIR)/fmd.v

# equivalence: revision B's final netlist against the RTL
EQ_REVB_DIR ?= build/eq/revb

.PHONY: equiv-revb equiv-revb-test
equiv-revb: $(FLOW_WORK)/revb/6_final.odb $(SYNTH_DIR)/fmd.v
	@$(EQ_ENV) EQ_DB=$(FLOW_WORK)/revb/6_final.odb EQ_DIR=$(EQ_REVB_DIR) bash tools/eqcheck/prove.sh

# equivalence: revision A's final netlist against the RTL
EQ_FINAL_DIR ?= build/eq/final
.PHONY: equiv-final
equiv-final: $(RESULTS)/6_final.odb $(SYNTH_DIR)/fmd.v
	@$(EQ_ENV) EQ_DB=$(RESULTS)/6_final.odb EQ_DIR=$(EQ_FINAL_DIR) bash tools/eqcheck/prove.sh

# the final netlist's clock gate copies are joined into their gates for the proof; the join must
# refuse a copy whose enable differs from its gate's
equiv-revb-test: $(FLOW_WORK)/revb/6_final.odb $(SYNTH_DIR)/fmd.v
	@if $(EQ_ENV) EQ_DB=$(FLOW_WORK)/revb/6_final.odb EQ_DIR=$(EQ_REVB_DIR)-test EQ_JOIN_FAULT=1 \
	    bash tools/eqcheck/prove.sh > $(EQ_REVB_DIR)-test.log 2>&1; then \
	  echo "equiv-revb-test: FAIL (the planted enable fault was joined)"; exit 1; \
	elif grep -q "has another source" $(EQ_REVB_DIR)-test/write_netlist.log; then \
	  echo "equiv-revb-test: PASS (the join refused the planted enable fault)"; \
	else \
	  tail -n 5 $(EQ_REVB_DIR)-test.log; echo "equiv-revb-test: FAIL (no refusal found)"; exit 1; \
	fi
