# Top-level testbench, built by the simulator with the options that sign-off gives Verilator

# BENCH_RTL_DIR and BENCH_DIR can name another copy of the RTL and a build folder of its own.
# The list takes the names of rtl/*.sv, so the copy need not exist before make has made it.
BENCH_RTL_DIR := rtl
BENCH_DIR := build/bench
BENCH_BIN := $(BENCH_DIR)/obj/fmd_tb
BENCH_PERIOD_NS := 7.3
BENCH_RUNS := workload reset_core reset_fe reset_reg backpressure coef_run bist collisions pause state

BENCH_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_RTL := $(BENCH_RTL_DIR)/fmd_pkg.sv \
  $(filter-out $(BENCH_RTL_DIR)/fmd_pkg.sv,$(patsubst rtl/%,$(BENCH_RTL_DIR)/%,$(sort $(wildcard rtl/*.sv))))
BENCH_MODELS := sim/sg13g2_slgcp_1.sv \
  $(BENCH_SRAM)/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
  $(BENCH_SRAM)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $(BENCH_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(BENCH_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(BENCH_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(BENCH_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
BENCH_TB := tb/fmd_tb_pkg.sv tb/fmd_tb_host.sv tb/fmd_tb_sink.sv tb/fmd_tb.sv

.PHONY: bench bench-build

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_TB) $(BENCH_MODELS)
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	mkdir -p $(BENCH_DIR)
	$(BENCH_SIM) --binary --timing --assert --timescale 1ns/1ps +define+FUNCTIONAL \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
	  --x-initial unique --x-assign unique --output-groups 3 --output-split-cfuncs 1000 \
	  -j 3 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  --top-module fmd_tb --Mdir $(BENCH_DIR)/obj -o fmd_tb \
	  $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) > $(BENCH_DIR)/build.log 2>&1 \
	  || { grep -E '^%Error' $(BENCH_DIR)/build.log | head -n 20; exit 1; }

# One run, named by the shell variable run. It passes when its last line before the simulator's
# own report is BENCH PASS and the log holds no failure, error or failed assertion.
BENCH_RUN = log=$(BENCH_DIR)/$$run.log; start=$$(date +%s.%N); \
  $(BENCH_BIN) +test=$$run $(BENCH_PLUSARGS) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; status=$$?; \
  seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"); \
  if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] \
    && ! grep -qE 'BENCH FAIL|%Error|Assertion failed|\$$error' $$log; then \
    echo "bench $$run: PASS ($$seconds s)"; grep '^FIGURE' $$log; true; \
  else \
    grep -E 'BENCH FAIL|%Error|Assertion' $$log | head -n 5; \
    echo "bench $$run: FAIL ($$seconds s, log in $$log)"; false; \
  fi

bench-%: $(BENCH_BIN)
	@run=$*; $(BENCH_RUN)

bench: $(BENCH_BIN)
	@failed=""; \
	for run in $(BENCH_RUNS); do ( $(BENCH_RUN) ) || failed="$$failed $$run"; done; \
	$(MAKE) --no-print-directory bench-rds || failed="$$failed rds"; \
	if [ -n "$$failed" ]; then echo "bench: FAIL ($$failed )"; exit 1; fi; \
	echo "bench: PASS"

# The rds run feeds 67 ms of signal from its own case, which the model writes into tests/rds
# (python3 model/make_rds_case.py; --check compares). It is in design.json's list with that case.
BENCH_RDS_CASES := tests/rds

.PHONY: bench-rds
bench-rds: BENCH_PLUSARGS = +cases=$(BENCH_RDS_CASES)
bench-rds: $(BENCH_BIN) $(BENCH_RDS_CASES)/rds.count.hex
	@run=rds; $(BENCH_RUN)

# Front-end rate bound (doc/interface.rst, Front-end interface). The testbench's workload run with
# clk_core 4% slower than 7.3 ns sees the front end's 12.8 MS/s at 4% above its nominal ratio to
# the core, the bound that the specification sets. bench-rate requires the run to pass there;
# bench-rate-test runs it 5% over, past the bound, where it must fail on the discriminator's
# assertion that a station group never starts while the last one runs (rtl/fmd_disc.sv).
BENCH_RATE_PERIOD_NS := 7.592
BENCH_RATE_OVER_NS := 7.665
BENCH_RATE_RUN = log=$(BENCH_DIR)/rate-$$period.log; \
  $(BENCH_BIN) +test=workload +period_ns=$$period > $$log 2>&1; status=$$?; \
  if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] \
    && ! grep -qE 'BENCH FAIL|%Error|Assertion failed|\$$error' $$log; then result=pass; else result=fail; fi

.PHONY: bench-rate bench-rate-test
bench-rate: $(BENCH_BIN)
	@period=$(BENCH_RATE_PERIOD_NS); $(BENCH_RATE_RUN); \
	if [ $$result = pass ]; then \
	  echo "bench-rate: workload passes with clk_core at $$period ns, the front end 4% over its nominal rate"; \
	  grep '^FIGURE' $$log; \
	else \
	  grep -E 'BENCH FAIL|%Error|Assertion' $$log | head -n 5; \
	  echo "bench-rate: FAIL, workload with clk_core at $$period ns (log in $$log)"; exit 1; \
	fi

bench-rate-test: $(BENCH_BIN)
	@period=$(BENCH_RATE_OVER_NS); $(BENCH_RATE_RUN); \
	if [ $$result = pass ]; then \
	  echo "bench-rate-test: workload passed with clk_core at $$period ns, past the bound"; exit 1; \
	fi; \
	grep -qE 'fmd_disc.sv:[0-9]+: Assertion failed' $$log \
	  || { echo "bench-rate-test: the run failed, but not on the discriminator's group assertion (log in $$log)"; exit 1; }; \
	echo "bench-rate-test: workload fails with clk_core at $$period ns, 5% past the nominal ratio, as it must"

# Release 1.2: every run of `make bench` on the patched RTL, built in a folder of its own
BENCH_V12_DIR := build/bench-v12

.PHONY: bench-v12
bench-v12: rtl-v12
	@$(MAKE) --no-print-directory bench BENCH_RTL_DIR=$(V12_RTL_DIR) BENCH_DIR=$(BENCH_V12_DIR)

# The rate bound on release 2.0's RTL: bench-rate-v12 runs bench-rate on it. In that RTL a block
# that ends before the running group is ready waits for it, so past the bound the delays add up
# only slowly and the workload run need not fail 5% over. bench-rate-v12-test instead runs the
# workload at the bound on the RTL of the third patch (build/rtl-v21), whose blocks wait for the
# whole group, where it must fail on a group assertion of the discriminator or the bin buffer.
BENCH_V21_DIR := build/bench-v21

.PHONY: bench-rate-v12 bench-rate-v12-test bench-rate-fails
bench-rate-v12: rtl-v12
	@$(MAKE) --no-print-directory bench-rate BENCH_RTL_DIR=$(V12_RTL_DIR) BENCH_DIR=$(BENCH_V12_DIR)

bench-rate-v12-test: rtl-v21
	@$(MAKE) --no-print-directory bench-rate-fails BENCH_RTL_DIR=$(V21_RELEASE_RTL_DIR) BENCH_DIR=$(BENCH_V21_DIR)

bench-rate-fails: $(BENCH_BIN)
	@period=$(BENCH_RATE_PERIOD_NS); $(BENCH_RATE_RUN); \
	if [ $$result = pass ]; then \
	  echo "bench-rate-v12-test: workload passed on $(BENCH_RTL_DIR) with clk_core at $$period ns"; exit 1; \
	fi; \
	grep -qE 'fmd_(disc|binbuf).sv:[0-9]+: Assertion failed' $$log \
	  || { echo "bench-rate-v12-test: the run failed, but not on a group assertion (log in $$log)"; exit 1; }; \
	echo "bench-rate-v12-test: workload fails on $(BENCH_RTL_DIR) at the bound, clk_core at $$period ns, on $$(grep -m 1 -oE 'fmd_(disc|binbuf).sv:[0-9]+' $$log), as it must"

