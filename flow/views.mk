# hand-off views of each revision

VIEWS_DIR ?= build/views
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_THREADS ?= 4
VIEWS_REVISIONS ?= a b
VIEWS_A_DB ?= $(RESULTS)
VIEWS_B_DB ?= $(FLOW_WORK)/revb
VIEWS_CORNERS = slow typ fast
VIEWS_MODES = func shift
VIEWS_FILES = fmd.gds fmd.lef fmd.v \
  $(foreach corner,$(VIEWS_CORNERS),fmd_$(corner).lib fmd_$(corner).spef $(foreach mode,$(VIEWS_MODES),fmd_$(mode)_$(corner).sdc))
VIEWS_SDC = $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl

# The kit's calibrated extraction rules hold one corner, the nominal one.
# Slow and fast SPEF are that extraction with its capacitance scaled, the
# spread that sign-off applies to the same rules at those corners.
VIEWS_CAP_SCALE_slow = 1.12
VIEWS_CAP_SCALE_fast = 0.88

VIEWS_RUN = $(ORFS) WORK_HOME=$(CURDIR)/$(VIEWS_WORK) NUM_CORES=$(VIEWS_THREADS) run

.PHONY: views views-check views-check-test $(foreach revision,a b,views-$(revision))
views: $(foreach revision,$(VIEWS_REVISIONS),views-$(revision))

# views of one revision: name, database folder, functional SDC
define views_revision
views-$(1): $(addprefix $(VIEWS_DIR)/$(1)/,$(VIEWS_FILES))
	@echo "views of revision $(1) in $(VIEWS_DIR)/$(1)"
	@cd $(VIEWS_DIR)/$(1) && ls -l $(VIEWS_FILES) | awk '{ printf "  %-18s %12d bytes\n", $$$$9, $$$$5 }'
	@echo "  slow and fast SPEF: nominal extraction with capacitance scaled, the kit's calibrated rules have one corner"

$(VIEWS_DIR)/$(1)/fmd.gds: $(2)/6_final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS_DIR)/$(1)/fmd.v: $(2)/6_final.v
	mkdir -p $$(@D)
	cp $$< $$@

# LEF abstract
$(VIEWS_DIR)/$(1)/fmd.lef: $(2)/6_final.odb flow/views_layout.tcl
	mkdir -p $(VIEWS_DIR)/$(1) $(VIEWS_WORK)/$(1)
	$$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/views_layout.tcl RUN_LOG_NAME_STEM=$(1)_layout \
	  VIEWS_DB=$(abspath $(2))/6_final.odb VIEWS_OUT=$(CURDIR)/$(VIEWS_DIR)/$(1) \
	  > $(VIEWS_WORK)/$(1)/layout.log 2>&1 || { tail -20 $(VIEWS_WORK)/$(1)/layout.log; exit 1; }
	test -s $(VIEWS_DIR)/$(1)/fmd.lef

# nominal extraction of the final DEF, as the sign-off extracts
$(VIEWS_DIR)/$(1)/fmd_typ.spef: $(2)/6_final.def flow/extract.tcl flow/kit_resistance.tcl
	mkdir -p $(VIEWS_DIR)/$(1) $(VIEWS_WORK)/$(1)
	$$(EXTRACT) WORK_HOME=$(CURDIR)/$(VIEWS_WORK) RUN_LOG_NAME_STEM=$(1)_extract EXTRACT_DEF=$(abspath $(2))/6_final.def \
	  EXTRACT_SPEF=$(CURDIR)/$$@ > $(VIEWS_WORK)/$(1)/extract.log 2>&1 || { tail -20 $(VIEWS_WORK)/$(1)/extract.log; exit 1; }
	test -s $$@

$(VIEWS_DIR)/$(1)/fmd_slow.spef $(VIEWS_DIR)/$(1)/fmd_fast.spef: $(VIEWS_DIR)/$(1)/fmd_%.spef: $(VIEWS_DIR)/$(1)/fmd_typ.spef
	sed '1,30s/^\*C_UNIT 1 PF$$$$/*C_UNIT $$(VIEWS_CAP_SCALE_$$*) PF/' $$< > $$@
	head -30 $$@ | grep -qx '\*C_UNIT $$(VIEWS_CAP_SCALE_$$*) PF' || { echo "$$@: no C_UNIT line to scale"; exit 1; }
	@echo "note: $$@ is the nominal extraction with capacitance times $$(VIEWS_CAP_SCALE_$$*);" \
	  "the kit's calibrated extraction rules have no $$* corner"

# Liberty models from the functional constraints without the driving cells,
# which write_timing_model would count into every arc through the clock port
$(VIEWS_WORK)/$(1)/func_no_driver.sdc: $(3) $(VIEWS_SDC) scripts/resolve_sdc.py
	mkdir -p $$(@D)
	python3 scripts/resolve_sdc.py $(3) -o $$@ --drop set_driving_cell --expect-drop

$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(1)/fmd_$(corner).lib): $(VIEWS_DIR)/$(1)/fmd_%.lib: \
  $(VIEWS_DIR)/$(1)/fmd_%.spef $(VIEWS_WORK)/$(1)/func_no_driver.sdc $(2)/6_final.odb flow/views_timing.tcl
	$$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/views_timing.tcl RUN_LOG_NAME_STEM=$(1)_lib_$$* \
	  VIEWS_DB=$(abspath $(2))/6_final.odb VIEWS_CORNER=$$* VIEWS_SPEF=$(CURDIR)/$$(word 1,$$^) \
	  VIEWS_SDC=$(CURDIR)/$(VIEWS_WORK)/$(1)/func_no_driver.sdc VIEWS_LIB=$(CURDIR)/$$@ \
	  > $(VIEWS_WORK)/$(1)/lib_$$*.log 2>&1 || { tail -20 $(VIEWS_WORK)/$(1)/lib_$$*.log; exit 1; }
	test -s $$@
	@grep -h "WARNING" $(VIEWS_WORK)/$(1)/lib_$$*.log | sed 's|^|$$@: |' || true
