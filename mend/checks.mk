# Release 1.2 own checks

.PHONY: fix-own-checks fix-slvt fix-slvt-bad fix-scan fix-scan-bad fix-reset-rtl fix-reset fix-reset-bad \
  fix-bist fix-bist-bad fix-power fix-power-bad fix-flat-timing fix-flat-timing-bad fix-floorplan \
  fix-floorplan-bad fix-crossing fix-gating fix-gating-bad fix-policy fix-policy-bad fix-elaborate fix-clear-pin \
  fix-clear-pin-bad fix-tests fix-tests-bad fix-banks fix-banks-bad

FIX_CHECKS := $(FIX)/checks
FIX_PAIR := $(FIX)/ec_pair
FIX_TOP := $(FIX)/gacrux_ec
FIX_ROUTED := $(FIX_PAIR)/final.v $(FIX_TOP)/final.v
FIX_SPEF := $(FIX_PAIR)/final.spef $(FIX_TOP)/final.spef

# Point the check scripts at the patched RTL and bench, and at their own output folder
FIX_CHECK_ENV := CHECK_WORK=$(FIX_CHECKS) DESIGN_JSON=fix/design.json RTL_DIR=$(FIX)/src/rtl BENCH_DIR=$(FIX)/src/tb

# SLVT share
fix-slvt: $(FIX_ROUTED)
	mkdir -p $(FIX_CHECKS)
	tests/slvt/run.sh $(FIX_ROUTED) | tee $(FIX_CHECKS)/slvt.log
fix-slvt-bad: $(FIX_ROUTED)
	$(FIX_CHECK_ENV) tests/slvt/run_bad.sh $(FIX_ROUTED)

# Scan shift through every chain, of the partition and through the top
fix-scan: $(FIX_ROUTED)
	$(FIX_CHECK_ENV) tests/scan/run.sh ec_pair $(FIX_PAIR)/final.v
	$(FIX_CHECK_ENV) tests/scan/run.sh gacrux_ec $(FIX_ROUTED)
fix-scan-bad: $(FIX_PAIR)/final.v
	$(FIX_CHECK_ENV) tests/scan/run_bad.sh $(FIX_PAIR)/final.v

# Four-state reset, of the patched RTL and of the netlists
fix-reset-rtl: $(FIX)/src.done
	$(FIX_CHECK_ENV) tests/reset/run.sh
fix-reset: $(FIX)/src.done $(FIX_ROUTED)
	$(FIX_CHECK_ENV) tests/reset/run.sh
	$(FIX_CHECK_ENV) tests/reset/run.sh gates $(FIX_ROUTED)
fix-reset-bad: $(FIX)/src.done $(FIX_ROUTED)
	$(FIX_CHECK_ENV) tests/reset/run_bad.sh $(FIX_ROUTED)

# Memory BIST on the netlists, with a fault in each SRAM in turn
fix-bist: $(FIX)/src.done $(FIX_ROUTED)
	$(FIX_CHECK_ENV) tests/bist/run.sh $(FIX_TOP)/final.v $(FIX_PAIR)/final.v
fix-bist-bad: $(FIX)/src.done $(FIX_ROUTED)
	$(FIX_CHECK_ENV) tests/bist/run_bad.sh $(FIX_TOP)/final.v $(FIX_PAIR)/final.v

# Idle to full-load power of the netlists with their parasitics
FIX_POWER_INPUTS := $(FIX_TOP)/final.v $(FIX_TOP)/final.spef $(FIX_PAIR)/final.v $(FIX_PAIR)/final.spef
fix-power: $(FIX)/src.done $(FIX_POWER_INPUTS)
	$(FIX_CHECK_ENV) tests/power/run.sh $(FIX_POWER_INPUTS)
fix-power-bad: $(FIX)/src.done $(FIX_POWER_INPUTS)
	$(FIX_CHECK_ENV) tests/power/run_bad.sh $(FIX_POWER_INPUTS)

# Flat timing of the top with its partitions, every mode at SS and FF
fix-flat-timing: $(FIX_ROUTED) $(FIX_SPEF)
	BUILD=$(FIX) tests/flat/run.sh --out $(FIX_CHECKS)/flat
fix-flat-timing-bad: $(FIX_ROUTED) $(FIX_SPEF)
	BUILD=$(FIX) CHECK_WORK=$(FIX_CHECKS) tests/flat/run_bad.sh

# Floorplan and scan targets of the routed partition
# The bad run must fail on the utilization setting itself, which is judged at every stage.
FIX_FLOORPLAN := $(FIX_CHECKS)/floorplan
fix-floorplan: $(FIX_PAIR)/final.odb
	mkdir -p $(FIX_FLOORPLAN)
	$(call pnr_in,ec_pair,$(FIX_PAIR),scripts/check_floorplan.tcl,$(FIX_FLOORPLAN)/check_floorplan.log,CHECK_SETTINGS=flow/ec_pair.cfg.tcl CHECK_STAGE=final)
