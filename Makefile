# Gacrux-EC physical flow

include tools/tools.mk

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.NOTINTERMEDIATE:
.PHONY: all pair top pictures ci signoff handoff ir-maps ci-flow check-floorplan check-floorplan-bad equivalence early-pair early-top \
  check-slvt check-slvt-bad check-scan check-scan-bad check-reset-rtl check-reset check-reset-bad own-checks \
  elaborate crossing route-pair final-pair gds-pair route-top final-top gds-top power-sources-pair power-sources-top check-power-sources

BUILD := build
STAMP := flow/stamp.sh
export FLOW_HOME ?= /opt/orfs/flow

# Sources and constraints of each level
json_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
RTL_ec_pair := $(call json_files,designs/ec_pair.json)
RTL_gacrux_ec := $(call json_files,design.json)
SDC_ec_pair := constraints/ec_pair_func.sdc
SDC_gacrux_ec := constraints/gacrux_ec_func.sdc

# Refresh each stage's stamp from the content of its inputs, before make compares dates
stage_inputs = tools/tools.mk flow/setup.tcl flow/$(1).cfg.tcl $(wildcard constraints/$(1)_*.sdc)
refresh = $(shell $(STAMP) $(BUILD)/$(1)/$(2).stamp $(3))
define refresh_level
$(call refresh,$(1),synth,tools/tools.mk tools/synth.tcl flow/$(1).cfg.tcl $(RTL_$(1)) $(wildcard constraints/$(1)_*.sdc))
$(call refresh,$(1),floorplan,$(BUILD)/$(1)/synth.stamp $(2) $(call stage_inputs,$(1)) flow/floorplan.tcl)
$(call refresh,$(1),pdn,$(BUILD)/$(1)/floorplan.stamp $(call stage_inputs,$(1)) flow/pdn.tcl)
$(call refresh,$(1),scan_swap,$(BUILD)/$(1)/pdn.stamp $(call stage_inputs,$(1)) flow/scan_swap.tcl)
$(call refresh,$(1),place_global,$(BUILD)/$(1)/scan_swap.stamp $(call stage_inputs,$(1)) flow/place_global.tcl)
$(call refresh,$(1),scan_stitch,$(BUILD)/$(1)/place_global.stamp $(call stage_inputs,$(1)) flow/scan_stitch.tcl)
$(call refresh,$(1),place_detail,$(BUILD)/$(1)/scan_stitch.stamp $(call stage_inputs,$(1)) flow/place_detail.tcl flow/test_trees.tcl)
$(call refresh,$(1),picture,$(BUILD)/$(1)/place_detail.stamp flow/picture.tcl flow/$(1).cfg.tcl)
endef
define refresh_route
$(call refresh,$(1),cts,$(BUILD)/$(1)/place_detail.stamp $(call stage_inputs,$(1)) flow/cts.tcl $(wildcard tools/cts_options.tcl))
$(call refresh,$(1),route_global,$(BUILD)/$(1)/cts.stamp $(call stage_inputs,$(1)) flow/route_global.tcl)
$(call refresh,$(1),route_detail,$(BUILD)/$(1)/route_global.stamp $(call stage_inputs,$(1)) flow/route_detail.tcl)
$(call refresh,$(1),eco,$(BUILD)/$(1)/route_detail.stamp $(call stage_inputs,$(1)) flow/eco.tcl $(wildcard tools/eco_options.tcl))
$(call refresh,$(1),fill,$(BUILD)/$(1)/eco.stamp $(call stage_inputs,$(1)) flow/fill.tcl)
$(call refresh,$(1),final,$(BUILD)/$(1)/fill.stamp $(call stage_inputs,$(1)) flow/final.tcl)
$(call refresh,$(1),abstract,$(BUILD)/$(1)/final.stamp $(call stage_inputs,$(1)) flow/abstract.tcl)
endef
# Refresh the partition's stamps before the top's, since the top's floorplan reads the partition's abstract stamp
$(eval $(call refresh_level,ec_pair))
$(eval $(call refresh_route,ec_pair))
$(eval $(call refresh_level,gacrux_ec,$(BUILD)/ec_pair/abstract.stamp))
$(eval $(call refresh_route,gacrux_ec))

