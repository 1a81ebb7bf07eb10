# Extra top-level testbench, built and run in Verilator as sign-off runs it

EXTRA_DIR := build/extra-bench
EXTRA_BIN := $(EXTRA_DIR)/obj/fmd_clear_tb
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
EXTRA_TB := tb/fmd_tb_pkg.sv tb/fmd_tb_host.sv tb/fmd_tb_sink.sv tests/extra/fmd_clear_tb.sv

.PHONY: bench-extra bench-extra-build

bench-extra-build: $(EXTRA_BIN)

$(EXTRA_BIN): $(EXTRA_RTL) $(EXTRA_TB) $(EXTRA_MODELS)
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	mkdir -p $(EXTRA_DIR)
	verilator --binary --timing --assert --timescale 1ns/1ps +define+FUNCTIONAL \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
	  --x-initial unique --x-assign unique --output-groups 3 --output-split-cfuncs 1000 \
	  -j 3 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  --top-module fmd_clear_tb --Mdir $(EXTRA_DIR)/obj -o fmd_clear_tb \
	  $(EXTRA_RTL) $(EXTRA_MODELS) $(EXTRA_TB) > $(EXTRA_DIR)/build.log 2>&1 \
	  || { grep -E '^%Error' $(EXTRA_DIR)/build.log | head -n 20; exit 1; }

# It passes when its last line before the simulator's own report is BENCH PASS and the log
# holds no failure, error or failed assertion.
bench-extra: $(EXTRA_BIN)
	@log=$(EXTRA_DIR)/clear.log; start=$$(date +%s.%N); \
	$(EXTRA_BIN) $(EXTRA_PLUSARGS) +period_ns=$(EXTRA_PERIOD_NS) > $$log 2>&1; status=$$?; \
	seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"); \
	if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] \
	  && ! grep -qE 'BENCH FAIL|%Error|Assertion failed|\$$error' $$log; then \
	  echo "bench-extra: PASS ($$seconds s)"; \
	else \
	  grep -E 'BENCH FAIL|%Error|Assertion' $$log | head -n 5; \
	  echo "bench-extra: FAIL ($$seconds s, log in $$log)"; false; \
	fi
