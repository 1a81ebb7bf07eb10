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

# The final netlist's clock gate copies are joined into their gates for the proof, and the join
# must refuse a copy whose enable differs from its gate's. Fault 1 puts a copy's enable on its test
# input, and fault 2 inverts a net six logic cells down a private copy of the enable's cone, below
# what the structural match sees. Each must be refused by the proof, with a counterexample.
equiv-revb-test: $(FLOW_WORK)/revb/6_final.odb $(SYNTH_DIR)/fmd.v
	@status=0; \
	for fault in 1 2; do \
	  dir=$(EQ_REVB_DIR)-test$$fault; \
	  if $(EQ_ENV) EQ_DB=$(FLOW_WORK)/revb/6_final.odb EQ_DIR=$$dir EQ_JOIN_FAULT=$$fault \
	      bash tools/eqcheck/prove.sh > $$dir.log 2>&1; then \
	    echo "equiv-revb-test: FAIL (planted fault $$fault was joined)"; status=1; continue; \
	  fi; \
	  copy=$$(sed -n 's/^equivalence netlist: .*fault planted on \([^ ,]*\)\/GATE.*/\1/p' $$dir/write_netlist.log); \
	  if [ -n "$$copy" ] && grep -F "$$copy/GATE not proven equal" $$dir/write_netlist.log | grep -q "(counterexample"; then \
	    echo "equiv-revb-test: PASS (fault $$fault on $$copy refused by the proof)"; \
	  else \
	    tail -n 5 $$dir.log; echo "equiv-revb-test: FAIL (no refusal of planted fault $$fault found)"; status=1; \
	  fi; \
	done; \
	exit $$status

# four-state reset check on the patched RTL of release 1.2, and on it with the fault planted
XCHECK_V12_DIR ?= build/xcheck-v12
XCHECK_V12_ENV = XCHECK_DIR=$(XCHECK_V12_DIR) XCHECK_RTL="$(V12_RTL)" XCHECK_THREADS=$(XCHECK_THREADS) SIM_EXE=$(SIM_EXE)

.PHONY: xcheck-v12
xcheck-v12: rtl-v12
	@$(XCHECK_V12_ENV) bash tools/xcheck/run.sh rtl
	@$(XCHECK_V12_ENV) bash tools/xcheck/run.sh fault