all: pair top pictures
pair: $(BUILD)/ec_pair/abstract.done
top: $(BUILD)/gacrux_ec/place_detail.odb
pictures: doc/pictures/ec_pair.png doc/pictures/gacrux_ec.png

# Synthesis
$(BUILD)/%/synth.v: $(BUILD)/%/synth.stamp
	$(call synthesize,$*)
	touch $@

# Floorplan: outline, macros, taps, keep-outs and pins
$(BUILD)/%/floorplan.odb: $(BUILD)/%/floorplan.stamp $(BUILD)/%/synth.v
	$(call pnr,$*,flow/floorplan.tcl,$(BUILD)/$*/floorplan.log)
	touch $@

# Power grid
$(BUILD)/%/pdn.odb: $(BUILD)/%/pdn.stamp $(BUILD)/%/floorplan.odb
	$(call pnr,$*,flow/pdn.tcl,$(BUILD)/$*/pdn.log)
	touch $@

# Scan flop swap
$(BUILD)/%/scan_swap.odb: $(BUILD)/%/scan_swap.stamp $(BUILD)/%/pdn.odb
	$(call pnr,$*,flow/scan_swap.tcl,$(BUILD)/$*/scan_swap.log)
	touch $@

# Global placement
$(BUILD)/%/place_global.odb: $(BUILD)/%/place_global.stamp $(BUILD)/%/scan_swap.odb
	$(call pnr,$*,flow/place_global.tcl,$(BUILD)/$*/place_global.log)
	touch $@

# Scan stitching by location
$(BUILD)/%/scan_stitch.odb: $(BUILD)/%/scan_stitch.stamp $(BUILD)/%/place_global.odb
	$(call pnr,$*,flow/scan_stitch.tcl,$(BUILD)/$*/scan_stitch.log)
	touch $@

# Detailed placement and repair
$(BUILD)/%/place_detail.odb: $(BUILD)/%/place_detail.stamp $(BUILD)/%/scan_stitch.odb
	$(call pnr,$*,flow/place_detail.tcl,$(BUILD)/$*/place_detail.log)
	touch $@ $(BUILD)/$*/place_detail.def $(BUILD)/$*/place_detail.v
$(BUILD)/%/place_detail.def: $(BUILD)/%/place_detail.odb ;

# Write the partition's LEF and a timing view per corner from the routed layout, each corner in a session of its own
$(BUILD)/%/abstract.done: $(BUILD)/%/abstract.stamp $(BUILD)/%/final.odb
	$(foreach corner,SS TT FF,$(call pnr,$*,flow/abstract.tcl,$(BUILD)/$*/abstract_$(corner).log,CORNER=$(corner)) && ) touch $@

# Clock tree, then timing repair at both corners
$(BUILD)/%/cts.odb: $(BUILD)/%/cts.stamp $(BUILD)/%/place_detail.odb
	$(call pnr,$*,flow/cts.tcl,$(BUILD)/$*/cts.log)
	touch $@

# Global route and antenna repair
$(BUILD)/%/route_global.odb: $(BUILD)/%/route_global.stamp $(BUILD)/%/cts.odb
	$(call pnr,$*,flow/route_global.tcl,$(BUILD)/$*/route_global.log)
	touch $@

# Detailed route
$(BUILD)/%/route_detail.odb: $(BUILD)/%/route_detail.stamp $(BUILD)/%/route_global.odb
	$(call pnr,$*,flow/route_detail.tcl,$(BUILD)/$*/route_detail.log)
	touch $@ $(BUILD)/$*/route_detail.def
$(BUILD)/%/route_detail.def: $(BUILD)/%/route_detail.odb ;

