# Walpolar-DFE flow

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

DESIGN := walpolar_dfe
BUILD := build/flow
DESIGN_JSON ?= design.json
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export THREADS PLATFORM_DIR

# Sources named by the design description
json_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' $(DESIGN_JSON) $(1) 2>/dev/null)
RTL_FILES := $(call json_list,files)
RTL_INCLUDES := $(call json_list,inc)
RTL_HEADERS := $(foreach folder,$(RTL_INCLUDES),$(wildcard $(folder)/*.svh $(folder)/*.vh))
# Kit cells and macros come from Liberty, so their simulation models stay out of synthesis
SYNTH_FILES := $(filter-out rtl/cell_models/% rtl/macro_models/%,$(RTL_FILES))
SDC_FILES := $(wildcard constraints/*.sdc)
LAYOUT_COMMON := flow/settings.tcl flow/reports.tcl tools/flow.mk $(SDC_FILES)
STAGE_COMMON := flow/load.tcl $(LAYOUT_COMMON)

include tools/flow.mk

all: place

synth: $(BUILD)/synth/$(DESIGN).v
floorplan: $(BUILD)/floorplan/$(DESIGN).odb
place: $(BUILD)/place/$(DESIGN).odb $(BUILD)/place/layout.png

# Renew a stage's stamp only when the content of its inputs changes
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@D) has new inputs"; fi
endef

# Make the build folder, also where build is a link to a missing folder
$(BUILD)/.made:
	@if [ -L build ] && [ ! -d build ]; then mkdir -p "$$(readlink build)"; fi
	@mkdir -p $(BUILD) && touch $@

# Synthesis
$(BUILD)/synth/inputs.sha256: $(DESIGN_JSON) $(RTL_FILES) $(RTL_HEADERS) tools/synth.tcl $(LAYOUT_COMMON) FORCE \
    | $(BUILD)/.made
	@test -n "$(SYNTH_FILES)" || { echo "synth: $(DESIGN_JSON) names no RTL files"; exit 1; }
	$(stamp)

$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.sha256
	@echo "synth: $(words $(SYNTH_FILES)) RTL files, $(THREADS) threads"
	SYNTH_DIR=$(BUILD)/synth RTL_FILES="$(SYNTH_FILES)" RTL_INCLUDES="$(RTL_INCLUDES)" \
	  $(SYNTH_RUN) 2>&1 | tee $(BUILD)/synth/synth.log

# Layout stages, each from the checkpoint before it
$(BUILD)/floorplan/inputs.sha256: $(BUILD)/synth/$(DESIGN).v flow/floorplan.tcl $(LAYOUT_COMMON) FORCE
	$(stamp)
$(BUILD)/pdn/inputs.sha256: $(BUILD)/floorplan/$(DESIGN).odb flow/pdn.tcl $(STAGE_COMMON) FORCE
	$(stamp)
$(BUILD)/scan_swap/inputs.sha256: $(BUILD)/pdn/$(DESIGN).odb flow/scan_swap.tcl flow/scan_trace.tcl \
    $(STAGE_COMMON) FORCE
	$(stamp)
$(BUILD)/global_place/inputs.sha256: $(BUILD)/scan_swap/$(DESIGN).odb flow/global_place.tcl $(STAGE_COMMON) FORCE
	$(stamp)
$(BUILD)/scan_stitch/inputs.sha256: $(BUILD)/global_place/$(DESIGN).odb flow/scan_stitch.tcl flow/scan_trace.tcl \
    $(STAGE_COMMON) FORCE
	$(stamp)
$(BUILD)/place/inputs.sha256: $(BUILD)/scan_stitch/$(DESIGN).odb flow/detail_place.tcl $(STAGE_COMMON) FORCE
	$(stamp)

$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/floorplan/inputs.sha256
	$(PNR_RUN) flow/floorplan.tcl 2>&1 | tee $(BUILD)/floorplan/floorplan.log
$(BUILD)/pdn/$(DESIGN).odb: $(BUILD)/pdn/inputs.sha256
	$(PNR_RUN) flow/pdn.tcl 2>&1 | tee $(BUILD)/pdn/pdn.log
$(BUILD)/scan_swap/$(DESIGN).odb: $(BUILD)/scan_swap/inputs.sha256
	$(PNR_RUN) flow/scan_swap.tcl 2>&1 | tee $(BUILD)/scan_swap/scan_swap.log
$(BUILD)/global_place/$(DESIGN).odb: $(BUILD)/global_place/inputs.sha256
	$(PNR_RUN) flow/global_place.tcl 2>&1 | tee $(BUILD)/global_place/global_place.log
$(BUILD)/scan_stitch/$(DESIGN).odb: $(BUILD)/scan_stitch/inputs.sha256
	$(PNR_RUN) flow/scan_stitch.tcl 2>&1 | tee $(BUILD)/scan_stitch/scan_stitch.log
$(BUILD)/place/$(DESIGN).odb: $(BUILD)/place/inputs.sha256
	$(PNR_RUN) flow/detail_place.tcl 2>&1 | tee $(BUILD)/place/detail_place.log

# Picture of the placement
$(BUILD)/place/layout.png: $(BUILD)/place/$(DESIGN).odb flow/layout_image.tcl
	@rm -f $@
	QT_QPA_PLATFORM=offscreen IMAGE_STAGE=place \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/layout_image.tcl 2>&1 | tee $(BUILD)/place/layout_image.log
	@test -s $@

# Floorplan and scan check, and its own test on spoiled layouts
check: $(BUILD)/place/$(DESIGN).odb
	$(PNR_RUN) flow/check_floorplan.tcl 2>&1 | tee $(BUILD)/place/check.log

check-selftest: $(BUILD)/place/$(DESIGN).odb
	CHECK_RUN="$(PNR_RUN) flow/check_floorplan.tcl" flow/check_selftest.sh $(BUILD)/place/$(DESIGN).def \
	  $(BUILD)/check_selftest

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/pdn $(BUILD)/scan_swap $(BUILD)/global_place \
	  $(BUILD)/scan_stitch $(BUILD)/place $(BUILD)/check_selftest $(BUILD)/.made

FORCE:

.PHONY: all synth floorplan place check check-selftest clean FORCE
