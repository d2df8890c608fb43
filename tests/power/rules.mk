# Idle to full-load power of the routed design at SS
POWER_INPUTS := $(BUILD)/gacrux_ec/final.v $(BUILD)/gacrux_ec/final.spef $(BUILD)/ec_pair/final.v $(BUILD)/ec_pair/final.spef
.PHONY: power-ratio power-ratio-bad
power-ratio: $(POWER_INPUTS)
	tests/power/run.sh $(POWER_INPUTS)
power-ratio-bad: $(POWER_INPUTS)
	tests/power/run_bad.sh $(POWER_INPUTS)
