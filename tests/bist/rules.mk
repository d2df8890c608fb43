# Memory BIST on the routed netlist of the whole design
BIST_NETLISTS := $(BUILD)/gacrux_ec/final.v $(BUILD)/ec_pair/final.v
.PHONY: bist-netlist bist-netlist-bad
bist-netlist: $(BIST_NETLISTS)
	tests/bist/run.sh $(BIST_NETLISTS)
bist-netlist-bad: $(BIST_NETLISTS)
	tests/bist/run_bad.sh $(BIST_NETLISTS)
