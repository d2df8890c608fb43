# Gacrux-EC physical flow

include tools/tools.mk

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: all pair top pictures ci ci-flow check-floorplan check-floorplan-bad equivalence early-pair early-top FORCE

BUILD := build
STAMP := flow/stamp.sh

# Sources and constraints of each level
json_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
RTL_ec_pair := $(call json_files,designs/ec_pair.json)
RTL_gacrux_ec := $(call json_files,design.json)
SDC_ec_pair := constraints/ec_pair_func.sdc
SDC_gacrux_ec := constraints/gacrux_ec_func.sdc

# Inputs that every layout stage of a level reads
stage_inputs = tools/tools.mk flow/setup.tcl flow/$*.cfg.tcl $(wildcard constraints/$*_*.sdc)

all: pair top pictures
pair: $(BUILD)/ec_pair/abstract.done
top: $(BUILD)/gacrux_ec/place_detail.odb
pictures: doc/pictures/ec_pair.png doc/pictures/gacrux_ec.png

# Synthesis
$(BUILD)/%/synth.stamp: FORCE
	@$(STAMP) $@ tools/tools.mk tools/synth.tcl flow/$*.cfg.tcl $(RTL_$*) $(wildcard constraints/$*_*.sdc)
$(BUILD)/%/synth.v: $(BUILD)/%/synth.stamp
	$(call synthesize,$*)

# Floorplan: outline, macros, taps, keep-outs and pins
$(BUILD)/%/floorplan.stamp: $(BUILD)/%/synth.stamp FORCE
	@$(STAMP) $@ $(filter %.stamp,$^) $(stage_inputs) flow/floorplan.tcl
$(BUILD)/%/floorplan.odb: $(BUILD)/%/floorplan.stamp | $(BUILD)/%/synth.v
	$(call pnr,$*,flow/floorplan.tcl,$(BUILD)/$*/floorplan.log)

# Power grid
$(BUILD)/%/pdn.stamp: $(BUILD)/%/floorplan.stamp FORCE
	@$(STAMP) $@ $(filter %.stamp,$^) $(stage_inputs) flow/pdn.tcl
$(BUILD)/%/pdn.odb: $(BUILD)/%/pdn.stamp | $(BUILD)/%/floorplan.odb
	$(call pnr,$*,flow/pdn.tcl,$(BUILD)/$*/pdn.log)

# Scan flop swap
$(BUILD)/%/scan_swap.stamp: $(BUILD)/%/pdn.stamp FORCE
	@$(STAMP) $@ $(filter %.stamp,$^) $(stage_inputs) flow/scan_swap.tcl
$(BUILD)/%/scan_swap.odb: $(BUILD)/%/scan_swap.stamp | $(BUILD)/%/pdn.odb
	$(call pnr,$*,flow/scan_swap.tcl,$(BUILD)/$*/scan_swap.log)

# Global placement
$(BUILD)/%/place_global.stamp: $(BUILD)/%/scan_swap.stamp FORCE
	@$(STAMP) $@ $(filter %.stamp,$^) $(stage_inputs) flow/place_global.tcl
$(BUILD)/%/place_global.odb: $(BUILD)/%/place_global.stamp | $(BUILD)/%/scan_swap.odb
	$(call pnr,$*,flow/place_global.tcl,$(BUILD)/$*/place_global.log)

# Scan stitching by location
$(BUILD)/%/scan_stitch.stamp: $(BUILD)/%/place_global.stamp FORCE
	@$(STAMP) $@ $(filter %.stamp,$^) $(stage_inputs) flow/scan_stitch.tcl
$(BUILD)/%/scan_stitch.odb: $(BUILD)/%/scan_stitch.stamp | $(BUILD)/%/place_global.odb
	$(call pnr,$*,flow/scan_stitch.tcl,$(BUILD)/$*/scan_stitch.log)

# Detailed placement and repair
$(BUILD)/%/place_detail.stamp: $(BUILD)/%/scan_stitch.stamp FORCE
	@$(STAMP) $@ $(filter %.stamp,$^) $(stage_inputs) flow/place_detail.tcl
$(BUILD)/%/place_detail.odb: $(BUILD)/%/place_detail.stamp | $(BUILD)/%/scan_stitch.odb
	$(call pnr,$*,flow/place_detail.tcl,$(BUILD)/$*/place_detail.log)