# Timing repair on the extracted routed layout, with the changed nets routed again
$(BUILD)/%/eco.odb: $(BUILD)/%/eco.stamp $(BUILD)/%/route_detail.odb
	$(call pnr,$*,flow/eco.tcl,$(BUILD)/$*/eco.log)
	touch $@

# Fillers and a fresh rule check
$(BUILD)/%/fill.odb: $(BUILD)/%/fill.stamp $(BUILD)/%/eco.odb
	$(call pnr,$*,flow/fill.tcl,$(BUILD)/$*/fill.log)
	touch $@ $(BUILD)/$*/fill.def
$(BUILD)/%/fill.def: $(BUILD)/%/fill.odb ;

# Final database, DEF and netlist, then timing on extracted wires
# Each stage touches its side files with its database, so that they never look older than it.
$(BUILD)/%/final.odb: $(BUILD)/%/final.stamp $(BUILD)/%/fill.odb
	$(call pnr,$*,flow/final.tcl,$(BUILD)/$*/final.log)
	touch $@ $(BUILD)/$*/final.def $(BUILD)/$*/final.v $(BUILD)/$*/final.spef
$(BUILD)/%/final.def $(BUILD)/%/final.v $(BUILD)/%/final.spef: $(BUILD)/%/final.odb ;

