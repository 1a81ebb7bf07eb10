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

.PHONY: equiv-revb
equiv-revb: $(FLOW_WORK)/revb/6_final.odb $(SYNTH_DIR)/fmd.v
	@$(EQ_ENV) EQ_DB=$(FLOW_WORK)/revb/6_final.odb EQ_DIR=$(EQ_REVB_DIR) bash tools/eqcheck/prove.sh
