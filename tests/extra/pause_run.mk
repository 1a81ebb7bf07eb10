# Pauses with samples waiting in the sample FIFO. PAUSE_RUN_RTL_DIR names the RTL under test and
# PAUSE_RUN_OLD_RTL_DIR the release 1.2 RTL, on which the bench must fail.
PAUSE_RUN_RTL_DIR := build/rtl-v12
PAUSE_RUN_OLD_RTL_DIR := build/rtl-1.2
PAUSE_RUN_DIR := build/extra-pause-run
PAUSE_RUN_TB := $(EXTRA_COMMON_TB) tests/extra/fmd_pause_run_tb.sv

# the folder's files, listed by the shell when the rule runs
pause_run_rtl = $(1)/fmd_pkg.sv $$(ls $(1)/*.sv | grep -v '/fmd_pkg.sv$$' | sort)

# pause_run_build DIR RTL_DIR
define pause_run_build
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	@test -f $(2)/fmd.sv || { echo "no fmd.sv in $(2)"; exit 1; }
	rm -rf $(1)/obj && mkdir -p $(1)
	$(EXTRA_BUILD) --top-module fmd_pause_run_tb --Mdir $(1)/obj -o fmd_pause_run_tb \
	  $(call pause_run_rtl,$(2)) $(EXTRA_MODELS) $(EXTRA_PINS) $(PAUSE_RUN_TB) > $(1)/build.log 2>&1 \
	  || { grep -E '^%Error' $(1)/build.log | head -n 20; exit 1; }
endef

.PHONY: bench-pause-run bench-pause-run-test

bench-pause-run: rtl-v12
	$(call pause_run_build,$(PAUSE_RUN_DIR),$(PAUSE_RUN_RTL_DIR))
	@name=bench-pause-run; bin=$(PAUSE_RUN_DIR)/obj/fmd_pause_run_tb; log=$(PAUSE_RUN_DIR)/pause_run.log; args=; \
	$(EXTRA_RUN)

# The release 1.2 RTL drains the FIFO as RUN falls, so the words after the first pause with
# samples waiting must differ from the model's.
bench-pause-run-test: rtl-1.2
	$(call pause_run_build,$(PAUSE_RUN_DIR)-old,$(PAUSE_RUN_OLD_RTL_DIR))
	@name=bench-pause-run-test; bin=$(PAUSE_RUN_DIR)-old/obj/fmd_pause_run_tb; log=$(PAUSE_RUN_DIR)-old/pause_run.log; args=; \
	if ( $(EXTRA_RUN) ) > /dev/null; then echo "bench-pause-run-test: the bench passed on $(PAUSE_RUN_OLD_RTL_DIR)"; exit 1; fi; \
	grep -m 1 -E '^BENCH FAIL .* output stream: word [0-9]+ \(frame [0-9]+\) is 0x[0-9a-f]+, expected 0x[0-9a-f]+$$' $$log \
	  || { echo "bench-pause-run-test: the bench failed, but with no word mismatch (log in $$log)"; exit 1; }; \
	echo "bench-pause-run-test: the bench fails on $(PAUSE_RUN_OLD_RTL_DIR) with words that differ after a pause, as it must"
