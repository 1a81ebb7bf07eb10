# Register writes acknowledged in a core reset of 200 ns, with the host holding reg_req as long
# as step 4 of the handshake allows. bench-ack-reset-test runs the same bench on a scratch copy
# of the RTL in which the port's request flop never sets (the change of sign-off mutant 24),
# where writes acknowledged in the reset must be done again after it.
ACK_RESET_RTL_DIR := build/rtl-v12
ACK_RESET_DIR := build/extra-ack-reset
ACK_RESET_FAULT_DIR := build/extra-ack-reset-fault
ACK_RESET_TB := tests/extra/fmd_ack_reset_tb.sv

# ACK_RESET_BUILD folder rtl: the bench on one RTL folder, its files listed once it exists
ACK_RESET_BUILD = test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }; \
  test -f $$rtl/fmd.sv || { echo "no fmd.sv in $$rtl"; exit 1; }; \
  mkdir -p $$folder; \
  $(EXTRA_BUILD) --top-module fmd_ack_reset_tb --Mdir $$folder/obj -o fmd_ack_reset_tb \
    $$rtl/fmd_pkg.sv $$(ls $$rtl/*.sv | grep -v '/fmd_pkg.sv$$' | sort) $(EXTRA_MODELS) $(EXTRA_PINS) \
    $(ACK_RESET_TB) > $$folder/build.log 2>&1 \
    || { grep -E '^%Error' $$folder/build.log | head -n 20; exit 1; }

.PHONY: bench-ack-reset bench-ack-reset-test

bench-ack-reset: rtl-v12
	@rtl=$(ACK_RESET_RTL_DIR); folder=$(ACK_RESET_DIR); $(ACK_RESET_BUILD)
	@name=bench-ack-reset; bin=$(ACK_RESET_DIR)/obj/fmd_ack_reset_tb; log=$(ACK_RESET_DIR)/ack_reset.log; args=; \
	$(EXTRA_RUN); status=$$?; grep '^writes' $$log; exit $$status

# The copy is checked to differ from the RTL in that one line before it is built, and the run
# must fail on writes done again after the reset and on nothing else.
bench-ack-reset-test: rtl-v12
	rm -rf $(ACK_RESET_FAULT_DIR)/rtl && mkdir -p $(ACK_RESET_FAULT_DIR)/rtl && cp $(ACK_RESET_RTL_DIR)/*.sv $(ACK_RESET_FAULT_DIR)/rtl/
	sed -i 's/request <= reg_req & (request | ~reg_ack);/request <= reg_req \& request;/' $(ACK_RESET_FAULT_DIR)/rtl/fmd_regs_host.sv
	@test $$(diff $(ACK_RESET_RTL_DIR)/fmd_regs_host.sv $(ACK_RESET_FAULT_DIR)/rtl/fmd_regs_host.sv | grep -c '^>') -eq 1 \
	  || { echo "bench-ack-reset-test: the fault was not planted (fmd_regs_host.sv changed?)"; exit 1; }
	diff $(ACK_RESET_RTL_DIR)/fmd_regs_host.sv $(ACK_RESET_FAULT_DIR)/rtl/fmd_regs_host.sv || true
	@rtl=$(ACK_RESET_FAULT_DIR)/rtl; folder=$(ACK_RESET_FAULT_DIR); $(ACK_RESET_BUILD)
	@name=bench-ack-reset-test; bin=$(ACK_RESET_FAULT_DIR)/obj/fmd_ack_reset_tb; log=$(ACK_RESET_FAULT_DIR)/ack_reset.log; args=; \
	if ( $(EXTRA_RUN) ) > /dev/null; then echo "bench-ack-reset-test: the bench passed the planted fault"; exit 1; fi; \
	grep '^writes' $$log; \
	errors=$$(sed -nE 's/^writes: [0-9]+, [0-9]+ acknowledged inside the core reset, ([0-9]+) errors$$/\1/p' $$log); \
	again=$$(grep -c 'done again after the release' $$log); \
	[ -n "$$errors" ] && [ "$$errors" -gt 0 ] && [ "$$again" -eq "$$(( errors < 10 ? errors : 10 ))" ] \
	  && ! grep -qE 'SRAM PINS FAIL|%Error|Assertion failed' $$log \
	  || { echo "bench-ack-reset-test: the bench failed, but not on writes done again alone (log in $$log)"; exit 1; }; \
	echo "bench-ack-reset-test: the bench fails on the planted fault, $$errors writes done again after the reset, as it must"
