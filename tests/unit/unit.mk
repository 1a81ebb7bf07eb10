# Unit benches against the model, each in build/unit/NAME

UNIT_BENCHES := channelizer disc stereo rds control
UNIT_DIR := build/unit

.PHONY: unit unit-faults $(addprefix unit-,$(UNIT_BENCHES))

# every bench runs, one at a time, and any failure fails the target
unit:
	@failed=""; \
	for bench in $(UNIT_BENCHES); do \
	  bash tests/unit/bench.sh $$bench $(UNIT_DIR)/$$bench || failed="$$failed $$bench"; \
	done; \
	if [ -n "$$failed" ]; then echo "unit: FAIL ($$failed )"; exit 1; fi; \
	echo "unit: PASS"

$(addprefix unit-,$(UNIT_BENCHES)): unit-%:
	@bash tests/unit/bench.sh $* $(UNIT_DIR)/$*

# each bench on a copy of the RTL with one fault planted, where it must fail
unit-faults:
	@bash tests/unit/plant_faults.sh $(UNIT_DIR)/faults

# Release 1.2: the benches' port changes stand as a patch, applied to a copy of tests/unit. The
# scripts find the model, the gate model and their own testbenches three folders above their
# own, so the copy is placed as tests/unit in TESTS_V12_DIR, beside links to model/ and sim/. It
# has no rtl/ of its own: every bench is given build/rtl-v12.
TESTS_V12_DIR := build/tests-v12
TESTS_V12_PATCH := eco/tests-v12.patch
# the unit benches' changes for release 2.0's mends, applied after the first
TESTS_V20_PATCH := eco/tests-v20.patch
# and the channelizer bench's model of the discriminator's group_ready, for the fourth RTL patch
TESTS_V22_PATCH := eco/tests-v22.patch
TESTS_V12_UNIT := $(TESTS_V12_DIR)/tests/unit
UNIT_V12_DIR := build/unit-v12

.PHONY: tests-v12 unit-v12 unit-faults-v12
tests-v12: $(TESTS_V12_DIR)/patched

$(TESTS_V12_DIR)/patched: $(filter-out %/__pycache__,$(wildcard tests/unit/* tests/unit/*/*)) $(TESTS_V12_PATCH) $(TESTS_V20_PATCH) $(TESTS_V22_PATCH)
	rm -rf $(TESTS_V12_DIR)
	mkdir -p $(TESTS_V12_DIR)/tests
	cp -r tests/unit $(TESTS_V12_UNIT)
	patch -p1 --no-backup-if-mismatch -d $(TESTS_V12_UNIT) < $(TESTS_V12_PATCH)
	patch -p1 --no-backup-if-mismatch -d $(TESTS_V12_UNIT) < $(TESTS_V20_PATCH)
	patch -p1 --no-backup-if-mismatch -d $(TESTS_V12_UNIT) < $(TESTS_V22_PATCH)
	ln -s $(CURDIR)/model $(CURDIR)/sim $(TESTS_V12_DIR)/
	touch $@

unit-v12: rtl-v12 tests-v12
	@failed=""; \
	for bench in $(UNIT_BENCHES); do \
	  bash $(TESTS_V12_UNIT)/bench.sh $$bench $(UNIT_V12_DIR)/$$bench $(V12_RTL_DIR) || failed="$$failed $$bench"; \
	done; \
	if [ -n "$$failed" ]; then echo "unit-v12: FAIL ($$failed )"; exit 1; fi; \
	echo "unit-v12: PASS"

# the faults of unit-faults, planted in copies of the patched RTL, each run by the patched bench
unit-faults-v12: rtl-v12 tests-v12
	@bash tests/unit/plant_faults.sh $(UNIT_V12_DIR)/faults $(V12_RTL_DIR) $(TESTS_V12_UNIT)