fix-floorplan-bad: $(FIX_PAIR)/final.odb
	mkdir -p $(FIX_FLOORPLAN)
	sed 's/^set utilization .*/set utilization 0.60/' flow/ec_pair.cfg.tcl > $(FIX_FLOORPLAN)/bad_utilization.cfg.tcl
	! $(call pnr_in,ec_pair,$(FIX_PAIR),scripts/check_floorplan.tcl,$(FIX_FLOORPLAN)/check_floorplan_bad.log,CHECK_SETTINGS=$(FIX_FLOORPLAN)/bad_utilization.cfg.tcl CHECK_STAGE=final)
	grep -q "^  FAIL utilization setting 0.60 is not 0.54" $(FIX_FLOORPLAN)/check_floorplan_bad.log
	grep -q "^check_floorplan: FAIL" $(FIX_FLOORPLAN)/check_floorplan_bad.log
	@echo "fix-floorplan-bad: the check failed on the bad utilization setting, as it must"

# Checks of the patched RTL
fix-crossing: $(FIX)/src.done
	$(FIX_CHECK_ENV) CROSSING_WORK=$(FIX_CHECKS)/crossing tests/crossing/run.sh
fix-gating: $(FIX)/src.done
	$(FIX_CHECK_ENV) tests/gating/run.sh
fix-gating-bad: $(FIX)/src.done
	$(FIX_CHECK_ENV) tests/gating/run_bad.sh
fix-policy: $(FIX)/src.done
	$(FIX_CHECK_ENV) tests/policy/run.sh
fix-policy-bad: $(FIX)/src.done
	$(FIX_CHECK_ENV) tests/policy/run_bad.sh

# Lint-level elaboration of the patched partition at every legal bank count, and of the top
FIX_RTL_gacrux_ec := $(call json_files,fix/design.json)
FIX_ELABORATE_FILES := $(filter-out $(RTL_gacrux_ec),$(ELABORATE_FILES)) $(FIX_RTL_gacrux_ec)
FIX_ELABORATE := $(FIX_CHECKS)/elaborate
fix-elaborate: $(FIX)/src.done
	mkdir -p $(FIX_ELABORATE)
	@for banks in 2 3 4; do \
	  echo "fix-elaborate: ec_pair at BANKS = $$banks"; \
	  timeout 600 verilator --lint-only -Wno-fatal --top-module ec_pair -GBANKS=$$banks $(FIX_ELABORATE_FILES) \
	    > $(FIX_ELABORATE)/ec_pair_$$banks.log 2>&1 || { tail -n 20 $(FIX_ELABORATE)/ec_pair_$$banks.log; exit 1; }; \
	  echo "  $$(grep -c '^%Warning' $(FIX_ELABORATE)/ec_pair_$$banks.log || true) warnings"; \
	done
	@echo "fix-elaborate: gacrux_ec"
	@timeout 600 verilator --lint-only -Wno-fatal --top-module gacrux_ec $(FIX_ELABORATE_FILES) \
	  > $(FIX_ELABORATE)/gacrux_ec.log 2>&1 || { tail -n 20 $(FIX_ELABORATE)/gacrux_ec.log; exit 1; }
	@echo "  $$(grep -c '^%Warning' $(FIX_ELABORATE)/gacrux_ec.log || true) warnings"
	@echo "fix-elaborate: pass"

fix-own-checks: fix-slvt fix-slvt-bad fix-scan fix-scan-bad fix-reset fix-reset-bad fix-crossing \
  fix-flat-timing fix-flat-timing-bad fix-bist fix-bist-bad fix-policy fix-policy-bad fix-gating \
  fix-gating-bad fix-power fix-power-bad fix-floorplan fix-floorplan-bad fix-elaborate fix-clear-pin fix-clear-pin-bad \
  fix-tests fix-tests-bad fix-banks fix-banks-bad

# Coefficient clear at the pins: the bench's bound from the write's last word, and its bad inputs
fix-clear-pin: $(FIX)/src.done
	$(FIX_CHECK_ENV) tests/clear_pin/run.sh
fix-clear-pin-bad: $(FIX)/src.done
	$(FIX_CHECK_ENV) tests/clear_pin/run_bad.sh

# Bench tests of the four corrections, on the patched RTL, and on release 1.1's RTL where each must fail
fix-tests: $(FIX)/src.done
	$(FIX_CHECK_ENV) tests/fixes/run.sh
fix-tests-bad: $(FIX)/src.done
	$(FIX_CHECK_ENV) tests/fixes/run_bad.sh

# Partition benches of the corrections at two, three and four banks, and on release 1.1's RTL where they must fail
fix-banks: $(FIX)/src.done
	$(FIX_CHECK_ENV) tests/banks/run.sh
fix-banks-bad: $(FIX)/src.done
	$(FIX_CHECK_ENV) tests/banks/run_bad.sh
