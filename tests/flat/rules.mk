# Flat timing of the routed design, both levels together
FLAT_INPUTS := $(foreach level,gacrux_ec ec_pair,$(BUILD)/$(level)/final.v $(BUILD)/$(level)/final.spef)
.PHONY: flat-timing flat-timing-bad
flat-timing: $(FLAT_INPUTS)
	BUILD=$(BUILD) tests/flat/run.sh
flat-timing-bad: $(FLAT_INPUTS)
	BUILD=$(BUILD) tests/flat/run_bad.sh
