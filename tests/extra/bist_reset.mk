# bist_rdata through core resets in which one synchronizer releases an edge late. BIST_RESET_RTL_DIR
# names the RTL under test, and bench-bist-reset-test runs the same bench on the RTL before the
# mend of bist_rdata's clock gate (BIST_RESET_OLD_RTL_DIR), where case a must fail.
BIST_RESET_RTL_DIR := build/rtl-v12
BIST_RESET_OLD_RTL_DIR := build/rtl-v20
BIST_RESET_DIR := build/extra-bist-reset
BIST_RESET_OLD_DIR := build/extra-bist-reset-old
BIST_RESET_TB := tests/extra/fmd_bist_reset_tb.sv

# BIST_RESET_BUILD folder rtl: the bench on one RTL folder, its files listed once it exists
BIST_RESET_BUILD = test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }; \
  test -f $$rtl/fmd.sv || { echo "no fmd.sv in $$rtl"; exit 1; }; \
  mkdir -p $$folder; \
  $(EXTRA_BUILD) --top-module fmd_bist_reset_tb --Mdir $$folder/obj -o fmd_bist_reset_tb \
    $$rtl/fmd_pkg.sv $$(ls $$rtl/*.sv | grep -v '/fmd_pkg.sv$$' | sort) $(EXTRA_MODELS) $(EXTRA_PINS) \
    $(BIST_RESET_TB) > $$folder/build.log 2>&1 \
    || { grep -E '^%Error' $$folder/build.log | head -n 20; exit 1; }

.PHONY: bench-bist-reset bench-bist-reset-test

bench-bist-reset: rtl-v12
	@rtl=$(BIST_RESET_RTL_DIR); folder=$(BIST_RESET_DIR); $(BIST_RESET_BUILD)
	@name=bench-bist-reset; bin=$(BIST_RESET_DIR)/obj/fmd_bist_reset_tb; log=$(BIST_RESET_DIR)/bist_reset.log; args=; \
	$(EXTRA_RUN); status=$$?; grep '^case ' $$log; exit $$status

# Before the mend, bist_rdata leaves its reset an edge ahead of the core with its gate still open
# and loads the last memory test word. Case a must fail on that word alone, and cases b and c,
# in which the gate has closed by then, must pass.
bench-bist-reset-test: rtl-v20
	@rtl=$(BIST_RESET_OLD_RTL_DIR); folder=$(BIST_RESET_OLD_DIR); $(BIST_RESET_BUILD)
	@name=bench-bist-reset-test; bin=$(BIST_RESET_OLD_DIR)/obj/fmd_bist_reset_tb; log=$(BIST_RESET_OLD_DIR)/bist_reset.log; \
	args=+verilator+error+limit+1000; \
	if ( $(EXTRA_RUN) ) > /dev/null; then echo "bench-bist-reset-test: the bench passed on $(BIST_RESET_OLD_RTL_DIR)"; exit 1; fi; \
	grep -E '^case [a-c]: (PASS|FAIL)' $$log; \
	status=0; \
	grep -qE '^case a: FAIL .*a word read before the reset at [1-9][0-9]*, another word at 0; out_valid or out_data set at 0; other failures 0\)$$' $$log \
	  || { echo "bench-bist-reset-test: case a did not fail on the stale word alone (log in $$log)"; status=1; }; \
	for item in b c; do \
	  grep -q "^case $$item: PASS" $$log || { echo "bench-bist-reset-test: case $$item did not pass (log in $$log)"; status=1; }; \
	done; \
	[ $$status -eq 0 ] && echo "bench-bist-reset-test: case a fails on the stale word on $(BIST_RESET_OLD_RTL_DIR), as it must"; \
	exit $$status
