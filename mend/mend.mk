# Releases 1.3 and 1.4: the mends of release 1.2 and of release 1.3, laid out by a new run of the flow

include tools/clear.mk

.PHONY: mend-sources mend-layout mend-pair mend-top mend-pictures mend-flow mend-early-pair mend-early-top
MEND := $(BUILD)/mend
MEND_PATCHES := eco/rtl.patch eco/tb.patch fix/rtl.patch fix/tb.patch mend/rtl.patch mend/tb.patch repair/rtl.patch

# Apply release 1.1's patches, release 1.2's corrections, release 1.3's mends and release 1.4's mend to a copy of the released RTL and bench
$(call refresh,mend,src,$(MEND_PATCHES) $(sort $(wildcard rtl/*.sv tb/*)))
$(MEND)/src.done: $(MEND)/src.stamp
	rm -rf $(MEND)/src && mkdir -p $(MEND)/src
	cp -r rtl tb $(MEND)/src/
	$(foreach patch,$(MEND_PATCHES),patch -d $(MEND)/src -p1 --batch --forward --no-backup-if-mismatch < $(patch) && ) true
	touch $@
mend-sources: $(MEND)/src.done

# Run the flow's own stages on the patched RTL, with every level under build/mend
# The sub-make reads the patched files when it starts, so their content sets its stage stamps.
MEND_RTL_ec_pair := $(call json_files,mend/ec_pair.json)
MEND_RTL_gacrux_ec := $(call json_files,mend/design.json)
mend_make = $(MAKE) --no-print-directory BUILD=$(MEND) MEND_LAYOUT=1 \
  RTL_ec_pair="$(MEND_RTL_ec_pair)" RTL_gacrux_ec="$(MEND_RTL_gacrux_ec)" $(1)
mend-pair: $(MEND)/src.done
	$(call mend_make,gds-pair abstract-ec_pair)
mend-top: mend-pair
	$(call mend_make,gds-top abstract-gacrux_ec)
mend-layout: mend-pair mend-top

# Layout pictures of release 1.4 for the documents
mend-pictures: $(MEND)/src.done
	$(call mend_make,pictures)

# Take the sub-make's results from it, so that the level rules of this make never match them
MEND_OUTPUTS := final.odb final.def final.v final.spef final.gds abstract.done
$(addprefix $(MEND)/ec_pair/,$(MEND_OUTPUTS)): mend-pair ;
$(addprefix $(MEND)/gacrux_ec/,$(MEND_OUTPUTS)): mend-top ;

# Partition flow through detailed placement with its checks and equivalence proof, and the early sign-off checks
mend-flow: $(MEND)/src.done
	EQUIV_BUILD=$(MEND)/ec_pair $(call mend_make,ci-flow)
mend-early-pair: $(MEND)/src.done
	$(call mend_make,place_detail-ec_pair)
	timeout 1800 signoff run signoff/ec_pair_mend.toml -j 4 --early $(MEND)/ec_pair/place_detail.def --out $(MEND)/ec_pair/early
mend-early-top: $(MEND)/src.done
	$(call mend_make,synth-gacrux_ec)
	timeout 1800 signoff run signoff/gacrux_ec_mend.toml -j 4 --early $(MEND)/gacrux_ec/synth.v --out $(MEND)/gacrux_ec/early

include mend/checks.mk
