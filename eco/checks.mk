# Release 1.1 own checks

.PHONY: clear-own-checks clear-slvt clear-slvt-bad clear-scan clear-scan-bad clear-reset-rtl clear-reset clear-reset-bad \
  clear-bist clear-bist-bad clear-power clear-power-bad clear-flat-timing clear-flat-timing-bad clear-floorplan \
  clear-floorplan-bad clear-crossing clear-gating clear-gating-bad clear-policy clear-policy-bad clear-elaborate clear-pin \
  clear-pin-bad

CLEAR_CHECKS := $(CLEAR)/checks
CLEAR_ROUTED := $(CLEAR_PAIR)/final.v $(CLEAR_TOP)/final.v
CLEAR_SPEF := $(CLEAR_PAIR)/final.spef $(CLEAR_TOP)/final.spef

# Point the check scripts at the patched RTL and bench, and at their own output folder
CLEAR_CHECK_ENV := CHECK_WORK=$(CLEAR_CHECKS) DESIGN_JSON=eco/design.json RTL_DIR=$(CLEAR)/src/rtl BENCH_DIR=$(CLEAR)/src/tb

# The released top's views come with its DEF
$(CLEAR_TOP)/final.v $(CLEAR_TOP)/final.spef: $(CLEAR_TOP)/final.def ;

# SLVT share
clear-slvt: $(CLEAR_ROUTED)
	mkdir -p $(CLEAR_CHECKS)
	tests/slvt/run.sh $(CLEAR_ROUTED) | tee $(CLEAR_CHECKS)/slvt.log
clear-slvt-bad: $(CLEAR_ROUTED)
	$(CLEAR_CHECK_ENV) tests/slvt/run_bad.sh $(CLEAR_ROUTED)

# Scan shift through every chain, of the partition and through the top
clear-scan: $(CLEAR_ROUTED)
	$(CLEAR_CHECK_ENV) tests/scan/run.sh ec_pair $(CLEAR_PAIR)/final.v
	$(CLEAR_CHECK_ENV) tests/scan/run.sh gacrux_ec $(CLEAR_ROUTED)
clear-scan-bad: $(CLEAR_PAIR)/final.v
	$(CLEAR_CHECK_ENV) tests/scan/run_bad.sh $(CLEAR_PAIR)/final.v

# Four-state reset, of the patched RTL and of the netlists
clear-reset-rtl: $(CLEAR)/src.done
	$(CLEAR_CHECK_ENV) tests/reset/run.sh
clear-reset: $(CLEAR)/src.done $(CLEAR_ROUTED)
	$(CLEAR_CHECK_ENV) tests/reset/run.sh
	$(CLEAR_CHECK_ENV) tests/reset/run.sh gates $(CLEAR_ROUTED)
clear-reset-bad: $(CLEAR)/src.done $(CLEAR_ROUTED)
	$(CLEAR_CHECK_ENV) tests/reset/run_bad.sh $(CLEAR_ROUTED)

# Memory BIST on the netlists, with a fault in each SRAM in turn
clear-bist: $(CLEAR)/src.done $(CLEAR_ROUTED)
	$(CLEAR_CHECK_ENV) tests/bist/run.sh $(CLEAR_TOP)/final.v $(CLEAR_PAIR)/final.v
clear-bist-bad: $(CLEAR)/src.done $(CLEAR_ROUTED)
	$(CLEAR_CHECK_ENV) tests/bist/run_bad.sh $(CLEAR_TOP)/final.v $(CLEAR_PAIR)/final.v

# Idle to full-load power of the netlists with their parasitics
CLEAR_POWER_INPUTS := $(CLEAR_TOP)/final.v $(CLEAR_TOP)/final.spef $(CLEAR_PAIR)/final.v $(CLEAR_PAIR)/final.spef
clear-power: $(CLEAR)/src.done $(CLEAR_POWER_INPUTS)
	$(CLEAR_CHECK_ENV) tests/power/run.sh $(CLEAR_POWER_INPUTS)
clear-power-bad: $(CLEAR)/src.done $(CLEAR_POWER_INPUTS)
	$(CLEAR_CHECK_ENV) tests/power/run_bad.sh $(CLEAR_POWER_INPUTS)

# Flat timing of the released top with the new partition, every mode at SS and FF
clear-flat-timing: $(CLEAR_ROUTED) $(CLEAR_SPEF)
	BUILD=$(CLEAR) tests/flat/run.sh --out $(CLEAR_CHECKS)/flat
clear-flat-timing-bad: $(CLEAR_ROUTED) $(CLEAR_SPEF)
	BUILD=$(CLEAR) CHECK_WORK=$(CLEAR_CHECKS) tests/flat/run_bad.sh

