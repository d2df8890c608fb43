# Own checks of releases 1.3 and 1.4

.PHONY: mend-own-checks mend-slvt mend-slvt-bad mend-scan mend-scan-bad mend-reset-rtl mend-reset mend-reset-bad \
  mend-bist mend-bist-bad mend-power mend-power-bad mend-flat-timing mend-flat-timing-bad mend-floorplan \
  mend-floorplan-bad mend-crossing mend-gating mend-gating-bad mend-policy mend-policy-bad mend-elaborate mend-clear-pin \
  mend-clear-pin-bad mend-fixes mend-fixes-bad mend-banks mend-banks-bad mend-tests mend-tests-bad mend-partition \
  mend-partition-bad mend-repair-bad

MEND_CHECKS := $(MEND)/checks
MEND_PAIR := $(MEND)/ec_pair
MEND_TOP := $(MEND)/gacrux_ec
MEND_ROUTED := $(MEND_PAIR)/final.v $(MEND_TOP)/final.v
MEND_SPEF := $(MEND_PAIR)/final.spef $(MEND_TOP)/final.spef

# Point the check scripts at the patched RTL and bench, and at their own output folder
MEND_CHECK_ENV := CHECK_WORK=$(MEND_CHECKS) DESIGN_JSON=mend/design.json RTL_DIR=$(MEND)/src/rtl BENCH_DIR=$(MEND)/src/tb

# SLVT share
mend-slvt: $(MEND_ROUTED)
	mkdir -p $(MEND_CHECKS)
	tests/slvt/run.sh $(MEND_ROUTED) | tee $(MEND_CHECKS)/slvt.log
mend-slvt-bad: $(MEND_ROUTED)
	$(MEND_CHECK_ENV) tests/slvt/run_bad.sh $(MEND_ROUTED)

# Scan shift through every chain, of the partition and through the top
mend-scan: $(MEND_ROUTED)
	$(MEND_CHECK_ENV) tests/scan/run.sh ec_pair $(MEND_PAIR)/final.v
	$(MEND_CHECK_ENV) tests/scan/run.sh gacrux_ec $(MEND_ROUTED)
mend-scan-bad: $(MEND_PAIR)/final.v
	$(MEND_CHECK_ENV) tests/scan/run_bad.sh $(MEND_PAIR)/final.v

# Four-state reset, of the patched RTL and of the netlists
mend-reset-rtl: $(MEND)/src.done
	$(MEND_CHECK_ENV) tests/reset/run.sh
mend-reset: $(MEND)/src.done $(MEND_ROUTED)
	$(MEND_CHECK_ENV) tests/reset/run.sh
	$(MEND_CHECK_ENV) tests/reset/run.sh gates $(MEND_ROUTED)
mend-reset-bad: $(MEND)/src.done $(MEND_ROUTED)
	$(MEND_CHECK_ENV) tests/reset/run_bad.sh $(MEND_ROUTED)

# Memory BIST on the netlists, with a fault in each SRAM in turn
mend-bist: $(MEND)/src.done $(MEND_ROUTED)
	$(MEND_CHECK_ENV) tests/bist/run.sh $(MEND_TOP)/final.v $(MEND_PAIR)/final.v
mend-bist-bad: $(MEND)/src.done $(MEND_ROUTED)
	$(MEND_CHECK_ENV) tests/bist/run_bad.sh $(MEND_TOP)/final.v $(MEND_PAIR)/final.v

# Idle to full-load power of the netlists with their parasitics
MEND_POWER_INPUTS := $(MEND_TOP)/final.v $(MEND_TOP)/final.spef $(MEND_PAIR)/final.v $(MEND_PAIR)/final.spef
mend-power: $(MEND)/src.done $(MEND_POWER_INPUTS)
	$(MEND_CHECK_ENV) tests/power/run.sh $(MEND_POWER_INPUTS)
mend-power-bad: $(MEND)/src.done $(MEND_POWER_INPUTS)
	$(MEND_CHECK_ENV) tests/power/run_bad.sh $(MEND_POWER_INPUTS)

# Flat timing of the top with its partitions, every mode at SS and FF
mend-flat-timing: $(MEND_ROUTED) $(MEND_SPEF)
	BUILD=$(MEND) tests/flat/run.sh --out $(MEND_CHECKS)/flat
mend-flat-timing-bad: $(MEND_ROUTED) $(MEND_SPEF)
	BUILD=$(MEND) CHECK_WORK=$(MEND_CHECKS) tests/flat/run_bad.sh

# Floorplan and scan targets of the routed partition
# The bad run must fail on the utilization setting itself, which is judged at every stage.
MEND_FLOORPLAN := $(MEND_CHECKS)/floorplan
mend-floorplan: $(MEND_PAIR)/final.odb
	mkdir -p $(MEND_FLOORPLAN)
	$(call pnr_in,ec_pair,$(MEND_PAIR),scripts/check_floorplan.tcl,$(MEND_FLOORPLAN)/check_floorplan.log,CHECK_SETTINGS=flow/ec_pair.cfg.tcl CHECK_STAGE=final)