# GDS from the final DEF and the kit's cells, the SRAM left as an empty cell since the kit has no layout of it
ASAP7 := $(FLOW_HOME)/platforms/asap7
CELL_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach flavour,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
CELL_GDS := $(foreach flavour,R L SL,$(ASAP7)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
stream = timeout 1200 python3 flow/stream_gds.py --def $(2) --top $(1) --tech $(ASAP7)/KLayout/asap7.lyt \
  $(foreach lef,$(CELL_LEFS) $(ASAP7)/lef/fakeram7_64x256.lef $(3),--lef $(lef)) $(foreach gds,$(CELL_GDS) $(4),--gds $(gds)) \
  --empty 'fakeram7_.*' --out $(BUILD)/$(1)/final.gds 2>&1 | tee $(BUILD)/$(1)/gds.log
$(BUILD)/ec_pair/final.gds: $(BUILD)/ec_pair/final.def flow/stream_gds.py
	$(call stream,ec_pair,$<)

# The top's GDS takes each partition's cell from the partition's own GDS
$(BUILD)/gacrux_ec/final.gds: $(BUILD)/gacrux_ec/final.def $(BUILD)/ec_pair/final.gds flow/stream_gds.py
	$(call stream,gacrux_ec,$<,$(BUILD)/ec_pair/ec_pair.lef,$(BUILD)/ec_pair/final.gds)

# Compare sign-off's feed points with their committed copies, or refresh the copies
check-power-sources: $(BUILD)/ec_pair/power_sources.toml $(BUILD)/gacrux_ec/power_sources.toml
	diff <(grep -v '^#' $(BUILD)/ec_pair/power_sources.toml) <(grep -v '^#' signoff/ec_pair_power.toml)
	diff <(grep -v '^#' $(BUILD)/gacrux_ec/power_sources.toml) <(grep -v '^#' signoff/gacrux_ec_power.toml)
	@echo "check-power-sources: signoff/ec_pair_power.toml and signoff/gacrux_ec_power.toml match the layouts"
power-sources-pair: $(BUILD)/ec_pair/power_sources.toml
	{ echo "# Generated by flow/power_sources.tcl (make power-sources-pair), do not edit"; grep -v '^#' $<; } > signoff/ec_pair_power.toml
power-sources-top: $(BUILD)/gacrux_ec/power_sources.toml
	{ echo "# Generated by flow/power_sources.tcl (make power-sources-top), do not edit"; grep -v '^#' $<; } > signoff/gacrux_ec_power.toml

# The top places the partition's abstract
$(BUILD)/gacrux_ec/floorplan.odb: $(BUILD)/ec_pair/abstract.done

# Supply feed points for sign-off: the stitch points of the partition, the bumps of the top
$(BUILD)/%/power_sources.toml: $(BUILD)/%/place_detail.odb flow/power_sources.tcl
	$(call pnr,$*,flow/power_sources.tcl,$(BUILD)/$*/power_sources.log)
	touch $@

# Layout pictures
doc/pictures/%.png: $(BUILD)/%/picture.stamp $(BUILD)/%/place_detail.odb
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
power_sources-%: $(BUILD)/%/power_sources.toml ;
cts-%: $(BUILD)/%/cts.odb ;
route_global-%: $(BUILD)/%/route_global.odb ;
route_detail-%: $(BUILD)/%/route_detail.odb ;
eco-%: $(BUILD)/%/eco.odb ;
fill-%: $(BUILD)/%/fill.odb ;
route-pair: $(BUILD)/ec_pair/fill.odb
final-pair: $(BUILD)/ec_pair/final.odb
gds-pair: $(BUILD)/ec_pair/final.gds
route-top: $(BUILD)/gacrux_ec/fill.odb
final-top: $(BUILD)/gacrux_ec/final.odb
gds-top: $(BUILD)/gacrux_ec/final.gds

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
	grep -q "^check_floorplan: FAIL" $(BUILD)/ec_pair/check_floorplan_bad.log
	@echo "check-floorplan-bad: the check failed on the bad settings, as it must"

ci-flow: checks-ec_pair equivalence check-floorplan check-floorplan-bad

# Run sign-off's early checks on the placed partition and the synthesized top, each in a folder of its own
early-pair: $(BUILD)/ec_pair/place_detail.def
	timeout 1800 signoff run signoff/ec_pair.toml -j 4 --early $(BUILD)/ec_pair/place_detail.def --out $(BUILD)/ec_pair/early
early-top: $(BUILD)/gacrux_ec/synth.v
	timeout 1800 signoff run signoff/gacrux_ec.toml -j 4 --early $(BUILD)/gacrux_ec/synth.v --out $(BUILD)/gacrux_ec/early

# Lint-level elaboration of the partition at every legal bank count, and of the top
ELABORATE_FILES := sim/fakeram7_fault_pkg.sv sim/fakeram7_64x256.sv \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $(RTL_gacrux_ec)
elaborate:
	mkdir -p $(BUILD)/elaborate
	@for banks in 2 3 4; do \
	  echo "elaborate: ec_pair at BANKS = $$banks"; \
	  timeout 600 verilator --lint-only -Wno-fatal --top-module ec_pair -GBANKS=$$banks $(ELABORATE_FILES) \
	    > $(BUILD)/elaborate/ec_pair_$$banks.log 2>&1 || { tail -n 20 $(BUILD)/elaborate/ec_pair_$$banks.log; exit 1; }; \
	  echo "  $$(grep -c '^%Warning' $(BUILD)/elaborate/ec_pair_$$banks.log || true) warnings"; \
	done
	@echo "elaborate: gacrux_ec"
	@timeout 600 verilator --lint-only -Wno-fatal --top-module gacrux_ec $(ELABORATE_FILES) \
	  > $(BUILD)/elaborate/gacrux_ec.log 2>&1 || { tail -n 20 $(BUILD)/elaborate/gacrux_ec.log; exit 1; }
	@echo "  $$(grep -c '^%Warning' $(BUILD)/elaborate/gacrux_ec.log || true) warnings"
	@echo "elaborate: pass"

# Error crossing to all segments on
crossing:
	tests/crossing/run.sh

# Own checks on the routed netlists: SLVT share, scan shift, four-state reset
ROUTED := $(BUILD)/ec_pair/final.v $(BUILD)/gacrux_ec/final.v
$(BUILD)/%/place_detail.v: $(BUILD)/%/place_detail.odb ;
export CHECK_WORK ?= $(BUILD)/checks
check-slvt: $(ROUTED)
	tests/slvt/run.sh $(ROUTED)
check-slvt-bad: $(ROUTED)
	tests/slvt/run_bad.sh $(ROUTED)
check-scan: $(ROUTED)
	tests/scan/run.sh ec_pair $(BUILD)/ec_pair/final.v
	tests/scan/run.sh gacrux_ec $(ROUTED)
check-scan-bad: $(BUILD)/ec_pair/final.v
	tests/scan/run_bad.sh $(BUILD)/ec_pair/final.v
check-reset-rtl:
	tests/reset/run.sh
check-reset: $(ROUTED)
	tests/reset/run.sh
	tests/reset/run.sh gates $(ROUTED)
check-reset-bad: $(ROUTED)
	tests/reset/run_bad.sh $(ROUTED)
own-checks: check-slvt check-slvt-bad check-scan check-scan-bad check-reset check-reset-bad

ci:
	scripts/ci.sh

# IR drop maps of both rails at each level, from the voltage files of its last whole sign-off run
IR_LEVELS := ec_pair gacrux_ec
ir-maps:
	mkdir -p doc/pictures
	$(foreach level,$(IR_LEVELS),python3 scripts/ir_map.py $(BUILD)/signoff/$(level)/ir/VDD.voltage.csv --supply 0.63 \
	  --bin $(if $(filter gacrux_ec,$(level)),2.0,1.0) --zoom $(if $(filter gacrux_ec,$(level)),2,4) --out doc/pictures/ir_$(level)_VDD.png && \
	  python3 scripts/ir_map.py $(BUILD)/signoff/$(level)/ir/VSS.voltage.csv --supply 0.63 --ground \
	  --bin $(if $(filter gacrux_ec,$(level)),2.0,1.0) --zoom $(if $(filter gacrux_ec,$(level)),2,4) --out doc/pictures/ir_$(level)_VSS.png && ) true

# Hand-off views of the block: GDS, LEF, Liberty by corner, netlist, SPEF and the constraints of each mode
# They are release 1.4's, laid out under build/mend.
HANDOFF := $(BUILD)/handoff
HANDOFF_TOP := $(BUILD)/mend/gacrux_ec
HANDOFF_PAIR := $(BUILD)/mend/ec_pair
handoff: $(HANDOFF_TOP)/final.gds $(HANDOFF_TOP)/abstract.done $(HANDOFF_PAIR)/abstract.done
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	cp $(HANDOFF_TOP)/final.gds $(HANDOFF)/gacrux_ec.gds
	cp $(HANDOFF_TOP)/gacrux_ec.lef $(HANDOFF_TOP)/gacrux_ec_SS.lib $(HANDOFF_TOP)/gacrux_ec_TT.lib \
	  $(HANDOFF_TOP)/gacrux_ec_FF.lib $(HANDOFF)/
	cp $(HANDOFF_PAIR)/ec_pair.lef $(HANDOFF_PAIR)/ec_pair_SS.lib $(HANDOFF_PAIR)/ec_pair_TT.lib \
	  $(HANDOFF_PAIR)/ec_pair_FF.lib $(HANDOFF)/
	cp $(HANDOFF_TOP)/final.v $(HANDOFF)/gacrux_ec.v
	cp $(HANDOFF_PAIR)/final.v $(HANDOFF)/ec_pair.v
	cp $(HANDOFF_TOP)/final.spef $(HANDOFF)/gacrux_ec.spef
	cp $(HANDOFF_PAIR)/final.spef $(HANDOFF)/ec_pair.spef
	cp constraints/gacrux_ec_*.sdc $(HANDOFF)/
	cd $(HANDOFF) && sha256sum * > SHA256SUMS
	@echo "handoff: $$(ls $(HANDOFF) | wc -l) files in $(HANDOFF)"

# Rebuild every level to GDS, sign each off and run the own checks
signoff:
	scripts/signoff.sh

# Own checks that keep their rules beside their scripts
include $(wildcard tests/*/rules.mk)

# Release 1.4, the patched RTL of releases 1.1 to 1.4, laid out by this flow under build/mend
# The release 1.1 ECO (eco/eco.mk) is not part of the build; it runs at the commit of release 1.1.
ifndef MEND_LAYOUT
include mend/mend.mk
endif
