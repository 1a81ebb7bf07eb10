# Extra top-level testbenches, built by the simulator as the main one is

EXTRA_PERIOD_NS := 7.3

EXTRA_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
# EXTRA_RTL_DIR can name another copy of the RTL, listed by the names of rtl/*.sv
EXTRA_RTL_DIR := rtl
EXTRA_RTL := $(EXTRA_RTL_DIR)/fmd_pkg.sv \
  $(filter-out $(EXTRA_RTL_DIR)/fmd_pkg.sv,$(patsubst rtl/%,$(EXTRA_RTL_DIR)/%,$(sort $(wildcard rtl/*.sv))))
EXTRA_MODELS := sim/sg13g2_slgcp_1.sv \
  $(EXTRA_SRAM)/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
  $(EXTRA_SRAM)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $(EXTRA_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(EXTRA_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(EXTRA_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(EXTRA_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
EXTRA_COMMON_TB := tb/fmd_tb_pkg.sv tb/fmd_tb_host.sv tb/fmd_tb_sink.sv

# the SRAM enable monitor, bound into every bench built here
EXTRA_PINS := tests/extra/fmd_sram_pins.sv

EXTRA_BUILD := $(BENCH_SIM) --binary --timing --assert --timescale 1ns/1ps +define+FUNCTIONAL \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --x-initial unique --x-assign unique --output-groups 3 --output-split-cfuncs 1000 \
  -j 3 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

# A bench passes when its last line before the SRAM enable monitor's summary and the
# simulator's own report is BENCH PASS, the monitor's summary reads SRAM PINS PASS, and the log
# holds no failure, error or failed assertion. It is called with name, bin and log set, and
# args for the run's plusargs.
EXTRA_RUN = start=$$(date +%s.%N); \
  $$bin $$args +period_ns=$(EXTRA_PERIOD_NS) > $$log 2>&1; status=$$?; \
  seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"); \
  if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | grep -v '^SRAM PINS' | tail -n 1)" = "BENCH PASS" ] \
    && grep -q '^SRAM PINS PASS' $$log \
    && ! grep -qE 'BENCH FAIL|SRAM PINS FAIL|%Error|Assertion failed|\$$error' $$log; then \
    echo "$$name: PASS ($$seconds s; $$(grep '^SRAM PINS PASS' $$log | sed 's/^SRAM PINS PASS: //'))"; \
  else \
    grep -E 'BENCH FAIL|SRAM PINS|%Error|Assertion' $$log | head -n 5; \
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

# The sign-off's testbench, unchanged, with the SRAM enable monitor bound in. PINS_RTL_DIR can
# name a scratch copy of the RTL, built into a PINS_DIR of its own.
PINS_DIR := build/extra-pins
PINS_BIN = $(PINS_DIR)/obj/fmd_tb
PINS_RTL_DIR := rtl
PINS_RTL = $(PINS_RTL_DIR)/fmd_pkg.sv $(filter-out $(PINS_RTL_DIR)/fmd_pkg.sv,$(sort $(wildcard $(PINS_RTL_DIR)/*.sv)))
PINS_TB := $(EXTRA_COMMON_TB) tb/fmd_tb.sv
# the runs of design.json's bench, one a line
PINS_RUNS = python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'

.PHONY: bench-extra bench-extra-build bench-clear bench-pause-coef bench-sram-pins bench-sram-pins-test

bench-extra-build: $(EXTRA_BIN) $(PAUSE_BIN) $(PINS_BIN)

$(EXTRA_BIN): $(EXTRA_RTL) $(EXTRA_TB) $(EXTRA_MODELS) $(EXTRA_PINS)
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	mkdir -p $(EXTRA_DIR)
	$(EXTRA_BUILD) --top-module fmd_clear_tb --Mdir $(EXTRA_DIR)/obj -o fmd_clear_tb \
	  $(EXTRA_RTL) $(EXTRA_MODELS) $(EXTRA_PINS) $(EXTRA_TB) > $(EXTRA_DIR)/build.log 2>&1 \
	  || { grep -E '^%Error' $(EXTRA_DIR)/build.log | head -n 20; exit 1; }

$(PAUSE_BIN): $(PAUSE_RTL) $(PAUSE_TB) $(EXTRA_MODELS) $(EXTRA_PINS)
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	@test -f $(PAUSE_RTL_DIR)/fmd.sv || { echo "no fmd.sv in $(PAUSE_RTL_DIR)"; exit 1; }
	mkdir -p $(PAUSE_DIR)
	$(EXTRA_BUILD) --top-module fmd_pause_coef_tb --Mdir $(PAUSE_DIR)/obj -o fmd_pause_coef_tb \
	  $(PAUSE_RTL) $(EXTRA_MODELS) $(EXTRA_PINS) $(PAUSE_TB) > $(PAUSE_DIR)/build.log 2>&1 \
	  || { grep -E '^%Error' $(PAUSE_DIR)/build.log | head -n 20; exit 1; }

# design.json's bench defines (FUNCTIONAL) are in EXTRA_BUILD already
$(PINS_BIN): $(PINS_RTL) $(PINS_TB) $(EXTRA_MODELS) $(EXTRA_PINS)
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	@test -f $(PINS_RTL_DIR)/fmd.sv || { echo "no fmd.sv in $(PINS_RTL_DIR)"; exit 1; }
	mkdir -p $(PINS_DIR)
	$(EXTRA_BUILD) --top-module fmd_tb --Mdir $(PINS_DIR)/obj -o fmd_tb \
	  $(PINS_RTL) $(EXTRA_MODELS) $(EXTRA_PINS) $(PINS_TB) > $(PINS_DIR)/build.log 2>&1 \
	  || { grep -E '^%Error' $(PINS_DIR)/build.log | head -n 20; exit 1; }

bench-clear: $(EXTRA_BIN)
	@name=bench-clear; bin=$(EXTRA_BIN); log=$(EXTRA_DIR)/clear.log; args=; $(EXTRA_RUN)

bench-pause-coef: $(PAUSE_BIN)
	@name=bench-pause-coef; bin=$(PAUSE_BIN); log=$(PAUSE_DIR)/pause_coef.log; args=; $(EXTRA_RUN)

# every run of the sign-off's testbench with the monitor, each run even when another fails
bench-sram-pins: $(PINS_BIN)
	@runs=$$($(PINS_RUNS)) || exit 1; [ -n "$$runs" ] || { echo "no runs in design.json"; exit 1; }; \
	status=0; count=$$(echo "$$runs" | wc -l); \
	for index in $$(seq 1 $$count); do \
	  args=$$(echo "$$runs" | sed -n "$${index}p"); run=$$(echo $$args | sed 's/^+//; s/ +/,/g; s#/#_#g'); \
	  name="bench-sram-pins $$run"; bin=$(PINS_BIN); log=$(PINS_DIR)/$$run.log; \
	  ( $(EXTRA_RUN) ) || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "bench-sram-pins: PASS ($$count runs)"; else echo "bench-sram-pins: FAIL"; fi; \
	exit $$status

# The monitor must fail on a scratch copy of the RTL whose single-port wrappers raise REN and
# WEN without MEN at a memory test entry and pass the memory test's BIST_WEN and BIST_REN to
# every macro, as before the change to the wrappers' enables; the bist run meets both.
PINS_FAULT_DIR := build/extra-pins-fault
bench-sram-pins-test:
	rm -rf $(PINS_FAULT_DIR) && mkdir -p $(PINS_FAULT_DIR)/rtl && cp rtl/*.sv $(PINS_FAULT_DIR)/rtl/
	sed -i -e 's/^\(    wen_q <= write\) & ~mem_hold;/\1;/' -e 's/^\(    ren_q <= req & ~we\) & ~mem_hold;/\1;/' \
	  -e 's/^\(    bist_[wr]en_q <= \)bist_hit & /\1/' $(PINS_FAULT_DIR)/rtl/fmd_sram_1p.sv
	@test $$(diff rtl/fmd_sram_1p.sv $(PINS_FAULT_DIR)/rtl/fmd_sram_1p.sv | grep -c '^>') -eq 4 \
	  || { echo "bench-sram-pins-test: the fault was not planted (fmd_sram_1p.sv changed?)"; exit 1; }
	$(MAKE) --no-print-directory $(PINS_FAULT_DIR)/obj/fmd_tb PINS_DIR=$(PINS_FAULT_DIR) PINS_RTL_DIR=$(PINS_FAULT_DIR)/rtl
	@name=bench-sram-pins-test; bin=$(PINS_FAULT_DIR)/obj/fmd_tb; log=$(PINS_FAULT_DIR)/bist.log; args=+test=bist; \
	if ( $(EXTRA_RUN) ) > /dev/null; then echo "bench-sram-pins-test: the monitor passed a planted fault"; exit 1; fi; \
	grep '^SRAM PINS FAIL:' $$log; \
	grep -qE '^SRAM PINS FAIL: .*, [1-9][0-9]* enables without MEN, [1-9][0-9]* memory test enables without BIST_MEN' $$log \
	  || { echo "bench-sram-pins-test: the monitor missed one of the two planted faults"; exit 1; }; \
	echo "bench-sram-pins-test: the monitor fails on the planted faults, as it must"

# The memory test entry at a group start must fail on a scratch copy of the RTL in which the
# clear does not reach the discriminator's lead counter (the change of sign-off mutant 3 of run
# 040): the counter starts a burst in the hold, and the binning buffer's assertion that samples
# are read only while a group runs fails.
CLEAR_FAULT_DIR := build/extra-clear-fault
# the copy's files, listed by the shell once the copy exists
CLEAR_FAULT_RTL = $(CLEAR_FAULT_DIR)/rtl/fmd_pkg.sv $$(ls $(CLEAR_FAULT_DIR)/rtl/*.sv | grep -v '/fmd_pkg.sv$$' | sort)
.PHONY: bench-clear-test
bench-clear-test:
	rm -rf $(CLEAR_FAULT_DIR) && mkdir -p $(CLEAR_FAULT_DIR)/rtl && cp rtl/*.sv $(CLEAR_FAULT_DIR)/rtl/
	awk '/end else if \(dp_clear\) begin/ && !done { print; getline; \
	  if ($$0 ~ /^ *lead_q <= 2.d0;$$/) { print "      lead_q <= start ? 2'"'"'d3 : (lead_q != 2'"'"'d0) ? lead_q - 2'"'"'d1 : lead_q;"; done = 1; next } } \
	  { print }' rtl/fmd_disc.sv > $(CLEAR_FAULT_DIR)/rtl/fmd_disc.sv
	@test $$(diff rtl/fmd_disc.sv $(CLEAR_FAULT_DIR)/rtl/fmd_disc.sv | grep -c '^>') -eq 1 \
	  || { echo "bench-clear-test: the fault was not planted (fmd_disc.sv changed?)"; exit 1; }
	diff rtl/fmd_disc.sv $(CLEAR_FAULT_DIR)/rtl/fmd_disc.sv || true
	$(EXTRA_BUILD) --top-module fmd_clear_tb --Mdir $(CLEAR_FAULT_DIR)/obj -o fmd_clear_tb \
	  $(CLEAR_FAULT_RTL) $(EXTRA_MODELS) $(EXTRA_PINS) $(EXTRA_TB) > $(CLEAR_FAULT_DIR)/build.log 2>&1 \
	  || { grep -E '^%Error' $(CLEAR_FAULT_DIR)/build.log | head -n 20; exit 1; }
	@name=bench-clear-test; bin=$(CLEAR_FAULT_DIR)/obj/fmd_clear_tb; log=$(CLEAR_FAULT_DIR)/clear.log; args=; \
	if ( $(EXTRA_RUN) ) > /dev/null; then echo "bench-clear-test: the bench passed the planted fault"; exit 1; fi; \
	grep -m 1 'fmd_binbuf.sv.*Assertion failed' $$log \
	  || { echo "bench-clear-test: the bench failed, but not on the binning buffer's assertion (log in $$log)"; exit 1; }; \
	echo "bench-clear-test: the bench fails on the planted fault, as it must"

# all three benches, each run even when another fails
bench-extra: $(EXTRA_BIN) $(PAUSE_BIN) $(PINS_BIN)
	@status=0; \
	name=bench-clear; bin=$(EXTRA_BIN); log=$(EXTRA_DIR)/clear.log; args=; ( $(EXTRA_RUN) ) || status=1; \
	name=bench-pause-coef; bin=$(PAUSE_BIN); log=$(PAUSE_DIR)/pause_coef.log; args=; ( $(EXTRA_RUN) ) || status=1; \
	$(MAKE) --no-print-directory bench-sram-pins || status=1; \
	if [ $$status -eq 0 ]; then echo "bench-extra: PASS"; else echo "bench-extra: FAIL"; fi; \
	exit $$status

# Release 1.2: the output hold monitor (tests/extra/fmd_out_hold.sv) is bound in beside the SRAM
# enable monitor, and a run passes as with EXTRA_RUN and with the summary OUT HOLD PASS.
EXTRA_HOLD := tests/extra/fmd_out_hold.sv
HOLD_RUN = start=$$(date +%s.%N); \
  $$bin $$args +period_ns=$(EXTRA_PERIOD_NS) > $$log 2>&1; status=$$?; \
  seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"); \
  if [ $$status -eq 0 ] && [ "$$(grep -vE '^(- |SRAM PINS|OUT HOLD)' $$log | tail -n 1)" = "BENCH PASS" ] \
    && grep -q '^SRAM PINS PASS' $$log && grep -q '^OUT HOLD PASS' $$log \
    && ! grep -qE 'BENCH FAIL|SRAM PINS FAIL|OUT HOLD FAIL|%Error|Assertion failed|\$$error' $$log; then \
    echo "$$name: PASS ($$seconds s; $$(grep '^OUT HOLD PASS' $$log | sed 's/^OUT HOLD PASS: //'))"; \
  else \
    grep -E 'BENCH FAIL|SRAM PINS FAIL|OUT HOLD|%Error|Assertion' $$log | head -n 5; \
    echo "$$name: FAIL ($$seconds s, log in $$log)"; false; \
  fi

# Memory test entered in loads of the output port, with both monitors. HOLD_RTL_DIR names the
# RTL, built into a HOLD_DIR of its own.
HOLD_RTL_DIR := rtl
HOLD_DIR := build/out-hold-test
HOLD_BIN := $(HOLD_DIR)/obj/fmd_out_hold_tb
HOLD_RTL := $(HOLD_RTL_DIR)/fmd_pkg.sv \
  $(filter-out $(HOLD_RTL_DIR)/fmd_pkg.sv,$(patsubst rtl/%,$(HOLD_RTL_DIR)/%,$(sort $(wildcard rtl/*.sv))))
HOLD_TB := $(EXTRA_COMMON_TB) tests/extra/fmd_out_hold_tb.sv

$(HOLD_BIN): $(HOLD_RTL) $(HOLD_TB) $(EXTRA_MODELS) $(EXTRA_PINS) $(EXTRA_HOLD)
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	mkdir -p $(HOLD_DIR)
	$(EXTRA_BUILD) --top-module fmd_out_hold_tb --Mdir $(HOLD_DIR)/obj -o fmd_out_hold_tb \
	  $(HOLD_RTL) $(EXTRA_MODELS) $(EXTRA_PINS) $(EXTRA_HOLD) $(HOLD_TB) > $(HOLD_DIR)/build.log 2>&1 \
	  || { grep -E '^%Error' $(HOLD_DIR)/build.log | head -n 20; exit 1; }

# out-hold runs that bench and every run of the sign-off's testbench but rds on the patched RTL,
# each with both monitors. The rds run, minutes long, has the monitor in bench-extra-v12.
OUT_HOLD_DIR := build/out-hold
OUT_HOLD_MONITORS := $(EXTRA_PINS) $(EXTRA_HOLD)

.PHONY: out-hold out-hold-test
out-hold: rtl-v12
	@test -n "$(BENCH_RUNS)" || { echo "out-hold: no runs in BENCH_RUNS (tb/bench.mk)"; exit 1; }
	@$(MAKE) --no-print-directory $(OUT_HOLD_DIR)/obj/fmd_out_hold_tb HOLD_DIR=$(OUT_HOLD_DIR) HOLD_RTL_DIR=$(V12_RTL_DIR)
	@$(MAKE) --no-print-directory $(OUT_HOLD_DIR)/bench/obj/fmd_tb PINS_DIR=$(OUT_HOLD_DIR)/bench PINS_RTL_DIR=$(V12_RTL_DIR) \
	  EXTRA_PINS="$(OUT_HOLD_MONITORS)"
	@status=0; \
	name=out-hold; bin=$(OUT_HOLD_DIR)/obj/fmd_out_hold_tb; log=$(OUT_HOLD_DIR)/out_hold.log; args=; \
	( $(HOLD_RUN) ) || status=1; \
	for run in $(BENCH_RUNS); do \
	  name="out-hold $$run"; bin=$(OUT_HOLD_DIR)/bench/obj/fmd_tb; log=$(OUT_HOLD_DIR)/bench/$$run.log; args=+test=$$run; \
	  ( $(HOLD_RUN) ) || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "out-hold: PASS"; else echo "out-hold: FAIL"; fi; \
	exit $$status

# In release 1.1 the port takes the next word in a load that meets a memory test entry, while
# out_valid falls, so the bench must fail on rtl/ with the hold monitor's message. The run goes on
# past the first $error, and the monitor must count one change for each of the bench's entries.
out-hold-test: $(HOLD_BIN)
	@name=out-hold-test; bin=$(HOLD_BIN); log=$(HOLD_DIR)/out_hold.log; args=+verilator+error+limit+100; \
	if ( $(HOLD_RUN) ) > /dev/null; then echo "out-hold-test: the bench passed on the 1.1 RTL"; exit 1; fi; \
	grep -m 1 'OUT HOLD FAIL' $$log \
	  || { echo "out-hold-test: the bench failed, but not on the hold monitor (log in $$log)"; exit 1; }; \
	entries=$$(sed -n 's/^memory test entries in output port loads: \([0-9]*\) with out_ready high, \([0-9]*\) with out_ready low,.*/\1 + \2/p' $$log); \
	changes=$$(sed -n 's/^OUT HOLD FAIL: .*, \([0-9]*\) changes of out_data with out_valid low$$/\1/p' $$log); \
	[ -n "$$entries" ] && [ -n "$$changes" ] && [ $$(($$entries)) -gt 0 ] && [ $$(($$entries)) -eq "$$changes" ] \
	  || { echo "out-hold-test: $$changes changes seen for the entries ($$entries) in loads (log in $$log)"; exit 1; }; \
	echo "out-hold-test: the hold monitor fails on the 1.1 RTL at all $$changes memory test entries in loads, as it must"

# The three extra benches on the patched RTL with both monitors, built in build/extra-v12
EXTRA_V12_DIR := build/extra-v12

.PHONY: bench-extra-v12
bench-extra-v12: rtl-v12
	@$(MAKE) --no-print-directory $(EXTRA_V12_DIR)/clear/obj/fmd_clear_tb $(EXTRA_V12_DIR)/pause/obj/fmd_pause_coef_tb \
	  $(EXTRA_V12_DIR)/pins/obj/fmd_tb EXTRA_DIR=$(EXTRA_V12_DIR)/clear PAUSE_DIR=$(EXTRA_V12_DIR)/pause \
	  PINS_DIR=$(EXTRA_V12_DIR)/pins EXTRA_RTL_DIR=$(V12_RTL_DIR) PAUSE_RTL_DIR=$(V12_RTL_DIR) PINS_RTL_DIR=$(V12_RTL_DIR) \
	  EXTRA_PINS="$(OUT_HOLD_MONITORS)"
	@runs=$$($(PINS_RUNS)) || exit 1; [ -n "$$runs" ] || { echo "no runs in design.json"; exit 1; }; \
	status=0; count=$$(echo "$$runs" | wc -l); \
	name=bench-clear; bin=$(EXTRA_V12_DIR)/clear/obj/fmd_clear_tb; log=$(EXTRA_V12_DIR)/clear/clear.log; args=; \
	( $(HOLD_RUN) ) || status=1; \
	name=bench-pause-coef; bin=$(EXTRA_V12_DIR)/pause/obj/fmd_pause_coef_tb; log=$(EXTRA_V12_DIR)/pause/pause_coef.log; args=; \
	( $(HOLD_RUN) ) || status=1; \
	for index in $$(seq 1 $$count); do \
	  args=$$(echo "$$runs" | sed -n "$${index}p"); run=$$(echo $$args | sed 's/^+//; s/ +/,/g; s#/#_#g'); \
	  name="bench-sram-pins $$run"; bin=$(EXTRA_V12_DIR)/pins/obj/fmd_tb; log=$(EXTRA_V12_DIR)/pins/$$run.log; \
	  ( $(HOLD_RUN) ) || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "bench-extra-v12: PASS ($$count runs of the sign-off's testbench)"; \
	else echo "bench-extra-v12: FAIL"; fi; \
	exit $$status

# Release 2.0's mends of the 1.2 RTL: a pause with samples waiting, and the register port
# against resets, each with a test that must fail on the 1.2 RTL as released
include tests/extra/pause_run.mk
include tests/extra/regs_reset.mk
include tests/extra/ack_reset.mk
