# Tool command lines

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# Synthesis: a script with its own run record, so that only a clean end counts
SYNTH_RUN = $(SYNTH_TOOL) --run-record $(BUILD)/synth/run.json tools/synth.tcl

# Layout: one script a stage, threads pinned
PNR_RUN = $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit

# Versions for tools/README.rst
tool-versions:
	@for tool in $(SYNTH_TOOL) $(PNR_TOOL) $(SIM_TOOL) $(EQUIV_TOOL); do $$tool --version | head -1; done

.PHONY: tool-versions
