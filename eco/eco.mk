# Release 1.1: coefficient clear, as a functional ECO on the released layout

include tools/clear.mk

.PHONY: clear-start clear-sources clear-edit clear-pair clear-top clear-equivalence clear-equivalence-bad clear-start-bad clear-picture
CLEAR := $(BUILD)/clear
CLEAR_PATCHES := eco/rtl.patch eco/tb.patch

# Apply the patches to a copy of the released RTL and bench
$(call refresh,clear,src,$(CLEAR_PATCHES) $(sort $(wildcard rtl/*.sv tb/*)))
$(CLEAR)/src.done: $(CLEAR)/src.stamp
	rm -rf $(CLEAR)/src && mkdir -p $(CLEAR)/src
	cp -r rtl tb $(CLEAR)/src/
	patch -d $(CLEAR)/src -p1 --batch --forward --no-backup-if-mismatch < eco/rtl.patch
	patch -d $(CLEAR)/src -p1 --batch --forward --no-backup-if-mismatch < eco/tb.patch
	touch $@
clear-sources: $(CLEAR)/src.done

# Synthesize the patched partition, as the reference of the equivalence checks
CLEAR_RTL_ec_pair := $(addprefix $(CLEAR)/src/,$(filter rtl/%,$(shell python3 -c 'import json, sys; print(" ".join(f.split("build/clear/src/", 1)[-1] for f in json.load(open(sys.argv[1]))["files"]))' eco/ec_pair.json)))
# The bench patch is left out of its inputs, so that a bench change does not synthesize again.
$(call refresh,clear/ec_pair,synth,tools/tools.mk tools/clear.mk tools/synth.tcl flow/ec_pair.cfg.tcl eco/rtl.patch $(RTL_ec_pair) $(wildcard constraints/ec_pair_*.sdc))
$(CLEAR)/ec_pair/synth.v: $(CLEAR)/ec_pair/synth.stamp | $(CLEAR)/src.done
	$(call synthesize_in,ec_pair,$(CLEAR)/ec_pair,$(CLEAR_RTL_ec_pair))
	touch $@

# Start from the released layouts, which must be release 1.0's byte for byte
CLEAR_PAIR := $(CLEAR)/ec_pair
CLEAR_TOP := $(CLEAR)/gacrux_ec
RELEASED := $(BUILD)/ec_pair/final.def $(BUILD)/ec_pair/final.gds $(BUILD)/gacrux_ec/final.def $(BUILD)/gacrux_ec/final.gds
$(CLEAR)/start.done: eco/release_1_0.sha256 $(RELEASED) $(BUILD)/ec_pair/final.odb
	mkdir -p $(CLEAR_PAIR)
	sed 's#build/#$(BUILD)/#' eco/release_1_0.sha256 | sha256sum -c - | tee $(CLEAR)/start.log
	cp $(BUILD)/ec_pair/final.odb $(CLEAR_PAIR)/start.odb
	touch $@

# Netlist edits, placement, scan stitch and the incremental route
clear_stage_inputs := tools/tools.mk tools/clear.mk flow/setup.tcl flow/ec_pair.cfg.tcl $(SDC_ec_pair)
$(call refresh,clear/ec_pair,eco,$(clear_stage_inputs) eco/clear_edit.tcl)
$(CLEAR_PAIR)/eco.odb: $(CLEAR_PAIR)/eco.stamp $(CLEAR)/start.done
	$(call pnr_in,ec_pair,$(CLEAR_PAIR),eco/clear_edit.tcl,$(CLEAR_PAIR)/eco.log)
	touch $@
clear-edit: $(CLEAR_PAIR)/eco.odb

# Fill, final database with its netlist and extracted timing, and the views by corner, by the release's own scripts
$(call refresh,clear/ec_pair,fill,$(CLEAR_PAIR)/eco.stamp $(clear_stage_inputs) flow/fill.tcl)
$(call refresh,clear/ec_pair,final,$(CLEAR_PAIR)/fill.stamp $(clear_stage_inputs) flow/final.tcl)
$(call refresh,clear/ec_pair,abstract,$(CLEAR_PAIR)/final.stamp $(clear_stage_inputs) flow/abstract.tcl)
$(CLEAR_PAIR)/fill.odb: $(CLEAR_PAIR)/fill.stamp $(CLEAR_PAIR)/eco.odb
	$(call pnr_in,ec_pair,$(CLEAR_PAIR),flow/fill.tcl,$(CLEAR_PAIR)/fill.log)
	touch $@
$(CLEAR_PAIR)/final.odb: $(CLEAR_PAIR)/final.stamp $(CLEAR_PAIR)/fill.odb
	$(call pnr_in,ec_pair,$(CLEAR_PAIR),flow/final.tcl,$(CLEAR_PAIR)/final.log)
	touch $@ $(CLEAR_PAIR)/final.def $(CLEAR_PAIR)/final.v $(CLEAR_PAIR)/final.spef
$(CLEAR_PAIR)/final.def $(CLEAR_PAIR)/final.v $(CLEAR_PAIR)/final.spef: $(CLEAR_PAIR)/final.odb ;
$(CLEAR_PAIR)/abstract.done: $(CLEAR_PAIR)/abstract.stamp $(CLEAR_PAIR)/final.odb
	$(foreach corner,SS TT FF,$(call pnr_in,ec_pair,$(CLEAR_PAIR),flow/abstract.tcl,$(CLEAR_PAIR)/abstract_$(corner).log,CORNER=$(corner)) && ) touch $@

# GDS of the partition
clear_stream = timeout 1200 python3 flow/stream_gds.py --def $(2) --top $(1) --tech $(ASAP7)/KLayout/asap7.lyt \
  $(foreach lef,$(CELL_LEFS) $(ASAP7)/lef/fakeram7_64x256.lef $(3),--lef $(lef)) $(foreach gds,$(CELL_GDS) $(4),--gds $(gds)) \
  --empty 'fakeram7_.*' --out $(CLEAR)/$(1)/final.gds 2>&1 | tee $(CLEAR)/$(1)/gds.log
$(CLEAR_PAIR)/final.gds: $(CLEAR_PAIR)/final.def flow/stream_gds.py
	$(call clear_stream,ec_pair,$<)

# The released top, with the partition's new GDS merged in its cells
$(CLEAR_TOP)/final.def: $(CLEAR)/start.done
	mkdir -p $(CLEAR_TOP)
	cp $(BUILD)/gacrux_ec/final.def $(BUILD)/gacrux_ec/final.odb $(BUILD)/gacrux_ec/final.v $(BUILD)/gacrux_ec/final.spef $(CLEAR_TOP)/
	touch $@
$(CLEAR_TOP)/final.gds: $(CLEAR_TOP)/final.def $(CLEAR_PAIR)/final.gds $(CLEAR_PAIR)/abstract.done flow/stream_gds.py
	$(call clear_stream,gacrux_ec,$<,$(CLEAR_PAIR)/ec_pair.lef,$(CLEAR_PAIR)/final.gds)

# The top's views against the partition's new views
$(call refresh,clear/gacrux_ec,abstract,$(CLEAR)/start.done tools/tools.mk tools/clear.mk flow/setup.tcl flow/gacrux_ec.cfg.tcl $(wildcard constraints/gacrux_ec_*.sdc) flow/abstract.tcl)
$(CLEAR_TOP)/abstract.done: $(CLEAR_TOP)/abstract.stamp $(CLEAR_TOP)/final.def $(CLEAR_PAIR)/abstract.done
	$(foreach corner,SS TT FF,$(call pnr_in,gacrux_ec,$(CLEAR_TOP),flow/abstract.tcl,$(CLEAR_TOP)/abstract_$(corner).log,CORNER=$(corner)) && ) touch $@

clear-pair: $(CLEAR_PAIR)/final.gds $(CLEAR_PAIR)/abstract.done
clear-top: $(CLEAR_TOP)/final.gds $(CLEAR_TOP)/abstract.done
include eco/checks.mk

# Equivalence of the ECO'd partition with the patched RTL
clear-equivalence: $(CLEAR_PAIR)/final.odb $(CLEAR_PAIR)/synth.v
	$(call equivalence_in,ec_pair,$(CLEAR_PAIR)/final.odb,$(CLEAR_PAIR),$(CLEAR_RTL_ec_pair))

# Show that the equivalence check fails on a wrong edit, in a folder of its own
clear-equivalence-bad: $(CLEAR_PAIR)/final.odb $(CLEAR_PAIR)/synth.v
	rm -rf $(CLEAR)/equiv_bad && mkdir -p $(CLEAR)/equiv_bad && cp -r $(CLEAR_PAIR)/stages $(CLEAR)/equiv_bad/
	$(call pnr_script,tests/cases/clear_bad_edit.tcl,BAD_INPUT=$(CLEAR_PAIR)/final.odb BAD_OUTPUT=$(CLEAR)/equiv_bad/final.odb) \
	  > $(CLEAR)/equiv_bad/edit.log 2>&1 || { tail -n 5 $(CLEAR)/equiv_bad/edit.log; exit 1; }
	! $(call equivalence_in,ec_pair,$(CLEAR)/equiv_bad/final.odb,$(CLEAR)/equiv_bad,$(CLEAR_RTL_ec_pair))
	@echo "clear-equivalence-bad: the check failed on the wrong edit, as it must"

# Show that the start check fails on a layout that is not the release
clear-start-bad: $(RELEASED)
	rm -rf $(CLEAR)/start_bad && mkdir -p $(CLEAR)/start_bad
	sed 's/^\(COMPONENTS [0-9]*\)/\1 /' $(BUILD)/ec_pair/final.def > $(CLEAR)/start_bad/final.def
	! sed 's#build/ec_pair/final.def#$(CLEAR)/start_bad/final.def#; s#build/#$(BUILD)/#' eco/release_1_0.sha256 | sha256sum -c - \
	  > $(CLEAR)/start_bad/check.log 2>&1
	grep -q "start_bad/final.def: FAILED" $(CLEAR)/start_bad/check.log
	@echo "clear-start-bad: the start check failed on a changed DEF, as it must"

# Picture of the ECO'd partition with the added cells marked in red
doc/pictures/ec_pair_clear.png: $(CLEAR_PAIR)/final.def eco/clear_picture.tcl eco/clear_marks.py
	mkdir -p doc/pictures
	QT_QPA_PLATFORM=offscreen BUILD_DIR=$(CLEAR_PAIR) PICTURE_PNG=$(CLEAR_PAIR)/picture.png \
	  timeout 600 openroad -no_init -exit eco/clear_picture.tcl > $(CLEAR_PAIR)/picture.log 2>&1
	$(PYTHON_EXE) eco/clear_marks.py $(CLEAR_PAIR)/picture.png $(CLEAR_PAIR)/clear_edit.rpt \
	  --die 143.37 98.28 --resolution 0.22 --out $@
clear-picture: doc/pictures/ec_pair_clear.png
clear-start: $(CLEAR)/start.done
