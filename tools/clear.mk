# Tool commands for stages and checks in a build folder of their own

# Synthesis into another folder: $(call synthesize_in,LEVEL,FOLDER,FILES)
synthesize_in = rm -rf $(2)/stages && mkdir -p $(2) && \
  LEVEL=$(1) BUILD_DIR=$(2) SDC_FILE=$(SDC_$(1)) SYNTH_FILES="$(3)" THREADS=$(THREADS) \
  timeout $(SYNTH_TIMEOUT) gatesyn tools/synth.tcl 2>&1 | tee $(2)/synth.log | $(PROGRESS)

# Place and route step in another folder: $(call pnr_in,LEVEL,FOLDER,SCRIPT,LOG[,ENVIRONMENT])
pnr_in = $(5) LEVEL=$(1) BUILD_DIR=$(2) SDC_FILE=$(SDC_$(1)) THREADS=$(THREADS) \
  timeout $(PNR_TIMEOUT) laypnr -exit -no_splash -threads $(THREADS) $(3) 2>&1 | tee $(4) | $(PROGRESS)

# Equivalence of a layout in another folder: $(call equivalence_in,LEVEL,DATABASE,FOLDER,FILES)
equivalence_in = EQUIV_BUILD=$(3) THREADS=$(THREADS) EQUIV_TIMEOUT=$(EQUIV_TIMEOUT) \
  tools/equiv.sh $(1) $(2) $(4) 2>&1 | tee $(3)/equiv.log | $(PROGRESS)

# Script in the place and route tool: $(call pnr_script,SCRIPT[,ENVIRONMENT])
pnr_script = $(2) timeout $(PNR_TIMEOUT) laypnr -exit -no_splash -threads $(THREADS) $(1)
