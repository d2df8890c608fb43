# Flat timing of the routed design, both levels together
FLAT_INPUTS := $(foreach level,gacrux_ec ec_pair,$(BUILD)/$(level)/final.v $(BUILD)/$(level)/final.spef)
.PHONY: flat-timing flat-timing-bad flat-arrivals
flat-timing: $(FLAT_INPUTS)
	BUILD=$(BUILD) tests/flat/run.sh
flat-timing-bad: $(FLAT_INPUTS)
	BUILD=$(BUILD) tests/flat/run_bad.sh

# Report flat clock arrival by register group, functional mode
flat-arrivals: $(FLAT_INPUTS)
	mkdir -p $(BUILD)/flat
	FLAT_LEVEL=gacrux_ec FLAT_NETLISTS="$(BUILD)/ec_pair/final.v $(BUILD)/gacrux_ec/final.v" FLAT_SPEF=$(BUILD)/gacrux_ec/final.spef \
	  FLAT_PARTITION=ec_pair FLAT_PARTITION_SPEF=$(BUILD)/ec_pair/final.spef FLAT_SDC=constraints/gacrux_ec_func.sdc \
	  FLAT_MODE=func FLAT_OUT=$(BUILD)/flat tools/sta.sh tests/flat/arrivals.tcl | tee $(BUILD)/flat/func_arrivals.log