# Floorplan and scan targets of the routed partition
# The bad run must fail on the utilization setting itself, which is judged at every stage.
CLEAR_FLOORPLAN := $(CLEAR_CHECKS)/floorplan
clear-floorplan: $(CLEAR_PAIR)/final.odb
	mkdir -p $(CLEAR_FLOORPLAN)
	$(call pnr_in,ec_pair,$(CLEAR_PAIR),scripts/check_floorplan.tcl,$(CLEAR_FLOORPLAN)/check_floorplan.log,CHECK_SETTINGS=flow/ec_pair.cfg.tcl CHECK_STAGE=final)
clear-floorplan-bad: $(CLEAR_PAIR)/final.odb
	mkdir -p $(CLEAR_FLOORPLAN)
	sed 's/^set utilization .*/set utilization 0.60/' flow/ec_pair.cfg.tcl > $(CLEAR_FLOORPLAN)/bad_utilization.cfg.tcl
	! $(call pnr_in,ec_pair,$(CLEAR_PAIR),scripts/check_floorplan.tcl,$(CLEAR_FLOORPLAN)/check_floorplan_bad.log,CHECK_SETTINGS=$(CLEAR_FLOORPLAN)/bad_utilization.cfg.tcl CHECK_STAGE=final)
	grep -q "^  FAIL utilization setting 0.60 is not 0.54" $(CLEAR_FLOORPLAN)/check_floorplan_bad.log
	grep -q "^check_floorplan: FAIL" $(CLEAR_FLOORPLAN)/check_floorplan_bad.log
	@echo "clear-floorplan-bad: the check failed on the bad utilization setting, as it must"

# Checks of the patched RTL
clear-crossing: $(CLEAR)/src.done
	$(CLEAR_CHECK_ENV) CROSSING_WORK=$(CLEAR_CHECKS)/crossing tests/crossing/run.sh
clear-gating: $(CLEAR)/src.done
	$(CLEAR_CHECK_ENV) tests/gating/run.sh
clear-gating-bad: $(CLEAR)/src.done
	$(CLEAR_CHECK_ENV) tests/gating/run_bad.sh
clear-policy: $(CLEAR)/src.done
	$(CLEAR_CHECK_ENV) tests/policy/run.sh
clear-policy-bad: $(CLEAR)/src.done
	$(CLEAR_CHECK_ENV) tests/policy/run_bad.sh

# Lint-level elaboration of the patched partition at every legal bank count, and of the top
CLEAR_RTL_gacrux_ec := $(call json_files,eco/design.json)
CLEAR_ELABORATE_FILES := $(filter-out $(RTL_gacrux_ec),$(ELABORATE_FILES)) $(CLEAR_RTL_gacrux_ec)
CLEAR_ELABORATE := $(CLEAR_CHECKS)/elaborate
clear-elaborate: $(CLEAR)/src.done
	mkdir -p $(CLEAR_ELABORATE)
	@for banks in 2 3 4; do \
	  echo "clear-elaborate: ec_pair at BANKS = $$banks"; \
	  timeout 600 verilator --lint-only -Wno-fatal --top-module ec_pair -GBANKS=$$banks $(CLEAR_ELABORATE_FILES) \
	    > $(CLEAR_ELABORATE)/ec_pair_$$banks.log 2>&1 || { tail -n 20 $(CLEAR_ELABORATE)/ec_pair_$$banks.log; exit 1; }; \
	  echo "  $$(grep -c '^%Warning' $(CLEAR_ELABORATE)/ec_pair_$$banks.log || true) warnings"; \
	done
	@echo "clear-elaborate: gacrux_ec"
	@timeout 600 verilator --lint-only -Wno-fatal --top-module gacrux_ec $(CLEAR_ELABORATE_FILES) \
	  > $(CLEAR_ELABORATE)/gacrux_ec.log 2>&1 || { tail -n 20 $(CLEAR_ELABORATE)/gacrux_ec.log; exit 1; }
	@echo "  $$(grep -c '^%Warning' $(CLEAR_ELABORATE)/gacrux_ec.log || true) warnings"
	@echo "clear-elaborate: pass"

clear-own-checks: clear-slvt clear-slvt-bad clear-scan clear-scan-bad clear-reset clear-reset-bad clear-crossing \
  clear-flat-timing clear-flat-timing-bad clear-bist clear-bist-bad clear-policy clear-policy-bad clear-gating \
  clear-gating-bad clear-power clear-power-bad clear-floorplan clear-floorplan-bad clear-elaborate clear-pin clear-pin-bad

# Coefficient clear at the pins: the bench's bound from the write's last word, and its bad inputs
clear-pin: $(CLEAR)/src.done
	$(CLEAR_CHECK_ENV) tests/clear_pin/run.sh
clear-pin-bad: $(CLEAR)/src.done
	$(CLEAR_CHECK_ENV) tests/clear_pin/run_bad.sh