$(BUILD)/%/place_detail.def: $(BUILD)/%/place_detail.odb ;

# Partition abstract: LEF and a timing view per corner, each corner in a session of its own
$(BUILD)/%/abstract.stamp: $(BUILD)/%/place_detail.stamp FORCE
	@$(STAMP) $@ $(filter %.stamp,$^) $(stage_inputs) flow/abstract.tcl
$(BUILD)/%/abstract.done: $(BUILD)/%/abstract.stamp | $(BUILD)/%/place_detail.odb
	$(foreach corner,SS TT FF,$(call pnr,$*,flow/abstract.tcl,$(BUILD)/$*/abstract_$(corner).log,CORNER=$(corner)) && ) touch $@

# The top places the partition's abstract
$(BUILD)/gacrux_ec/floorplan.stamp: $(BUILD)/ec_pair/abstract.stamp
$(BUILD)/gacrux_ec/floorplan.odb: | $(BUILD)/ec_pair/abstract.done

# Layout pictures
$(BUILD)/%/picture.stamp: $(BUILD)/%/place_detail.stamp FORCE
	@$(STAMP) $@ $(filter %.stamp,$^) flow/picture.tcl flow/$*.cfg.tcl
doc/pictures/%.png: $(BUILD)/%/picture.stamp | $(BUILD)/%/place_detail.def
	mkdir -p doc/pictures
	QT_QPA_PLATFORM=offscreen LEVEL=$* BUILD_DIR=$(BUILD)/$* PICTURE_DEF=$(BUILD)/$*/place_detail.def PICTURE_PNG=$@ \
	  timeout 600 openroad -no_init -exit flow/picture.tcl > $(BUILD)/$*/picture.log 2>&1

# Stage targets by level, such as floorplan-ec_pair
synth-%: $(BUILD)/%/synth.v ;
floorplan-%: $(BUILD)/%/floorplan.odb ;
pdn-%: $(BUILD)/%/pdn.odb ;
scan_swap-%: $(BUILD)/%/scan_swap.odb ;
place_global-%: $(BUILD)/%/place_global.odb ;
scan_stitch-%: $(BUILD)/%/scan_stitch.odb ;
place_detail-%: $(BUILD)/%/place_detail.odb ;
abstract-%: $(BUILD)/%/abstract.done ;
picture-%: doc/pictures/%.png ;

# Checks of the placed partition: constraints, macros and supplies, then equivalence and the floorplan targets
checks-%: $(BUILD)/%/place_detail.odb
	$(call pnr,$*,flow/checks.tcl,$(BUILD)/$*/checks.log,CHECK_STAGE=place_detail)
equivalence: $(BUILD)/ec_pair/place_detail.odb
	$(call equivalence,ec_pair,$(BUILD)/ec_pair/place_detail.odb)
check-floorplan: $(BUILD)/ec_pair/place_detail.odb
	$(call pnr,ec_pair,scripts/check_floorplan.tcl,$(BUILD)/ec_pair/check_floorplan.log,CHECK_SETTINGS=flow/ec_pair.cfg.tcl)

# Show that the floorplan check fails on settings with a wrong utilization
check-floorplan-bad: $(BUILD)/ec_pair/place_detail.odb
	sed 's/^set utilization .*/set utilization 0.60/' flow/ec_pair.cfg.tcl > $(BUILD)/ec_pair/bad_utilization.cfg.tcl
	! $(call pnr,ec_pair,scripts/check_floorplan.tcl,$(BUILD)/ec_pair/check_floorplan_bad.log,CHECK_SETTINGS=$(BUILD)/ec_pair/bad_utilization.cfg.tcl)
	@echo "check-floorplan-bad: the check failed on the bad settings, as it must"

ci-flow: checks-ec_pair equivalence check-floorplan check-floorplan-bad

# Sign-off's early checks on the placed partition and the synthesized top
early-pair: $(BUILD)/ec_pair/place_detail.def
	signoff run signoff/ec_pair.toml --early $(BUILD)/ec_pair/place_detail.def
early-top: $(BUILD)/gacrux_ec/synth.v
	signoff run signoff/gacrux_ec.toml --early $(BUILD)/gacrux_ec/synth.v

ci:
	scripts/ci.sh

FORCE:
