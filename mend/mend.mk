# Release 1.2: the corrections of release 1.1, laid out by a new run of the flow

include tools/clear.mk

.PHONY: fix-sources fix-layout fix-pair fix-top fix-pictures fix-flow fix-early-pair fix-early-top
FIX := $(BUILD)/fix
FIX_PATCHES := eco/rtl.patch eco/tb.patch fix/rtl.patch fix/tb.patch

# Apply release 1.1's patches and then the corrections to a copy of the released RTL and bench
$(call refresh,fix,src,$(FIX_PATCHES) $(sort $(wildcard rtl/*.sv tb/*)))
$(FIX)/src.done: $(FIX)/src.stamp
	rm -rf $(FIX)/src && mkdir -p $(FIX)/src
	cp -r rtl tb $(FIX)/src/
	$(foreach patch,$(FIX_PATCHES),patch -d $(FIX)/src -p1 --batch --forward --no-backup-if-mismatch < $(patch) && ) true
	touch $@
fix-sources: $(FIX)/src.done

# Run the flow's own stages on the patched RTL, with every level under build/fix
# The sub-make reads the patched files when it starts, so their content sets its stage stamps.
FIX_RTL_ec_pair := $(call json_files,fix/ec_pair.json)
FIX_RTL_gacrux_ec := $(call json_files,fix/design.json)
fix_make = $(MAKE) --no-print-directory BUILD=$(FIX) FIX_LAYOUT=1 \
  RTL_ec_pair="$(FIX_RTL_ec_pair)" RTL_gacrux_ec="$(FIX_RTL_gacrux_ec)" $(1)
fix-pair: $(FIX)/src.done
	$(call fix_make,gds-pair abstract-ec_pair)
fix-top: fix-pair
	$(call fix_make,gds-top abstract-gacrux_ec)
fix-layout: fix-pair fix-top

# Layout pictures of release 1.2 for the documents
fix-pictures: $(FIX)/src.done
	$(call fix_make,pictures)

# Take the sub-make's results from it, so that the level rules of this make never match them
FIX_OUTPUTS := final.odb final.def final.v final.spef final.gds abstract.done
$(addprefix $(FIX)/ec_pair/,$(FIX_OUTPUTS)): fix-pair ;
$(addprefix $(FIX)/gacrux_ec/,$(FIX_OUTPUTS)): fix-top ;

# Partition flow through detailed placement with its checks and equivalence proof, and the early sign-off checks
fix-flow: $(FIX)/src.done
	EQUIV_BUILD=$(FIX)/ec_pair $(call fix_make,ci-flow)
fix-early-pair: $(FIX)/src.done
	$(call fix_make,place_detail-ec_pair)
	timeout 1800 signoff run signoff/ec_pair_fix.toml -j 4 --early $(FIX)/ec_pair/place_detail.def --out $(FIX)/ec_pair/early
fix-early-top: $(FIX)/src.done
	$(call fix_make,synth-gacrux_ec)
	timeout 1800 signoff run signoff/gacrux_ec_fix.toml -j 4 --early $(FIX)/gacrux_ec/synth.v --out $(FIX)/gacrux_ec/early

include fix/checks.mk