endef

# Constraints of one mode, written flat once for each corner in a session
# that has that corner alone: the port budgets name the register nearest the
# mean clock arrival, and that register differs between corners.
# views_mode: revision, database folder, mode, the mode's SDC
define views_mode
$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(1)/fmd_$(3)_$(corner).sdc): $(VIEWS_DIR)/$(1)/fmd_$(3)_%.sdc: \
  $(VIEWS_DIR)/$(1)/fmd_%.spef $(2)/6_final.odb $(4) $(VIEWS_SDC) flow/views_sdc.tcl
	mkdir -p $(VIEWS_WORK)/$(1)
	$$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/views_sdc.tcl RUN_LOG_NAME_STEM=$(1)_sdc_$(3)_$$* \
	  VIEWS_DB=$(abspath $(2))/6_final.odb VIEWS_CORNER=$$* VIEWS_SPEF=$(CURDIR)/$$(word 1,$$^) \
	  VIEWS_SDC=$(4) VIEWS_OUT_SDC=$(CURDIR)/$$@ \
	  > $(VIEWS_WORK)/$(1)/sdc_$(3)_$$*.log 2>&1 || { tail -20 $(VIEWS_WORK)/$(1)/sdc_$(3)_$$*.log; exit 1; }
	test -s $$@
endef

$(eval $(call views_revision,a,$(VIEWS_A_DB),constraints/fmd_func.sdc))
$(eval $(call views_revision,b,$(VIEWS_B_DB),constraints/fmd_revb.sdc))
$(eval $(call views_mode,a,$(VIEWS_A_DB),func,constraints/fmd_func.sdc))
$(eval $(call views_mode,a,$(VIEWS_A_DB),shift,constraints/fmd_shift.sdc))
$(eval $(call views_mode,b,$(VIEWS_B_DB),func,constraints/fmd_revb.sdc))
$(eval $(call views_mode,b,$(VIEWS_B_DB),shift,constraints/fmd_shift.sdc))

# Every view present, not empty and read; the check builds nothing, so run
# it after make views.
views-check:
	python3 scripts/check_views.py $(addprefix $(VIEWS_DIR)/,$(VIEWS_REVISIONS))

# the check must fail on broken copies of a passing folder
views-check-test:
	python3 scripts/check_views.py $(VIEWS_DIR)/$(firstword $(VIEWS_REVISIONS)) --self-test $(VIEWS_WORK)/check-test

# pin sides and orders from the final DEFs, for the integration notes
PIN_TABLE_REVISIONS ?= a b
PIN_TABLE_DEF_a = $(VIEWS_A_DB)/6_final.def
PIN_TABLE_DEF_b = $(VIEWS_B_DB)/6_final.def

.PHONY: pin-table
pin-table: $(foreach revision,$(PIN_TABLE_REVISIONS),$(PIN_TABLE_DEF_$(revision)))
	python3 scripts/pin_table.py $(foreach revision,$(PIN_TABLE_REVISIONS),--def $(revision)=$(PIN_TABLE_DEF_$(revision))) \
	  -o doc/pins.rst

# The views' constraints of each corner read back on each final database
# with that corner's SPEF, against the project's constraints read the same
# way. A difference beyond the tolerance of scripts/compare_readback.py fails.
VIEWS_READBACK_DIR = $(VIEWS_WORK)/readback
.PHONY: views-readback
views-readback: views flow/views_readback.tcl
	mkdir -p $(VIEWS_READBACK_DIR)
	@status=0; \
	for revision in $(VIEWS_REVISIONS); do \
	  db=$$(if [ $$revision = a ]; then echo $(abspath $(VIEWS_A_DB)); else echo $(abspath $(VIEWS_B_DB)); fi); \
	  for mode in $(VIEWS_MODES); do \
	    project=constraints/fmd_$$mode.sdc; \
	    if [ $$revision = b ] && [ $$mode = func ]; then project=constraints/fmd_revb.sdc; fi; \
	    for corner in $(VIEWS_CORNERS); do \
	      for source in view project; do \
	        sdc=$$(if [ $$source = view ]; then echo $(CURDIR)/$(VIEWS_DIR)/$$revision/fmd_$${mode}_$$corner.sdc; else echo $(CURDIR)/$$project; fi); \
	        out=$(CURDIR)/$(VIEWS_READBACK_DIR)/$${revision}_$${mode}_$${corner}_$$source.txt; \
	        rm -f $$out; \
	        $(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/views_readback.tcl RUN_LOG_NAME_STEM=readback_$${revision}_$${mode}_$${corner}_$$source \
	          VIEWS_DB=$$db/6_final.odb READBACK_CORNER=$$corner READBACK_SDC=$$sdc \
	          VIEWS_SPEF=$(CURDIR)/$(VIEWS_DIR)/$$revision/fmd_$$corner.spef READBACK_OUT=$$out > $$out.log 2>&1 \
	          || { tail -5 $$out.log; status=1; }; \
	      done; \
	    done; \
	  done; \
	done; \
	[ $$status -eq 0 ] || exit 1; \
	python3 scripts/compare_readback.py $(VIEWS_READBACK_DIR) --revisions $(VIEWS_REVISIONS) \
	  --modes $(VIEWS_MODES) --corners $(VIEWS_CORNERS) > $(VIEWS_DIR)/readback.rpt; \
	status=$$?; cat $(VIEWS_DIR)/readback.rpt; exit $$status
