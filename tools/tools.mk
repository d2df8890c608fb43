# Tool commands

# Pin the thread count, so that runs repeat exactly
THREADS := 8

# Time-outs in seconds
SYNTH_TIMEOUT := 1800
PNR_TIMEOUT := 3600
EQUIV_TIMEOUT := 2400

# Keep the step lines and errors on the terminal, the rest in the log
PROGRESS := awk '/^== |^[a-z_]+: |^  |ERROR|Error|FLOW-04[012]/ {print; fflush()}'

# Synthesis: $(call synthesize,LEVEL)
synthesize = rm -rf $(BUILD)/$(1)/stages && \
  LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) SDC_FILE=$(SDC_$(1)) SYNTH_FILES="$(RTL_$(1))" THREADS=$(THREADS) \
  timeout $(SYNTH_TIMEOUT) gatesyn tools/synth.tcl 2>&1 | tee $(BUILD)/$(1)/synth.log | $(PROGRESS)

# Place and route step: $(call pnr,LEVEL,SCRIPT,LOG[,ENVIRONMENT])
pnr = $(4) LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) SDC_FILE=$(SDC_$(1)) THREADS=$(THREADS) \
  timeout $(PNR_TIMEOUT) laypnr -exit -no_splash -threads $(THREADS) $(2) 2>&1 | tee $(3) | $(PROGRESS)

# Equivalence of a placed level with its RTL: $(call equivalence,LEVEL,DATABASE)
equivalence = THREADS=$(THREADS) EQUIV_TIMEOUT=$(EQUIV_TIMEOUT) \
  tools/equiv.sh $(1) $(2) $(RTL_$(1)) 2>&1 | tee $(BUILD)/$(1)/equiv.log | $(PROGRESS)
