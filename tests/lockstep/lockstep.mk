# Lockstep bench: the RTL against release 1.0.1 from git, built by the simulator as the testbench is

LOCKSTEP_DIR := build/lockstep
LOCKSTEP_COMMIT := 7dec15a
LOCKSTEP_SEEDS := 1 2 3
LOCKSTEP_EXTRA_STEPS := 30
LOCKSTEP_REF_LIST := $(LOCKSTEP_DIR)/ref/files.f
LOCKSTEP_BIN := $(LOCKSTEP_DIR)/obj/fmd_lockstep_tb
LOCKSTEP_FAULT_DIR := $(LOCKSTEP_DIR)/fault
LOCKSTEP_FAULT_BIN := $(LOCKSTEP_FAULT_DIR)/obj/fmd_lockstep_tb
LOCKSTEP_FAULT_SEED := 1

LOCKSTEP_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
LOCKSTEP_RTL := rtl/fmd_pkg.sv $(filter-out rtl/fmd_pkg.sv,$(sort $(wildcard rtl/*.sv)))
LOCKSTEP_MODELS := sim/sg13g2_slgcp_1.sv \
  $(LOCKSTEP_SRAM)/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
  $(LOCKSTEP_SRAM)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $(LOCKSTEP_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(LOCKSTEP_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(LOCKSTEP_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(LOCKSTEP_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
LOCKSTEP_TB := tb/fmd_tb_pkg.sv tests/lockstep/fmd_lockstep_tb.sv

.PHONY: lockstep lockstep-build lockstep-test lockstep-rds lockstep-reference
.PHONY: lockstep-v12 lockstep-v12-build lockstep-v12-test lockstep-v12-rds

# The reference is written again on every run, so that a missing git or commit fails the
# check. Its files are replaced only when they change, so the binary is not rebuilt for nothing.
lockstep-reference:

$(LOCKSTEP_REF_LIST): lockstep-reference
	tests/lockstep/reference.sh $(LOCKSTEP_DIR)/ref $(LOCKSTEP_COMMIT)

# Two copies of the design share the SRAM and gating cell models. MODDUP is an error, because
# a module left with its name would silently stand for both copies.
# $(1) folder, $(2) RTL under test, $(3) file list of the reference if not release 1.0.1
define LOCKSTEP_BUILD
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	mkdir -p $(1)
	$(BENCH_SIM) --binary --timing --assert --timescale 1ns/1ps +define+FUNCTIONAL \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY -Werror-MODDUP \
	  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
	  -j 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  --top-module fmd_lockstep_tb --Mdir $(1)/obj -o fmd_lockstep_tb \
	  $(2) -f $(or $(3),$(LOCKSTEP_REF_LIST)) $(LOCKSTEP_MODELS) $(LOCKSTEP_TB) > $(1)/build.log 2>&1 \
	  || { grep -E '^%Error' $(1)/build.log | head -n 20; exit 1; }
endef

# One run, set by the shell variables bin, seed, args and log. Both copies start from random
# register and memory values of their own. It passes when its last line before the
# simulator's own report is BENCH PASS and the log holds no failure, error or failed assertion.
LOCKSTEP_RUN = start=$$(date +%s.%N); \
  $$bin +seed=$$seed $$args +verilator+seed+$$seed +verilator+rand+reset+2 > $$log 2>&1; \
  status=$$?; seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"); \
  if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] \
    && ! grep -qE 'BENCH FAIL|%Error|Assertion failed|\$$error' $$log; then \
    passed=1; else passed=0; fi

lockstep-build: $(LOCKSTEP_BIN)

$(LOCKSTEP_BIN): $(LOCKSTEP_RTL) $(LOCKSTEP_REF_LIST) $(LOCKSTEP_TB) $(LOCKSTEP_MODELS)
	$(call LOCKSTEP_BUILD,$(LOCKSTEP_DIR),$(LOCKSTEP_RTL))

lockstep: $(LOCKSTEP_BIN)
	@failed=""; bin=$(LOCKSTEP_BIN); args="+extra_steps=$(LOCKSTEP_EXTRA_STEPS)"; \
	for seed in $(LOCKSTEP_SEEDS); do \
	  log=$(LOCKSTEP_DIR)/seed$$seed.log; $(LOCKSTEP_RUN); \
	  grep -E '^(seed [0-9]+:|cycles|output|register|memory|pauses)' $$log | sed 's/^/  /'; \
	  if [ $$passed -eq 1 ]; then echo "lockstep seed $$seed: PASS ($$seconds s)"; \
	  else grep -E 'BENCH FAIL|%Error|Assertion' $$log | head -n 5; \
	    echo "lockstep seed $$seed: FAIL ($$seconds s, log in $$log)"; failed="$$failed $$seed"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "lockstep: FAIL (seeds$$failed )"; exit 1; fi; \
	echo "lockstep: PASS"

# The bench must fail on a copy of the RTL in which the clock gate of output FIFO entry 5 is
# stuck open. That entry then takes every new word while it waits, which shows when the
# receiver holds words back. The copy is checked to differ from rtl/ before it is built.
LOCKSTEP_FAULT_RTL = $(patsubst rtl/%,$(LOCKSTEP_FAULT_DIR)/rtl/%,$(LOCKSTEP_RTL))

$(LOCKSTEP_FAULT_DIR)/rtl/fmd_pkg.sv: $(LOCKSTEP_RTL)
	rm -rf $(LOCKSTEP_FAULT_DIR)/rtl
	mkdir -p $(LOCKSTEP_FAULT_DIR)/rtl
	cp $(LOCKSTEP_RTL) $(LOCKSTEP_FAULT_DIR)/rtl/
	sed -i 's/\.enable(entry_write\[e\])/.enable(entry_write[e] | (e == 5))/' $(LOCKSTEP_FAULT_DIR)/rtl/fmd_out.sv
	@if cmp -s rtl/fmd_out.sv $(LOCKSTEP_FAULT_DIR)/rtl/fmd_out.sv; then \
	  echo "lockstep-test: the fault edit no longer matches rtl/fmd_out.sv"; rm -rf $(LOCKSTEP_FAULT_DIR)/rtl; exit 1; fi
	diff rtl/fmd_out.sv $(LOCKSTEP_FAULT_DIR)/rtl/fmd_out.sv || true

$(LOCKSTEP_FAULT_BIN): $(LOCKSTEP_FAULT_DIR)/rtl/fmd_pkg.sv $(LOCKSTEP_REF_LIST) $(LOCKSTEP_TB) $(LOCKSTEP_MODELS)
	$(call LOCKSTEP_BUILD,$(LOCKSTEP_FAULT_DIR),$(LOCKSTEP_FAULT_RTL))

lockstep-test: $(LOCKSTEP_FAULT_BIN)
	@bin=$(LOCKSTEP_FAULT_BIN); seed=$(LOCKSTEP_FAULT_SEED); args="+extra_steps=$(LOCKSTEP_EXTRA_STEPS)"; \
	log=$(LOCKSTEP_FAULT_DIR)/seed$$seed.log; \
	$(LOCKSTEP_RUN); \
	if [ $$passed -eq 1 ]; then \
	  echo "lockstep-test: FAIL, the bench passed with the planted fault ($$seconds s, log in $$log)"; exit 1; \
	elif grep -q 'differs, release 1.1' $$log; then \
	  grep -m 3 'differs, release 1.1' $$log; \
	  echo "lockstep-test: PASS, the bench failed on the planted fault ($$seconds s)"; \
	else \
	  grep -E 'BENCH FAIL|%Error|Assertion' $$log | head -n 5; \
	  echo "lockstep-test: FAIL, the bench failed with no port mismatch ($$seconds s, log in $$log)"; exit 1; \
	fi

# RDS words and block sync need about 44 ms of a coherent signal, far beyond the random runs.
# lockstep-rds therefore feeds the model's RDS case (tests/rds, the testbench's rds run's) once,
# at its nominal rate with full ready and register reads alone. It takes about four minutes and
# is not part of lockstep. The bench fails when no RDS word comes out.
LOCKSTEP_RDS_CASE = $(or $(BENCH_RDS_CASES),tests/rds)/rds

lockstep-rds: $(LOCKSTEP_BIN) $(LOCKSTEP_RDS_CASE).count.hex
	@bin=$(LOCKSTEP_BIN); seed=1; args="+stream +case=$(LOCKSTEP_RDS_CASE)"; log=$(LOCKSTEP_DIR)/rds.log; \
	$(LOCKSTEP_RUN); \
	grep -E '^(seed [0-9]+:|cycles|output|register)' $$log | sed 's/^/  /'; \
	if [ $$passed -eq 1 ]; then echo "lockstep-rds: PASS ($$seconds s)"; \
	else grep -E 'BENCH FAIL|%Error|Assertion' $$log | head -n 5; \
	  echo "lockstep-rds: FAIL ($$seconds s, log in $$log)"; exit 1; fi

# Release 1.2 against release 1.1: the patched copy of rtl/ as released in 1.2 (build/rtl-1.2,
# without release 2.0's mends) beside rtl/ itself, renamed as the reference. The copy is made by
# the rtl-1.2 target, which eco/v12.mk defines after this file is read, so its folder is used in
# recipes alone and the binary depends on the copy's own sources. Release 2.0 differs from 1.1 by
# design where this bench's traffic meets a change of RUN or a core reset, so it is not run on
# release 2.0.
LOCKSTEP_V12_DIR := build/lockstep-v12
LOCKSTEP_V12_SEEDS := 1 2 3 4
LOCKSTEP_V12_ARGS := +release=1.2 +aim_entries +extra_steps=$(LOCKSTEP_EXTRA_STEPS)
LOCKSTEP_V12_REF_LIST := $(LOCKSTEP_V12_DIR)/ref/files.f
LOCKSTEP_V12_BIN := $(LOCKSTEP_V12_DIR)/obj/fmd_lockstep_tb
LOCKSTEP_V12_SOURCES := $(LOCKSTEP_RTL) eco/rtl-v12.patch
LOCKSTEP_V12_RTL = $(patsubst rtl/%,$(V12_RELEASE_RTL_DIR)/%,$(LOCKSTEP_RTL))

$(LOCKSTEP_V12_REF_LIST): $(LOCKSTEP_RTL) tests/lockstep/reference.sh
	tests/lockstep/reference.sh $(LOCKSTEP_V12_DIR)/ref rtl

lockstep-v12-build: $(LOCKSTEP_V12_BIN)

$(LOCKSTEP_V12_BIN): $(LOCKSTEP_V12_SOURCES) $(LOCKSTEP_V12_REF_LIST) $(LOCKSTEP_TB) $(LOCKSTEP_MODELS) | rtl-1.2
	$(call LOCKSTEP_BUILD,$(LOCKSTEP_V12_DIR),$(LOCKSTEP_V12_RTL),$(LOCKSTEP_V12_REF_LIST))

# Each seed reports the clk_core cycles in which out_data of the two releases differs while
# out_valid is low. Their sum must not be 0, or no flush met a load cycle and the run did not
# show the change of release 1.2.
lockstep-v12: $(LOCKSTEP_V12_BIN)
	@failed=""; differing=0; bin=$(LOCKSTEP_V12_BIN); args="$(LOCKSTEP_V12_ARGS)"; \
	for seed in $(LOCKSTEP_V12_SEEDS); do \
	  log=$(LOCKSTEP_V12_DIR)/seed$$seed.log; $(LOCKSTEP_RUN); \
	  grep -E '^(seed [0-9]+:|cycles|output|register|memory|pauses|held)' $$log | sed 's/^/  /'; \
	  cycles=$$(sed -nE 's/^held out_data: .*, ([0-9]+) clk_core cycles differing .*/\1/p' $$log); \
	  if [ $$passed -eq 1 ] && [ -n "$$cycles" ]; then differing=$$((differing + cycles)); \
	    echo "lockstep-v12 seed $$seed: PASS ($$seconds s)"; \
	  else grep -E 'BENCH FAIL|%Error|Assertion' $$log | head -n 5; \
	    [ -n "$$cycles" ] || echo "no held out_data count in $$log"; \
	    echo "lockstep-v12 seed $$seed: FAIL ($$seconds s, log in $$log)"; failed="$$failed $$seed"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "lockstep-v12: FAIL (seeds$$failed )"; exit 1; fi; \
	if [ $$differing -eq 0 ]; then \
	  echo "lockstep-v12: FAIL, out_data never differed while out_valid was low, so no flush met a load cycle"; exit 1; fi; \
	echo "lockstep-v12: PASS, out_data differed while out_valid was low in $$differing clk_core cycles"

# The bench must fail on three faults planted in copies of the 1.2 RTL. In the first, a flush
# clears out_data, and the RTL's own assertion on it is removed, so that only the bench's check
# that release 1.2 keeps out_data can see it. The second is the FIFO entry gate of lockstep-test,
# which shows that out_data is still compared while out_valid is high. The third resets out_data
# to 1, a difference while out_valid is low that no flush in a load cycle accounts for.
LOCKSTEP_V12_HOLD_DIR := $(LOCKSTEP_V12_DIR)/fault-hold
LOCKSTEP_V12_HOLD_EDIT = -e "s/end else if (load && next_valid && !flush) begin/end else if (flush) begin\n      out_data <= '0;\n    end else if (load \&\& next_valid) begin/" \
  -e '/!out_valid |-> \$$stable(out_data)/d'
LOCKSTEP_V12_ENTRY_DIR := $(LOCKSTEP_V12_DIR)/fault-entry
LOCKSTEP_V12_ENTRY_EDIT = -e 's/\.enable(entry_write\[e\])/.enable(entry_write[e] | (e == 5))/'
LOCKSTEP_V12_RESET_DIR := $(LOCKSTEP_V12_DIR)/fault-reset
LOCKSTEP_V12_RESET_EDIT = -e "s/out_data <= '0;/out_data <= 40'd1;/"
LOCKSTEP_V12_HOLD_MESSAGE := out_data of release 1.2 changes while out_valid is low
LOCKSTEP_V12_MISMATCH_MESSAGE := out_data differs, release 1.2

# $(1) folder, $(2) file, $(3) sed edits
define LOCKSTEP_V12_FAULT
	rm -rf $(1)/rtl
	mkdir -p $(1)/rtl
	cp $(LOCKSTEP_V12_RTL) $(1)/rtl/
	sed -i $(3) $(1)/rtl/$(2)
	@if cmp -s $(V12_RELEASE_RTL_DIR)/$(2) $(1)/rtl/$(2); then \
	  echo "lockstep-v12-test: the fault edit no longer matches $(V12_RELEASE_RTL_DIR)/$(2)"; rm -rf $(1)/rtl; exit 1; fi
	diff $(V12_RELEASE_RTL_DIR)/$(2) $(1)/rtl/$(2) || true
	$(call LOCKSTEP_BUILD,$(1),$(patsubst rtl/%,$(1)/rtl/%,$(LOCKSTEP_RTL)),$(LOCKSTEP_V12_REF_LIST))
endef

# $(1) folder, $(2) message that the failure must show
define LOCKSTEP_V12_FAULT_RUN
	@bin=$(1)/obj/fmd_lockstep_tb; seed=$(LOCKSTEP_FAULT_SEED); args="$(LOCKSTEP_V12_ARGS)"; \
	log=$(1)/seed$$seed.log; \
	$(LOCKSTEP_RUN); \
	if [ $$passed -eq 1 ]; then \
	  echo "lockstep-v12-test: FAIL, the bench passed with the fault in $(1) ($$seconds s, log in $$log)"; exit 1; \
	elif grep -q '$(2)' $$log; then \
	  grep -m 3 '$(2)' $$log; \
	  echo "lockstep-v12-test: the bench failed on the fault in $(1) ($$seconds s)"; \
	else \
	  grep -E 'BENCH FAIL|%Error|Assertion' $$log | head -n 5; \
	  echo "lockstep-v12-test: FAIL, the bench failed on the fault in $(1) without '$(2)' ($$seconds s, log in $$log)"; \
	  exit 1; \
	fi
endef

$(LOCKSTEP_V12_HOLD_DIR)/obj/fmd_lockstep_tb: $(LOCKSTEP_V12_SOURCES) $(LOCKSTEP_V12_REF_LIST) $(LOCKSTEP_TB) $(LOCKSTEP_MODELS) | rtl-1.2
	$(call LOCKSTEP_V12_FAULT,$(LOCKSTEP_V12_HOLD_DIR),fmd_out_port.sv,$(LOCKSTEP_V12_HOLD_EDIT))

$(LOCKSTEP_V12_ENTRY_DIR)/obj/fmd_lockstep_tb: $(LOCKSTEP_V12_SOURCES) $(LOCKSTEP_V12_REF_LIST) $(LOCKSTEP_TB) $(LOCKSTEP_MODELS) | rtl-1.2
	$(call LOCKSTEP_V12_FAULT,$(LOCKSTEP_V12_ENTRY_DIR),fmd_out.sv,$(LOCKSTEP_V12_ENTRY_EDIT))

$(LOCKSTEP_V12_RESET_DIR)/obj/fmd_lockstep_tb: $(LOCKSTEP_V12_SOURCES) $(LOCKSTEP_V12_REF_LIST) $(LOCKSTEP_TB) $(LOCKSTEP_MODELS) | rtl-1.2
	$(call LOCKSTEP_V12_FAULT,$(LOCKSTEP_V12_RESET_DIR),fmd_out_port.sv,$(LOCKSTEP_V12_RESET_EDIT))

lockstep-v12-test: $(foreach fault,HOLD ENTRY RESET,$(LOCKSTEP_V12_$(fault)_DIR)/obj/fmd_lockstep_tb)
	$(call LOCKSTEP_V12_FAULT_RUN,$(LOCKSTEP_V12_HOLD_DIR),$(LOCKSTEP_V12_HOLD_MESSAGE))
	$(call LOCKSTEP_V12_FAULT_RUN,$(LOCKSTEP_V12_ENTRY_DIR),$(LOCKSTEP_V12_MISMATCH_MESSAGE))
	$(call LOCKSTEP_V12_FAULT_RUN,$(LOCKSTEP_V12_RESET_DIR),$(LOCKSTEP_V12_MISMATCH_MESSAGE))
	@echo "lockstep-v12-test: PASS, the bench failed on all three planted faults"

# The RDS case of lockstep-rds on release 1.2 against release 1.1. It holds no memory test, so
# out_data never differs, and it runs far longer than lockstep-v12, which therefore leaves it out.
lockstep-v12-rds: $(LOCKSTEP_V12_BIN) $(LOCKSTEP_RDS_CASE).count.hex
	@bin=$(LOCKSTEP_V12_BIN); seed=1; args="+stream +case=$(LOCKSTEP_RDS_CASE) +release=1.2"; \
	log=$(LOCKSTEP_V12_DIR)/rds.log; \
	$(LOCKSTEP_RUN); \
	grep -E '^(seed [0-9]+:|cycles|output|register|held)' $$log | sed 's/^/  /'; \
	if [ $$passed -eq 1 ]; then echo "lockstep-v12-rds: PASS ($$seconds s)"; \
	else grep -E 'BENCH FAIL|%Error|Assertion' $$log | head -n 5; \
	  echo "lockstep-v12-rds: FAIL ($$seconds s, log in $$log)"; exit 1; fi
