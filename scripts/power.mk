# Workload power by unit and kind, and how often each register group loads
# (needs tb/bench.mk, whose model and testbench lists and period it reuses)

POWER_DIR := build/power-activity
POWER_SOURCE := $(POWER_DIR)/source
POWER_BIN := $(POWER_DIR)/obj/fmd_tb
POWER_VCD := $(POWER_DIR)/workload.vcd
POWER_SIGNOFF := build/signoff/fmd
POWER_REGISTERS := build/flow/synth/registers.tsv
POWER_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(wildcard $(POWER_SIGNOFF)/power/macro*.lib)

# The trace must come from the RTL that the signed-off layout was built from, which is older than
# the working tree, so the bench is built from that commit's own RTL, testbench and cases.
POWER_RELEASE ?= 7dec15a

.PHONY: power-table power-trace

power-trace: $(POWER_VCD)

# unpacked again only when POWER_RELEASE names another commit
$(POWER_SOURCE)/commit: power-release-check
	@commit=$$(git rev-parse --verify $(POWER_RELEASE)^{commit}) || exit 1; \
	if [ "$$(cat $@ 2>/dev/null)" != "$$commit" ]; then \
	  echo "unpacking rtl, sim, tb and tests/cases of $(POWER_RELEASE) into $(POWER_SOURCE)"; \
	  rm -rf $(POWER_SOURCE) && mkdir -p $(POWER_SOURCE) \
	    && git archive $$commit rtl sim tb tests/cases | tar -x -C $(POWER_SOURCE) \
	    && echo $$commit > $@; \
	fi

.PHONY: power-release-check
power-release-check:

# Arrays up to the 48 stations are traced element by element, while the SRAM cores (64 words and
# more) stay out of the trace. The width limit applies to a whole array, and u_out.entry has 640 bits.
$(POWER_BIN): $(POWER_SOURCE)/commit tests/power/trace.sv
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	cd $(POWER_SOURCE) && $(BENCH_SIM) --binary --timing --assert --timescale 1ns/1ps +define+FUNCTIONAL \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
	  --x-initial unique --x-assign unique --output-groups 3 --output-split-cfuncs 1000 \
	  --trace --trace-max-array 48 --trace-max-width 2048 \
	  -j 3 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  --top-module fmd_tb --Mdir $(CURDIR)/$(POWER_DIR)/obj -o fmd_tb \
	  rtl/fmd_pkg.sv $$(ls rtl/*.sv | grep -v '^rtl/fmd_pkg.sv$$') \
	  $(BENCH_MODELS) $(BENCH_TB) $(CURDIR)/tests/power/trace.sv > $(CURDIR)/$(POWER_DIR)/build.log 2>&1 \
	  || { grep -E '^%Error' $(CURDIR)/$(POWER_DIR)/build.log | head -n 20; exit 1; }

# the whole workload run, which must pass as it does in the bench
$(POWER_VCD): $(POWER_BIN)
	cd $(POWER_SOURCE) && $(CURDIR)/$(POWER_BIN) +test=workload +period_ns=$(BENCH_PERIOD_NS) \
	  +trace=$(CURDIR)/$@.part > $(CURDIR)/$(POWER_DIR)/workload.log 2>&1 \
	  || { tail -n 5 $(CURDIR)/$(POWER_DIR)/workload.log; exit 1; }
	@test "$$(grep -v '^- ' $(POWER_DIR)/workload.log | tail -n 1)" = "BENCH PASS" \
	  || { echo "workload run did not pass, log in $(POWER_DIR)/workload.log"; exit 1; }
	mv $@.part $@

power-table: $(POWER_VCD) scripts/power_table.py
	python3 scripts/power_table.py --power $(POWER_SIGNOFF)/power/instances.tsv \
	  --report $(POWER_SIGNOFF)/report.json --netlist $(POWER_SIGNOFF)/layout/final.v \
	  --liberty $(POWER_LIBERTY) --registers $(POWER_REGISTERS) --vcd $(POWER_VCD) > $(POWER_DIR)/table.rst.part
	mv $(POWER_DIR)/table.rst.part $(POWER_DIR)/table.rst
	@echo "power table in $(POWER_DIR)/table.rst"

# the script on broken inputs, where it must stop
.PHONY: power-table-test
power-table-test:
	POWER_SIGNOFF=$(POWER_SIGNOFF) POWER_REGISTERS=$(POWER_REGISTERS) bash tests/power/bad_inputs.sh $(POWER_DIR)/bad $(POWER_LIBERTY)
