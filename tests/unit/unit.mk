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
