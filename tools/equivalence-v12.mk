# Equivalence of the release 1.2 final netlists with the patched RTL

EQ_V12_DIR ?= build/eq/v12
EQ_REVB_V12_DIR ?= build/eq/revb-v12
EQ_V12_ENV = $(EQ_ENV) EQ_RTL="$(V12_RTL)"

.PHONY: equiv-v12 equiv-revb-v12
equiv-v12: $(V12_DIR)/6_final.odb $(V12_RTL_DIR)/patched $(SYNTH_DIR)/fmd.v
	@$(EQ_V12_ENV) EQ_DB=$(V12_DIR)/6_final.odb EQ_DIR=$(EQ_V12_DIR) bash tools/eqcheck/prove.sh

equiv-revb-v12: $(V12_REVB_DIR)/6_final.odb $(V12_RTL_DIR)/patched $(SYNTH_DIR)/fmd.v
	@$(EQ_V12_ENV) EQ_DB=$(V12_REVB_DIR)/6_final.odb EQ_DIR=$(EQ_REVB_V12_DIR) bash tools/eqcheck/prove.sh

# the reference netlist of the sign-off's equivalence check against the patched RTL
EQ_V12_REF_DIR ?= build/eq/v12-ref
.PHONY: equiv-v12-ref
equiv-v12-ref: $(V12_REF_DIR)/fmd.v $(V12_RTL_DIR)/patched $(SYNTH_DIR)/fmd.v
	@$(EQ_V12_ENV) EQ_DB=$(V12_REF_DIR)/fmd.v.odb EQ_DIR=$(EQ_V12_REF_DIR) bash tools/eqcheck/prove.sh
