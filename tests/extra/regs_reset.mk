# Register port accesses that meet a core or register port reset. REGS_RESET_RTL_DIR names the
# RTL under test, and bench-regs-reset-test runs the same bench on the RTL before the port's
# reset changes (REGS_RESET_OLD_RTL_DIR), where each of its cases must fail.
REGS_RESET_RTL_DIR := build/rtl-v12
REGS_RESET_OLD_RTL_DIR := build/rtl-1.2
REGS_RESET_DIR := build/extra-regs-reset
REGS_RESET_OLD_DIR := build/extra-regs-reset-old
REGS_RESET_TB := tests/extra/fmd_regs_reset_tb.sv
REGS_RESET_CASES := 2 3 4a 4b

# REGS_RESET_BUILD folder rtl: the bench on one RTL folder, its files listed once it exists
REGS_RESET_BUILD = test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }; \
  test -f $$rtl/fmd.sv || { echo "no fmd.sv in $$rtl"; exit 1; }; \
  mkdir -p $$folder; \
  $(EXTRA_BUILD) --top-module fmd_regs_reset_tb --Mdir $$folder/obj -o fmd_regs_reset_tb \
    $$rtl/fmd_pkg.sv $$(ls $$rtl/*.sv | grep -v '/fmd_pkg.sv$$' | sort) $(EXTRA_MODELS) $(EXTRA_PINS) \
    $(REGS_RESET_TB) > $$folder/build.log 2>&1 \
    || { grep -E '^%Error' $$folder/build.log | head -n 20; exit 1; }

.PHONY: bench-regs-reset bench-regs-reset-test

bench-regs-reset: rtl-v12
	@rtl=$(REGS_RESET_RTL_DIR); folder=$(REGS_RESET_DIR); $(REGS_RESET_BUILD)
	@name=bench-regs-reset; bin=$(REGS_RESET_DIR)/obj/fmd_regs_reset_tb; log=$(REGS_RESET_DIR)/regs_reset.log; args=; \
	$(EXTRA_RUN); status=$$?; grep '^case ' $$log; exit $$status

# Every case must report its own failure on the older RTL.
bench-regs-reset-test: rtl-1.2
	@rtl=$(REGS_RESET_OLD_RTL_DIR); folder=$(REGS_RESET_OLD_DIR); $(REGS_RESET_BUILD)
	@name=bench-regs-reset-test; bin=$(REGS_RESET_OLD_DIR)/obj/fmd_regs_reset_tb; log=$(REGS_RESET_OLD_DIR)/regs_reset.log; \
	args=+verilator+error+limit+1000; \
	if ( $(EXTRA_RUN) ) > /dev/null; then echo "bench-regs-reset-test: the bench passed on $(REGS_RESET_OLD_RTL_DIR)"; exit 1; fi; \
	grep -E '^case [0-9a-z]+: (PASS|FAIL)' $$log; \
	status=0; for item in $(REGS_RESET_CASES); do \
	  grep -q "^case $$item: FAIL" $$log || { echo "bench-regs-reset-test: case $$item did not fail (log in $$log)"; status=1; }; \
	done; \
	[ $$status -eq 0 ] && echo "bench-regs-reset-test: every case fails on $(REGS_RESET_OLD_RTL_DIR), as it must"; \
	exit $$status