mend-floorplan-bad: $(MEND_PAIR)/final.odb
	mkdir -p $(MEND_FLOORPLAN)
	sed 's/^set utilization .*/set utilization 0.60/' flow/ec_pair.cfg.tcl > $(MEND_FLOORPLAN)/bad_utilization.cfg.tcl
	! $(call pnr_in,ec_pair,$(MEND_PAIR),scripts/check_floorplan.tcl,$(MEND_FLOORPLAN)/check_floorplan_bad.log,CHECK_SETTINGS=$(MEND_FLOORPLAN)/bad_utilization.cfg.tcl CHECK_STAGE=final)
	grep -q "^  FAIL utilization setting 0.60 is not 0.54" $(MEND_FLOORPLAN)/check_floorplan_bad.log
	grep -q "^check_floorplan: FAIL" $(MEND_FLOORPLAN)/check_floorplan_bad.log
	@echo "mend-floorplan-bad: the check failed on the bad utilization setting, as it must"

# Checks of the patched RTL
mend-crossing: $(MEND)/src.done
	$(MEND_CHECK_ENV) CROSSING_WORK=$(MEND_CHECKS)/crossing tests/crossing/run.sh
mend-gating: $(MEND)/src.done
	$(MEND_CHECK_ENV) tests/gating/run.sh
mend-gating-bad: $(MEND)/src.done
	$(MEND_CHECK_ENV) tests/gating/run_bad.sh
mend-policy: $(MEND)/src.done
	$(MEND_CHECK_ENV) tests/policy/run.sh
mend-policy-bad: $(MEND)/src.done
	$(MEND_CHECK_ENV) tests/policy/run_bad.sh

# Lint-level elaboration of the patched partition at every legal bank count, and of the top
MEND_RTL_gacrux_ec := $(call json_files,mend/design.json)
MEND_ELABORATE_FILES := $(filter-out $(RTL_gacrux_ec),$(ELABORATE_FILES)) $(MEND_RTL_gacrux_ec)
MEND_ELABORATE := $(MEND_CHECKS)/elaborate
mend-elaborate: $(MEND)/src.done
	mkdir -p $(MEND_ELABORATE)
	@for banks in 2 3 4; do \
	  echo "mend-elaborate: ec_pair at BANKS = $$banks"; \
	  timeout 600 verilator --lint-only -Wno-fatal --top-module ec_pair -GBANKS=$$banks $(MEND_ELABORATE_FILES) \
	    > $(MEND_ELABORATE)/ec_pair_$$banks.log 2>&1 || { tail -n 20 $(MEND_ELABORATE)/ec_pair_$$banks.log; exit 1; }; \
	  echo "  $$(grep -c '^%Warning' $(MEND_ELABORATE)/ec_pair_$$banks.log || true) warnings"; \
	done
	@echo "mend-elaborate: gacrux_ec"
	@timeout 600 verilator --lint-only -Wno-fatal --top-module gacrux_ec $(MEND_ELABORATE_FILES) \
	  > $(MEND_ELABORATE)/gacrux_ec.log 2>&1 || { tail -n 20 $(MEND_ELABORATE)/gacrux_ec.log; exit 1; }
	@echo "  $$(grep -c '^%Warning' $(MEND_ELABORATE)/gacrux_ec.log || true) warnings"
	@echo "mend-elaborate: pass"

mend-own-checks: mend-slvt mend-slvt-bad mend-scan mend-scan-bad mend-reset mend-reset-bad mend-crossing \
  mend-flat-timing mend-flat-timing-bad mend-bist mend-bist-bad mend-policy mend-policy-bad mend-gating \
  mend-gating-bad mend-power mend-power-bad mend-floorplan mend-floorplan-bad mend-elaborate mend-clear-pin mend-clear-pin-bad \
  mend-fixes mend-fixes-bad mend-banks mend-banks-bad mend-tests mend-tests-bad mend-partition mend-partition-bad mend-repair-bad

# Coefficient clear at the pins: the bench's bound from the write's last word, and its bad inputs
mend-clear-pin: $(MEND)/src.done
	$(MEND_CHECK_ENV) tests/clear_pin/run.sh
mend-clear-pin-bad: $(MEND)/src.done
	$(MEND_CHECK_ENV) tests/clear_pin/run_bad.sh

# Bench tests of release 1.2's corrections on the patched RTL, and on release 1.1's RTL where each must fail
mend-fixes: $(MEND)/src.done
	$(MEND_CHECK_ENV) tests/fixes/run.sh
mend-fixes-bad: $(MEND)/src.done
	$(MEND_CHECK_ENV) tests/fixes/run_bad.sh

# Partition benches of release 1.2's corrections at two, three and four banks, and on release 1.1's RTL
mend-banks: $(MEND)/src.done
	$(MEND_CHECK_ENV) tests/banks/run.sh
mend-banks-bad: $(MEND)/src.done
	$(MEND_CHECK_ENV) tests/banks/run_bad.sh

# Bench tests of the mends on the patched RTL, and on release 1.2's RTL where each must fail
MEND_TESTS := energy_cut adapt_cut gate_cut
mend-tests: $(MEND)/src.done
	$(MEND_CHECK_ENV) FIXES_WORK=$(MEND_CHECKS)/mend_tests tests/fixes/run.sh "" $(MEND_TESTS)
mend-tests-bad: $(MEND)/src.done
	$(MEND_CHECK_ENV) BAD_RELEASE=1.2 BAD_TESTS="$(MEND_TESTS)" tests/fixes/run_bad.sh

# Partition benches of the mends at two, three and four banks, and on the RTL of the release before each mend
mend-partition: $(MEND)/src.done
	$(MEND_CHECK_ENV) tests/mends/run.sh
mend-partition-bad: $(MEND)/src.done
	$(MEND_CHECK_ENV) tests/mends/run_bad.sh
mend-repair-bad: $(MEND)/src.done
	$(MEND_CHECK_ENV) BAD_RELEASE=1.3 tests/mends/run_bad.sh
