# Extra top-level testbenches, built by the simulator as the main one is

EXTRA_PERIOD_NS := 7.3

EXTRA_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
EXTRA_RTL := rtl/fmd_pkg.sv $(filter-out rtl/fmd_pkg.sv,$(sort $(wildcard rtl/*.sv)))
EXTRA_MODELS := sim/sg13g2_slgcp_1.sv \
  $(EXTRA_SRAM)/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
  $(EXTRA_SRAM)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $(EXTRA_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(EXTRA_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(EXTRA_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(EXTRA_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
EXTRA_COMMON_TB := tb/fmd_tb_pkg.sv tb/fmd_tb_host.sv tb/fmd_tb_sink.sv

EXTRA_BUILD := $(BENCH_SIM) --binary --timing --assert --timescale 1ns/1ps +define+FUNCTIONAL \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --x-initial unique --x-assign unique --output-groups 3 --output-split-cfuncs 1000 \
  -j 3 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

# A bench passes when its last line before the simulator's own report is BENCH PASS and the log
# holds no failure, error or failed assertion. It is called with name, bin and log set.
EXTRA_RUN = start=$$(date +%s.%N); \
  $$bin $(EXTRA_PLUSARGS) +period_ns=$(EXTRA_PERIOD_NS) > $$log 2>&1; status=$$?; \
  seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"); \
  if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] \
    && ! grep -qE 'BENCH FAIL|%Error|Assertion failed|\$$error' $$log; then \
    echo "$$name: PASS ($$seconds s)"; \
  else \
    grep -E 'BENCH FAIL|%Error|Assertion' $$log | head -n 5; \
    echo "$$name: FAIL ($$seconds s, log in $$log)"; false; \
  fi

# memory test entered in a burst, paused and running
EXTRA_DIR := build/extra-bench
EXTRA_BIN := $(EXTRA_DIR)/obj/fmd_clear_tb
EXTRA_TB := $(EXTRA_COMMON_TB) tests/extra/fmd_clear_tb.sv

# Coefficient accesses in pauses. PAUSE_RTL_DIR can name a scratch copy of the RTL, built into
# a PAUSE_DIR of its own.
PAUSE_DIR := build/extra-pause
PAUSE_BIN := $(PAUSE_DIR)/obj/fmd_pause_coef_tb
PAUSE_RTL_DIR := rtl
PAUSE_RTL := $(PAUSE_RTL_DIR)/fmd_pkg.sv $(filter-out $(PAUSE_RTL_DIR)/fmd_pkg.sv,$(sort $(wildcard $(PAUSE_RTL_DIR)/*.sv)))
PAUSE_TB := $(EXTRA_COMMON_TB) tests/extra/fmd_pause_coef_tb.sv

.PHONY: bench-extra bench-extra-build bench-clear bench-pause-coef

bench-extra-build: $(EXTRA_BIN) $(PAUSE_BIN)

$(EXTRA_BIN): $(EXTRA_RTL) $(EXTRA_TB) $(EXTRA_MODELS)
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	mkdir -p $(EXTRA_DIR)
	$(EXTRA_BUILD) --top-module fmd_clear_tb --Mdir $(EXTRA_DIR)/obj -o fmd_clear_tb \
	  $(EXTRA_RTL) $(EXTRA_MODELS) $(EXTRA_TB) > $(EXTRA_DIR)/build.log 2>&1 \
	  || { grep -E '^%Error' $(EXTRA_DIR)/build.log | head -n 20; exit 1; }

$(PAUSE_BIN): $(PAUSE_RTL) $(PAUSE_TB) $(EXTRA_MODELS)
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	@test -f $(PAUSE_RTL_DIR)/fmd.sv || { echo "no fmd.sv in $(PAUSE_RTL_DIR)"; exit 1; }
	mkdir -p $(PAUSE_DIR)
	$(EXTRA_BUILD) --top-module fmd_pause_coef_tb --Mdir $(PAUSE_DIR)/obj -o fmd_pause_coef_tb \
	  $(PAUSE_RTL) $(EXTRA_MODELS) $(PAUSE_TB) > $(PAUSE_DIR)/build.log 2>&1 \
	  || { grep -E '^%Error' $(PAUSE_DIR)/build.log | head -n 20; exit 1; }

bench-clear: $(EXTRA_BIN)
	@name=bench-clear; bin=$(EXTRA_BIN); log=$(EXTRA_DIR)/clear.log; $(EXTRA_RUN)

bench-pause-coef: $(PAUSE_BIN)
	@name=bench-pause-coef; bin=$(PAUSE_BIN); log=$(PAUSE_DIR)/pause_coef.log; $(EXTRA_RUN)

# both benches, each run even when the other fails
bench-extra: $(EXTRA_BIN) $(PAUSE_BIN)
	@status=0; \
	name=bench-clear; bin=$(EXTRA_BIN); log=$(EXTRA_DIR)/clear.log; ( $(EXTRA_RUN) ) || status=1; \
	name=bench-pause-coef; bin=$(PAUSE_BIN); log=$(PAUSE_DIR)/pause_coef.log; ( $(EXTRA_RUN) ) || status=1; \
	if [ $$status -eq 0 ]; then echo "bench-extra: PASS"; else echo "bench-extra: FAIL"; fi; \
	exit $$status
