# Walpolar-DFE flow

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

DESIGN := walpolar_dfe
BUILD := build/flow
# A release made in metal alone takes its final layout from the committed final DEF of the release before
# it, changed by its change list, in place of the main flow's final stage: set ECO_BASE to that DEF's folder
# and ECO_CHANGES to the list. Both stay empty for a release on all layers.
ECO_BASE :=
ECO_CHANGES :=
DESIGN_JSON ?= design.json
THREADS ?= 8
PYTHON_EXE ?= python3
MACROS := fakeram_256x64 fakeregfile_128x64 fakeram7_256x32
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
SCENE_COMMON := flow/load_scenes.tcl flow/scenes.tcl $(LAYOUT_COMMON)

include tools/flow.mk
include tools/equiv.mk

all: place

synth: $(BUILD)/synth/$(DESIGN).v
floorplan: $(BUILD)/floorplan/$(DESIGN).odb
place: $(BUILD)/place/$(DESIGN).odb $(BUILD)/place/layout.png $(BUILD)/place/units.png
cts-trial: $(BUILD)/cts_trial/$(DESIGN).odb $(BUILD)/cts_trial/layout.png
cts: $(BUILD)/cts/$(DESIGN).odb $(BUILD)/cts/layout.png
global-route: $(BUILD)/global_route/$(DESIGN).odb $(BUILD)/global_route/layout.png
detail-route: $(BUILD)/detail_route/$(DESIGN).odb
route-eco: $(BUILD)/route_eco/$(DESIGN).odb
final: $(BUILD)/final/$(DESIGN).gds $(BUILD)/final/layout.png
handoff: $(BUILD)/handoff/.done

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
$(BUILD)/floorplan/inputs.sha256: $(BUILD)/synth/$(DESIGN).v flow/floorplan.tcl constraints/pins.csv $(LAYOUT_COMMON) \
    FORCE
	$(stamp)
$(BUILD)/pdn/inputs.sha256: $(BUILD)/floorplan/$(DESIGN).odb flow/pdn.tcl $(STAGE_COMMON) FORCE
	$(stamp)
$(BUILD)/scan_swap/inputs.sha256: $(BUILD)/pdn/$(DESIGN).odb flow/scan_swap.tcl flow/scan_trace.tcl \
    $(STAGE_COMMON) FORCE
	$(stamp)
$(BUILD)/spare_cells/inputs.sha256: $(BUILD)/scan_swap/$(DESIGN).odb flow/spare_cells.tcl $(STAGE_COMMON) FORCE
	$(stamp)
$(BUILD)/global_place/inputs.sha256: $(BUILD)/spare_cells/$(DESIGN).odb flow/global_place.tcl $(STAGE_COMMON) FORCE
	$(stamp)
$(BUILD)/scan_stitch/inputs.sha256: $(BUILD)/global_place/$(DESIGN).odb flow/scan_stitch.tcl flow/scan_trace.tcl \
    $(STAGE_COMMON) FORCE
	$(stamp)
$(BUILD)/place/inputs.sha256: $(BUILD)/scan_stitch/$(DESIGN).odb flow/detail_place.tcl $(STAGE_COMMON) FORCE
	$(stamp)
$(BUILD)/cts_trial/inputs.sha256: $(BUILD)/place/$(DESIGN).odb flow/cts_trial.tcl $(STAGE_COMMON) FORCE
	$(stamp)
$(BUILD)/cts/inputs.sha256: $(BUILD)/place/$(DESIGN).odb flow/cts.tcl flow/chain_order.tcl flow/scan_trace.tcl \
    flow/macro_tree.tcl flow/scan_branches.tcl flow/scan_branch_measure.tcl flow/scenes.tcl $(STAGE_COMMON) FORCE
	$(stamp)
$(BUILD)/global_route/inputs.sha256: $(BUILD)/cts/$(DESIGN).odb flow/global_route.tcl $(SCENE_COMMON) FORCE
	$(stamp)
$(BUILD)/detail_route/inputs.sha256: $(BUILD)/global_route/$(DESIGN).odb flow/detail_route.tcl flow/routing.tcl $(SCENE_COMMON) FORCE
	$(stamp)
$(BUILD)/route_eco/inputs.sha256: $(BUILD)/detail_route/$(DESIGN).odb flow/route_eco.tcl flow/routing.tcl $(SCENE_COMMON) FORCE
	$(stamp)
ifeq ($(ECO_BASE),)
$(BUILD)/final/inputs.sha256: $(BUILD)/route_eco/$(DESIGN).odb flow/final.tcl $(SCENE_COMMON) FORCE
	$(stamp)
else
$(BUILD)/eco_start/inputs.sha256: $(ECO_BASE)/$(DESIGN).def.gz $(ECO_BASE)/$(DESIGN).def.sha256 flow/eco_start.tcl \
    $(LAYOUT_COMMON) FORCE | $(BUILD)/.made
	$(stamp)
$(BUILD)/final/inputs.sha256: $(BUILD)/eco_start/$(DESIGN).odb flow/eco_rejoin.py flow/eco.tcl flow/routing.tcl \
    $(ECO_CHANGES) $(SCENE_COMMON) FORCE
	$(stamp)
endif
$(BUILD)/final/gds.sha256: $(BUILD)/final/$(DESIGN).odb flow/gds_merge.py FORCE
	$(stamp)

$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/floorplan/inputs.sha256
	$(PNR_RUN) flow/floorplan.tcl 2>&1 | tee $(BUILD)/floorplan/floorplan.log
$(BUILD)/pdn/$(DESIGN).odb: $(BUILD)/pdn/inputs.sha256
	$(PNR_RUN) flow/pdn.tcl 2>&1 | tee $(BUILD)/pdn/pdn.log
$(BUILD)/scan_swap/$(DESIGN).odb: $(BUILD)/scan_swap/inputs.sha256
	$(PNR_RUN) flow/scan_swap.tcl 2>&1 | tee $(BUILD)/scan_swap/scan_swap.log
$(BUILD)/spare_cells/$(DESIGN).odb: $(BUILD)/spare_cells/inputs.sha256
	$(PNR_RUN) flow/spare_cells.tcl 2>&1 | tee $(BUILD)/spare_cells/spare_cells.log
$(BUILD)/global_place/$(DESIGN).odb: $(BUILD)/global_place/inputs.sha256
	$(PNR_RUN) flow/global_place.tcl 2>&1 | tee $(BUILD)/global_place/global_place.log
$(BUILD)/scan_stitch/$(DESIGN).odb: $(BUILD)/scan_stitch/inputs.sha256
	$(PNR_RUN) flow/scan_stitch.tcl 2>&1 | tee $(BUILD)/scan_stitch/scan_stitch.log
$(BUILD)/place/$(DESIGN).odb: $(BUILD)/place/inputs.sha256
	$(PNR_RUN) flow/detail_place.tcl 2>&1 | tee $(BUILD)/place/detail_place.log
$(BUILD)/cts_trial/$(DESIGN).odb: $(BUILD)/cts_trial/inputs.sha256
	$(PNR_RUN) flow/cts_trial.tcl 2>&1 | tee $(BUILD)/cts_trial/cts_trial.log
$(BUILD)/cts/$(DESIGN).odb: $(BUILD)/cts/inputs.sha256
	$(PNR_RUN) flow/cts.tcl 2>&1 | tee $(BUILD)/cts/cts.log
$(BUILD)/global_route/$(DESIGN).odb: $(BUILD)/global_route/inputs.sha256
	$(PNR_RUN) flow/global_route.tcl 2>&1 | tee $(BUILD)/global_route/global_route.log
$(BUILD)/detail_route/$(DESIGN).odb: $(BUILD)/detail_route/inputs.sha256
	$(PNR_RUN) flow/detail_route.tcl 2>&1 | tee $(BUILD)/detail_route/detail_route.log
$(BUILD)/route_eco/$(DESIGN).odb: $(BUILD)/route_eco/inputs.sha256
	$(PNR_RUN) flow/route_eco.tcl 2>&1 | tee $(BUILD)/route_eco/route_eco.log
ifeq ($(ECO_BASE),)
$(BUILD)/final/$(DESIGN).odb: $(BUILD)/final/inputs.sha256
	$(PNR_RUN) flow/final.tcl 2>&1 | tee $(BUILD)/final/final.log
else
# Check the start DEF against its recorded sha256 before the ECO reads it
$(BUILD)/eco_start/$(DESIGN).odb: $(BUILD)/eco_start/inputs.sha256 flow/eco_start_check.sh
	flow/eco_start_check.sh $(ECO_BASE) $(BUILD)/eco_start
	$(PNR_RUN) flow/eco_start.tcl 2>&1 | tee $(BUILD)/eco_start/eco_start.log
$(BUILD)/final/$(DESIGN).odb: $(BUILD)/final/inputs.sha256
	$(PYTHON_EXE) flow/eco_rejoin.py $(BUILD)/eco_start/$(DESIGN).def $(ECO_CHANGES) $(BUILD)/final/rejoined.def \
	  --lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) 2>&1 | tee $(BUILD)/final/eco.log
	ECO_CHANGES=$(ECO_CHANGES) ECO_DEF=$(BUILD)/final/rejoined.def $(PNR_RUN) flow/eco.tcl 2>&1 | tee -a $(BUILD)/final/eco.log
endif

# GDS merge of the ECO's start DEF, to list the masks that the ECO changes
$(BUILD)/eco_start/$(DESIGN).gds: $(BUILD)/eco_start/$(DESIGN).odb flow/gds_merge.py
	$(PYTHON_EXE) flow/gds_merge.py $(BUILD)/eco_start/$(DESIGN).def $@ \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) 2>&1 | tee $(BUILD)/eco_start/gds_merge.log

# The ECO start's hash check on spoiled copies
eco-start-selftest:
	flow/eco_start_check_selftest.sh $(ECO_BASE) $(BUILD)/eco_start_selftest

# Rebuild the ECO's start layout from the commit of its release, and compare its DEF with the recorded one
ECO_BASE_COMMIT := ea81e2a
rebuild-check:
	@rm -rf $(BUILD)/rebuild && mkdir -p $(BUILD)/rebuild
	git clone -q --no-local . $(BUILD)/rebuild/repo
	git -C $(BUILD)/rebuild/repo checkout -q $(ECO_BASE_COMMIT)
	$(MAKE) -C $(BUILD)/rebuild/repo THREADS=$(THREADS) build/flow/final/$(DESIGN).odb > $(BUILD)/rebuild/flow.log 2>&1
	@recorded=$$(cut -d' ' -f1 $(ECO_BASE)/$(DESIGN).def.sha256); \
	rebuilt=$$(sha256sum $(BUILD)/rebuild/repo/build/flow/final/$(DESIGN).def | cut -d' ' -f1); \
	if [ "$$rebuilt" = "$$recorded" ]; then \
	  echo "rebuild-check: the final DEF rebuilt from commit $(ECO_BASE_COMMIT) equals the recorded one ($${recorded:0:16})"; \
	else \
	  echo "rebuild-check: the final DEF rebuilt from commit $(ECO_BASE_COMMIT) differs from the recorded one ($${rebuilt:0:16} against $${recorded:0:16})"; \
	  exit 1; \
	fi

.PHONY: eco-start-selftest rebuild-check

# GDS layers that differ between the ECO's start and its final layout, for the mask order, and the list's
# own test on spoiled copies
mask-list: $(BUILD)/eco_start/$(DESIGN).gds $(BUILD)/final/$(DESIGN).gds
	$(PYTHON_EXE) flow/mask_list.py $(BUILD)/eco_start/$(DESIGN).gds $(BUILD)/final/$(DESIGN).gds \
	  --out $(BUILD)/final/mask_list.txt 2>&1 | tee $(BUILD)/final/mask_list.log

mask-list-selftest: $(BUILD)/eco_start/$(DESIGN).gds $(BUILD)/final/$(DESIGN).gds
	PYTHON_EXE=$(PYTHON_EXE) flow/mask_list_selftest.sh $(BUILD)/eco_start/$(DESIGN).gds \
	  $(BUILD)/final/$(DESIGN).gds $(BUILD)/mask_list_selftest

.PHONY: mask-list mask-list-selftest

# GDS merge of the final DEF with the kit's cell layouts
$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/gds.sha256
	$(PYTHON_EXE) flow/gds_merge.py $(BUILD)/final/$(DESIGN).def $@ \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) 2>&1 | tee $(BUILD)/final/gds_merge.log

# Hand-off views: GDS, abstract, timing views by mode and corner, netlist, parasitics and constraints
$(BUILD)/handoff/inputs.sha256: $(BUILD)/final/$(DESIGN).gds flow/handoff.tcl flow/scenes.tcl $(LAYOUT_COMMON) FORCE
	$(stamp)

$(BUILD)/handoff/.done: $(BUILD)/handoff/inputs.sha256
	@for corner in ss ff; do \
	  HANDOFF_CORNER=$$corner $(PNR_RUN) flow/handoff.tcl > $(BUILD)/handoff/handoff_$$corner.log 2>&1 \
	    || { tail -5 $(BUILD)/handoff/handoff_$$corner.log; exit 1; }; \
	done
	cp $(BUILD)/final/$(DESIGN).gds $(BUILD)/final/$(DESIGN).v $(BUILD)/final/$(DESIGN).spef $(BUILD)/handoff/
	@ls $(BUILD)/handoff
	@touch $@

# Read the hand-off views back, a mode and corner a session, and the read-back's own test on spoiled views
handoff-check: $(BUILD)/handoff/.done
	PNR_RUN="$(PNR_RUN)" PYTHON_EXE=$(PYTHON_EXE) flow/handoff_check.sh $(BUILD)/handoff $(BUILD)/handoff_check

handoff-check-selftest: $(BUILD)/handoff/.done
	PNR_RUN="$(PNR_RUN)" PYTHON_EXE=$(PYTHON_EXE) \
	  flow/handoff_check_selftest.sh $(BUILD)/handoff $(BUILD)/handoff_check_selftest

# Element link paths against core_clk_out, and the scan_en tree in shift, a corner a session
link-report: $(BUILD)/final/$(DESIGN).odb
	@mkdir -p $(BUILD)/final/link
	@for mode in wide narrow; do for corner in ss ff; do \
	  LINK_MODE=$$mode LINK_CORNER=$$corner LINK_LAYOUT=$(BUILD)/final LINK_OUT=$(BUILD)/final/link \
	    $(PNR_RUN) flow/link_report.tcl > $(BUILD)/final/link/$${mode}_$$corner.log 2>&1 \
	    || { tail -n 5 $(BUILD)/final/link/$${mode}_$$corner.log; exit 1; }; \
	  cat $(BUILD)/final/link/link_$${mode}_$${corner}_summary.txt; \
	done; done

enable-report: $(BUILD)/final/$(DESIGN).odb
	@mkdir -p $(BUILD)/final/enable
	@for corner in ss ff; do \
	  ENABLE_CORNER=$$corner ENABLE_LAYOUT=$(BUILD)/final ENABLE_OUT=$(BUILD)/final/enable \
	    $(PNR_RUN) flow/enable_report.tcl > $(BUILD)/final/enable/$$corner.log 2>&1 \
	    || { tail -n 5 $(BUILD)/final/enable/$$corner.log; exit 1; }; \
	  cat $(BUILD)/final/enable/enable_$$corner.txt; \
	done

# Hold cells of the final layout by class, and the report's own test on two bad layouts
HOLD_DIR := $(BUILD)/final/hold_classes
hold-report: $(BUILD)/final/$(DESIGN).odb
	@mkdir -p $(HOLD_DIR)
	HOLD_OUT=$(HOLD_DIR) $(PNR_RUN) flow/hold_classes.tcl 2>&1 | tee $(HOLD_DIR)/hold_classes.log

# The same report on the clock tree checkpoint, with estimated wires, and at global routing
cts-hold-report: $(BUILD)/cts/$(DESIGN).odb
	@mkdir -p $(BUILD)/cts/hold_classes
	HOLD_LAYOUT_DIR=$(BUILD)/cts HOLD_OUT=$(BUILD)/cts/hold_classes $(PNR_RUN) flow/hold_classes.tcl 2>&1 \
	  | tee $(BUILD)/cts/hold_classes/hold_classes.log

global-route-hold-report: $(BUILD)/global_route/$(DESIGN).odb
	@mkdir -p $(BUILD)/global_route/hold_classes
	HOLD_LAYOUT_DIR=$(BUILD)/global_route HOLD_OUT=$(BUILD)/global_route/hold_classes $(PNR_RUN) flow/hold_classes.tcl \
	  2>&1 | tee $(BUILD)/global_route/hold_classes/hold_classes.log

# A layout without hold cells: the placed design, or in a metal-only release, which has no placed stage, the
# final layout with every hold cell taken out
HOLD_BARE := $(if $(ECO_BASE),HOLD_SPOIL=strip,HOLD_LAYOUT_DIR=$(BUILD)/place)
hold-report-selftest: $(BUILD)/final/$(DESIGN).odb
	@mkdir -p $(HOLD_DIR)
	@if $(HOLD_BARE) HOLD_OUT=$(HOLD_DIR)/selftest_place $(PNR_RUN) flow/hold_classes.tcl \
	    > $(HOLD_DIR)/selftest_place.log 2>&1 || ! grep -q "no delay cell" $(HOLD_DIR)/selftest_place.log; then \
	  echo "hold-report-selftest: a layout without hold cells was not caught"; exit 1; fi
	@if HOLD_SPOIL=1 HOLD_OUT=$(HOLD_DIR)/selftest_spoil $(PNR_RUN) flow/hold_classes.tcl \
	    > $(HOLD_DIR)/selftest_spoil.log 2>&1 || ! grep -q "in no class" $(HOLD_DIR)/selftest_spoil.log; then \
	  echo "hold-report-selftest: a cell cut from its loads was not caught"; exit 1; fi
	@echo "hold-report-selftest: both bad layouts caught"

# Hold step from the flow's extraction to the sign-off's, per endpoint, from a sign-off run's timing folder,
# and the step's own test on a damaged table
STEP_TIMING ?= build/signoff/$(DESIGN)/timing
hold-step: $(BUILD)/final/$(DESIGN).odb
	STEP_TIMING_DIR=$(STEP_TIMING) $(PNR_RUN) flow/hold_step.tcl 2>&1 | tee $(BUILD)/final/hold_step.log

hold-step-selftest: $(BUILD)/final/$(DESIGN).odb
	@for scene in wide/SS wide/FF narrow/SS narrow/FF shift/SS shift/FF; do \
	  mkdir -p $(BUILD)/final/hold_step_selftest/timing/$$scene; \
	  cp $(STEP_TIMING)/$$scene/sta.tsv $(BUILD)/final/hold_step_selftest/timing/$$scene/; \
	done
	@sed -i '0,/^\(slack\tmin\thold\t[^\t]*\t\)[^\t]*/s//\1none/' \
	  $(BUILD)/final/hold_step_selftest/timing/shift/FF/sta.tsv
	@if STEP_TIMING_DIR=$(BUILD)/final/hold_step_selftest/timing STEP_OUT=$(BUILD)/final/hold_step_selftest \
	    $(PNR_RUN) flow/hold_step.tcl > $(BUILD)/final/hold_step_selftest.log 2>&1 \
	    || ! grep -q "is not a slack line" $(BUILD)/final/hold_step_selftest.log; then \
	  echo "hold-step-selftest: a damaged slack line was not caught"; exit 1; fi
	@echo "hold-step-selftest: the damaged slack line was caught"

# The macro tree estimate must stop on a macro input that has no hold path
macro-tree-estimate-selftest: $(BUILD)/cts/$(DESIGN).odb
	@mkdir -p $(BUILD)/cts/hold_classes_selftest
	@if MACRO_TREE_SPOIL=1 HOLD_LAYOUT_DIR=$(BUILD)/cts HOLD_OUT=$(BUILD)/cts/hold_classes_selftest \
	    $(PNR_RUN) flow/hold_classes.tcl > $(BUILD)/cts/hold_classes_selftest/selftest.log 2>&1 \
	    || ! grep -q "pins without a path" $(BUILD)/cts/hold_classes_selftest/selftest.log; then \
	  echo "macro-tree-estimate-selftest: an untimed macro input was not caught"; exit 1; fi
	@grep -m1 "pins without a path" $(BUILD)/cts/hold_classes_selftest/selftest.log
	@echo "macro-tree-estimate-selftest: the untimed macro input was caught"

# The branch estimate's own test: a shift SDC whose scan clock reaches no register, and a branch cut off the scan gate
BRANCH_SELFTEST := $(BUILD)/cts/hold_classes/selftest
branch-estimate-selftest: $(BUILD)/cts/$(DESIGN).odb
	@rm -rf $(BRANCH_SELFTEST) && mkdir -p $(BRANCH_SELFTEST)/constraints
	@cp constraints/*.sdc $(BRANCH_SELFTEST)/constraints/
	@sed -i 's/set_case_analysis 1 \[get_ports test_mode\]/set_case_analysis 0 [get_ports test_mode]/' \
	  $(BRANCH_SELFTEST)/constraints/clocks.sdc
	@if HOLD_LAYOUT_DIR=$(BUILD)/cts HOLD_SDC_DIR=$(BRANCH_SELFTEST)/constraints HOLD_OUT=$(BRANCH_SELFTEST)/sdc \
	    $(PNR_RUN) flow/hold_classes.tcl > $(BRANCH_SELFTEST)/sdc.log 2>&1 \
	    || ! grep -q "gives scan_clk no reference register" $(BRANCH_SELFTEST)/sdc.log; then \
	  echo "branch-estimate-selftest: a scan clock blocked by test_mode was not caught"; exit 1; fi
	@if HOLD_LAYOUT_DIR=$(BUILD)/cts HOLD_BRANCH_SPOIL=1 HOLD_OUT=$(BRANCH_SELFTEST)/spoil \
	    $(PNR_RUN) flow/hold_classes.tcl > $(BRANCH_SELFTEST)/spoil.log 2>&1 \
	    || ! grep -q "no scan_clk register on the rf tree" $(BRANCH_SELFTEST)/spoil.log; then \
	  echo "branch-estimate-selftest: an rf branch cut from the scan gate was not caught"; exit 1; fi
	@echo "branch-estimate-selftest: both bad inputs caught"

# Gates of the macro clock pins: arrivals and enable setup on the tree trial, or on the final layout
macro-gate-report: $(BUILD)/cts_trial/$(DESIGN).odb
	$(PNR_RUN) flow/macro_gate_report.tcl 2>&1 | tee $(BUILD)/cts_trial/macro_gate_report.log

final-macro-gate-report: $(BUILD)/final/$(DESIGN).odb
	GATE_LAYOUT=$(BUILD)/final/$(DESIGN).odb GATE_REPORT_DIR=$(BUILD)/final GATE_SPEF=$(BUILD)/final/$(DESIGN).spef \
	  $(PNR_RUN) flow/macro_gate_report.tcl 2>&1 | tee $(BUILD)/final/macro_gate_report.log

macro-gate-report-selftest: $(BUILD)/cts_trial/$(DESIGN).odb
	@if GATE_SPOIL=1 GATE_REPORT_DIR=$(BUILD)/cts_trial/selftest_gates $(PNR_RUN) flow/macro_gate_report.tcl \
	    > $(BUILD)/cts_trial/macro_gate_selftest.log 2>&1 || ! grep -q "not a clock gate" $(BUILD)/cts_trial/macro_gate_selftest.log; then \
	  echo "macro-gate-report-selftest: a macro pin clocked from ahead of its gate was not caught"; exit 1; fi
	@if GATE_SPOIL=enable GATE_REPORT_DIR=$(BUILD)/cts_trial/selftest_gates $(PNR_RUN) flow/macro_gate_report.tcl \
	    > $(BUILD)/cts_trial/macro_gate_selftest_enable.log 2>&1 \
	    || ! grep -q "not on the port's enable" $(BUILD)/cts_trial/macro_gate_selftest_enable.log; then \
	  echo "macro-gate-report-selftest: a gate opened by another enable was not caught"; exit 1; fi
	@echo "macro-gate-report-selftest: the ungated macro pin and the gate on a wrong enable were caught"

# Power of the sign-off run by group and unit, beside an earlier run's where POWER_BASE names one
POWER_DIR ?= build/signoff/$(DESIGN)/power
POWER_BASE ?=
POWER_OUT := build/power
power-report:
	@mkdir -p $(POWER_OUT)
	$(PYTHON_EXE) flow/power_report.py $(POWER_DIR) $(if $(POWER_BASE),--base $(POWER_BASE)) \
	  --out $(POWER_OUT)/report.txt

power-report-selftest:
	@mkdir -p $(POWER_OUT)/selftest
	@if $(PYTHON_EXE) flow/power_report.py $(POWER_OUT)/selftest/missing > $(POWER_OUT)/selftest/missing.log 2>&1 \
	    || ! grep -q "is missing" $(POWER_OUT)/selftest/missing.log; then \
	  echo "power-report-selftest: a missing table was not caught"; exit 1; fi
	@mkdir -p $(POWER_OUT)/selftest/damaged
	@sed '3s/\t[^\t]*$$/\tnone/' $(POWER_DIR)/instances.tsv > $(POWER_OUT)/selftest/damaged/instances.tsv
	@if $(PYTHON_EXE) flow/power_report.py $(POWER_OUT)/selftest/damaged > $(POWER_OUT)/selftest/damaged.log 2>&1 \
	    || ! grep -q "line 3: a power is not a number" $(POWER_OUT)/selftest/damaged.log; then \
	  echo "power-report-selftest: an unparsed line was not caught"; exit 1; fi
	@echo "power-report-selftest: the missing and the damaged table were caught"

# Pictures of a stage, and the units of the placement
$(BUILD)/%/layout.png: $(BUILD)/%/$(DESIGN).odb flow/layout_image.tcl
	@rm -f $@
	QT_QPA_PLATFORM=offscreen IMAGE_STAGE=$* \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/layout_image.tcl 2>&1 | tee $(@D)/layout_image.log
	@test -s $@

# Small picture of the routed layout for the README
doc/layout_route.png: $(BUILD)/final/$(DESIGN).odb flow/layout_image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_STAGE=final IMAGE_RESOLUTION=0.3 IMAGE_FILE=$@ \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/layout_image.tcl > $(BUILD)/final/layout_small.log 2>&1

# Units and spare groups of the routed layout, spares in white, for the README and the integration notes
doc/layout_spares.png: $(BUILD)/final/$(DESIGN).odb flow/unit_map.py
	python3 flow/unit_map.py $(BUILD)/final/$(DESIGN).def $@ $(wildcard $(PLATFORM_DIR)/lef/*.lef)

# Start of the metal-only release: a signed-off final DEF, compressed, with the sha256 of the DEF itself
ECO_START_DIR ?= eco/release_1_4
eco-start: $(BUILD)/final/$(DESIGN).def
	@if [ "$(ECO_START_DIR)" = "$(ECO_BASE)" ]; then \
	  echo "eco-start: $(ECO_BASE) is this release's own start; give ECO_START_DIR for the next"; exit 1; fi
	@mkdir -p $(ECO_START_DIR)
	gzip -n -9 -c $< > $(ECO_START_DIR)/$(DESIGN).def.gz
	(cd $(<D) && sha256sum $(DESIGN).def) > $(ECO_START_DIR)/$(DESIGN).def.sha256
	cp $(BUILD)/cts/chains.txt $(BUILD)/spare_cells/spare_groups.tsv $(ECO_START_DIR)/
	@gzip -dc $(ECO_START_DIR)/$(DESIGN).def.gz | sha256sum | cut -d' ' -f1 | grep -qf <(cut -d' ' -f1 $(ECO_START_DIR)/$(DESIGN).def.sha256)
	@cat $(ECO_START_DIR)/$(DESIGN).def.sha256

# Pin file, written once from a layout that fixes the pin order, and only on purpose
PIN_LAYOUT ?= $(BUILD)/final/$(DESIGN).odb
pin-file:
	@test -n "$(PIN_COMMIT)" || { echo "pin-file: name the commit of $(PIN_LAYOUT) in PIN_COMMIT"; exit 1; }
	PIN_LAYOUT=$(PIN_LAYOUT) PIN_COMMIT=$(PIN_COMMIT) $(PNR_RUN) flow/pin_file.tcl

# The floorplan must stop on each spoiled pin file
pin-file-selftest: $(BUILD)/synth/$(DESIGN).v
	PNR_RUN="$(PNR_RUN)" flow/pin_file_selftest.sh constraints/pins.csv $(BUILD)/pin_file_selftest

# Pin order page from the pin file, and the check of the final layout against the file
doc/pin_order.rst: constraints/pins.csv flow/pin_order.py
	python3 flow/pin_order.py generate constraints/pins.csv $@

pin-order-check: $(BUILD)/final/$(DESIGN).odb
	python3 flow/pin_order.py check constraints/pins.csv $(BUILD)/final/$(DESIGN).def doc/pin_order.rst

pin-order-selftest: $(BUILD)/final/$(DESIGN).odb
	python3 flow/pin_order.py selftest constraints/pins.csv $(BUILD)/final/$(DESIGN).def doc/pin_order.rst \
	  --folder $(BUILD)/final/pin_order_selftest

# Floorplan picture by unit for the README
doc/layout_floorplan.png: $(BUILD)/final/$(DESIGN).odb flow/floorplan_image.py
	@rm -f $@
	$(PYTHON_EXE) flow/floorplan_image.py $(BUILD)/final/$(DESIGN).def $@ \
	  --lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) 2>&1 | tee $(BUILD)/final/floorplan_image.log

$(BUILD)/place/units.png: $(BUILD)/place/$(DESIGN).odb flow/unit_map.py
	python3 flow/unit_map.py $(BUILD)/place/$(DESIGN).def $@ $(wildcard $(PLATFORM_DIR)/lef/*.lef)

# Clock tree figures of the trial in both modes, and the report's own test on bad inputs
clock-report: $(BUILD)/cts_trial/$(DESIGN).odb
	@rm -f $(BUILD)/cts_trial/clock_*.txt
	@status=0; \
	for mode in wide narrow; do \
	  CLOCK_MODE=$$mode $(PNR_RUN) flow/clock_report.tcl 2>&1 | tee $(BUILD)/cts_trial/clock_report_$$mode.log || status=1; \
	done; \
	exit $$status

cts-clock-report: $(BUILD)/cts/$(DESIGN).odb
	@rm -f $(BUILD)/cts/clock_*.txt
	@status=0; \
	for mode in wide narrow; do \
	  CLOCK_MODE=$$mode CLOCK_LAYOUT=$(BUILD)/cts/$(DESIGN).odb CLOCK_REPORT_DIR=$(BUILD)/cts \
	    $(PNR_RUN) flow/clock_report.tcl 2>&1 | tee $(BUILD)/cts/clock_report_$$mode.log || status=1; \
	done; \
	exit $$status

clock-report-selftest: $(BUILD)/cts_trial/$(DESIGN).odb
	CLOCK_RUN="$(PNR_RUN) flow/clock_report.tcl" flow/clock_selftest.sh $(BUILD)/cts_trial/$(DESIGN).odb \
	  $(BUILD)/cts_trial/selftest

# Clock tree figures of the final layout on extracted wires
final-clock-report: $(BUILD)/final/$(DESIGN).odb
	@rm -f $(BUILD)/final/clock_*.txt
	@status=0; \
	for mode in wide narrow; do \
	  CLOCK_MODE=$$mode CLOCK_LAYOUT=$(BUILD)/final/$(DESIGN).odb CLOCK_REPORT_DIR=$(BUILD)/final \
	    CLOCK_SPEF=$(BUILD)/final/$(DESIGN).spef \
	    $(PNR_RUN) flow/clock_report.tcl 2>&1 | tee $(BUILD)/final/clock_report_$$mode.log || status=1; \
	done; \
	exit $$status

# Clock trees under scan_clk in shift, at SS and FF, with the spare flops' paths timed, on the final layout,
# and the report's own test on a branch cut from the scan gate and on a spare gate held shut
shift-clock-report: $(BUILD)/final/$(DESIGN).odb
	CLOCK_LAYOUT=$(BUILD)/final/$(DESIGN).odb CLOCK_REPORT_DIR=$(BUILD)/final CLOCK_SPEF=$(BUILD)/final/$(DESIGN).spef \
	  $(PNR_RUN) flow/shift_clock_report.tcl 2>&1 | tee $(BUILD)/final/clock_report_shift.log

shift-clock-report-selftest: $(BUILD)/final/$(DESIGN).odb
	@mkdir -p $(BUILD)/final/shift_clock_selftest
	@if CLOCK_SPOIL=1 CLOCK_LAYOUT=$(BUILD)/final/$(DESIGN).odb CLOCK_REPORT_DIR=$(BUILD)/final/shift_clock_selftest \
	    CLOCK_SPEF=$(BUILD)/final/$(DESIGN).spef $(PNR_RUN) flow/shift_clock_report.tcl \
	    > $(BUILD)/final/shift_clock_selftest/spoil.log 2>&1 \
	    || ! grep -q "reaches no register on the rf tree" $(BUILD)/final/shift_clock_selftest/spoil.log; then \
	  echo "shift-clock-report-selftest: an rf branch cut from the scan gate was not caught"; exit 1; fi
	@echo "shift-clock-report-selftest: the rf branch cut from the scan gate was caught"
	@if CLOCK_SPOIL=spare CLOCK_LAYOUT=$(BUILD)/final/$(DESIGN).odb CLOCK_REPORT_DIR=$(BUILD)/final/shift_clock_selftest \
	    CLOCK_SPEF=$(BUILD)/final/$(DESIGN).spef $(PNR_RUN) flow/shift_clock_report.tcl \
	    > $(BUILD)/final/shift_clock_selftest/spare.log 2>&1 \
	    || ! grep -q "spare flop paths untimed" $(BUILD)/final/shift_clock_selftest/spare.log; then \
	  echo "shift-clock-report-selftest: a spare gate held shut in shift was not caught"; exit 1; fi
	@echo "shift-clock-report-selftest: a spare gate held shut in shift was caught"

# Grid cells that drc runs drew, from their --out folders given as DRC_RUNS="LABEL=FOLDER ..."
drc-windows: $(BUILD)/final/$(DESIGN).odb
	$(PYTHON_EXE) flow/drc_windows.py --def $(BUILD)/final/$(DESIGN).def \
	  $(foreach macro,$(MACROS),--lef $(PLATFORM_DIR)/lef/$(macro).lef) $(DRC_RUNS)

# SLVT share and outline of the final layout, and their own test on spoiled layouts
figures: $(BUILD)/final/$(DESIGN).odb
	FIGURES_DEF=$(BUILD)/final/$(DESIGN).def $(PNR_RUN) flow/layout_figures.tcl 2>&1 | tee $(BUILD)/final/figures.log

figures-selftest: $(BUILD)/final/$(DESIGN).odb
	FIGURES_RUN="$(PNR_RUN) flow/layout_figures.tcl" flow/layout_figures_selftest.sh $(BUILD)/final/$(DESIGN).def \
	  $(BUILD)/final/figures_selftest

# Netlist simulations of the final layout, and their own tests on spoiled netlists
NETSIM_NETLIST ?= $(BUILD)/final/$(DESIGN).v

# The chains are reordered by clock leaf at the clock tree stage, whose record replaces the stitch's
SCAN_CHAINS ?= $(if $(ECO_BASE),$(ECO_BASE)/chains.txt,$(BUILD)/cts/chains.txt)

scan-shift:
	python3 tb/scan_shift.py $(NETSIM_NETLIST) --chains $(SCAN_CHAINS)

scan-shift-selftest:
	python3 tb/scan_shift.py --spoil $(NETSIM_NETLIST) --chains $(SCAN_CHAINS)

reset-x:
	python3 tb/reset_x.py $(NETSIM_NETLIST)

reset-x-selftest:
	python3 tb/reset_x.py --spoil $(NETSIM_NETLIST)

# Bandwidth-part switches at 100 MS/s on the netlist, with the macro clock check, and the pulse check on a
# spoiled copy
SWITCH_NETLIST ?= $(BUILD)/final/$(DESIGN).v

mode-switch:
	tb/netlist_run.sh --macro-clocks $(SWITCH_NETLIST) switch100

mode-switch-selftest:
	tb/netlist_run.sh --spoil $(SWITCH_NETLIST) switch100

# Macro clock check on the synthesized netlist, in the flow's simulator
# The final netlist gets the check in mode-switch. workload reaches all four macro groups.
MACRO_CLOCK_NETLIST ?= $(BUILD)/synth/$(DESIGN).v
MACRO_CLOCK_RUNS ?= workload passthru

macro-clock-netlist:
	tb/netlist_run.sh --macro-clocks $(MACRO_CLOCK_NETLIST) $(MACRO_CLOCK_RUNS)

# Survivor 104 on the engine's control excerpt, and the check's own test on a real fault there
mutant-equiv:
	python3 tb/mutant_rtl.py 104 control build/mutants_equiv/control104
	THREADS=3 $(MUTANT_EQUIV_RUN) build/mutants_equiv/control104

mutant-equiv-selftest:
	python3 tb/mutant_rtl.py selftest control build/mutants_equiv/selftest
	THREADS=3 $(MUTANT_EQUIV_RUN) --expect-different build/mutants_equiv/selftest

# Placed timing in each mode
mode-timing: $(BUILD)/place/$(DESIGN).odb flow/mode_timing.tcl
	@for mode in wide narrow shift; do \
	  TIMING_MODE=$$mode $(PNR_RUN) flow/mode_timing.tcl > $(BUILD)/place/mode_timing_$$mode.log 2>&1 \
	    || { tail -5 $(BUILD)/place/mode_timing_$$mode.log; exit 1; }; \
	  cat $(BUILD)/place/timing_$$mode.txt; \
	done

# Timing of the clock tree and global routing stages in each mode, with propagated clocks
stage_timing = @for mode in wide narrow shift; do \
	  TIMING_STAGE=$(1) TIMING_MODE=$$mode $(PNR_RUN) flow/stage_timing.tcl > $(BUILD)/$(1)/stage_timing_$$mode.log 2>&1 \
	    || { tail -5 $(BUILD)/$(1)/stage_timing_$$mode.log; exit 1; }; \
	  cat $(BUILD)/$(1)/timing_$$mode.txt; \
	done

cts-timing: $(BUILD)/cts/$(DESIGN).odb flow/stage_timing.tcl
	$(call stage_timing,cts)

global-route-timing: $(BUILD)/global_route/$(DESIGN).odb flow/stage_timing.tcl
	$(call stage_timing,global_route)

# Floorplan and scan check against the stitch record, and its own test on spoiled layouts and records
check: $(BUILD)/place/$(DESIGN).odb
	$(PNR_RUN) flow/check_floorplan.tcl 2>&1 | tee $(BUILD)/place/check.log

check-selftest: $(BUILD)/place/$(DESIGN).odb
	CHECK_RUN="$(PNR_RUN) flow/check_floorplan.tcl" flow/check_selftest.sh $(BUILD)/place/$(DESIGN).def \
	  $(BUILD)/check_selftest $(BUILD)/scan_stitch/chains.txt

# The same check on the clock tree checkpoint, whose chains are reordered by clock leaf
chain-check: $(BUILD)/cts/$(DESIGN).odb
	CHECK_DEF=$(BUILD)/cts/$(DESIGN).def CHECK_CHAINS=$(SCAN_CHAINS) $(PNR_RUN) flow/check_floorplan.tcl 2>&1 \
	  | tee $(BUILD)/cts/chain_check.log

# The chain order's own checks, on the clock tree checkpoint reordered once more and spoiled
chain-order-selftest: $(BUILD)/cts/$(DESIGN).odb
	@mkdir -p $(BUILD)/chain_order_selftest
	@if ! CHAIN_ORDER_STAGE=chain_order_selftest $(PNR_RUN) flow/chain_order_run.tcl \
	    > $(BUILD)/chain_order_selftest/clean.log 2>&1; then \
	  echo "chain-order-selftest: the unspoiled order failed"; tail -3 $(BUILD)/chain_order_selftest/clean.log; exit 1; fi
	@echo "chain-order-selftest: the unspoiled order passed"
	@for case in "sync:a first synchronizer stage" "length:core_clk chains of"; do \
	  spoil=$${case%%:*}; message=$${case#*:}; \
	  if CHAIN_ORDER_SPOIL=$$spoil CHAIN_ORDER_STAGE=chain_order_selftest $(PNR_RUN) flow/chain_order_run.tcl \
	      > $(BUILD)/chain_order_selftest/$$spoil.log 2>&1 \
	      || ! grep -q "^Error: .*$$message" $(BUILD)/chain_order_selftest/$$spoil.log; then \
	    echo "chain-order-selftest: the $$spoil spoil was not caught"; exit 1; fi; \
	  echo "chain-order-selftest: the $$spoil spoil was caught: $$message"; \
	done

# Constraint, placement and supply check of the placed design, in every mode
CI_DIR := build/ci
MODES := wide narrow shift

check-stage: $(BUILD)/place/$(DESIGN).odb
	@mkdir -p $(CI_DIR)/check_stage
	@failed=0; layout=1; \
	for mode in $(MODES); do \
	  echo "check-stage: $$mode mode"; \
	  if ! CHECK_SDC=constraints/$$mode.sdc CHECK_LAYOUT=$$layout CHECK_OUT=$(CI_DIR)/check_stage \
	      $(PNR_RUN) flow/check_stage.tcl 2>&1 | tee $(CI_DIR)/check_stage/$$mode.log; then \
	    failed=$$((failed + 1)); \
	  fi; \
	  layout=0; \
	done; \
	echo "check-stage: $$failed of $(words $(MODES)) modes failed"; \
	[ $$failed -eq 0 ]

check-stage-selftest: $(BUILD)/place/$(DESIGN).odb
	PNR_RUN="$(PNR_RUN)" CHECK_RUN="$(PNR_RUN) flow/check_stage.tcl" \
	  flow/check_stage_selftest.sh $(BUILD)/place/$(DESIGN).def $(CI_DIR)/check_stage_selftest

# Equivalence of the placed netlist with the RTL, with test ports held and scan outputs left out
EQUIV_ENV = RTL_FILES="$(SYNTH_FILES)" RTL_INCLUDES="$(RTL_INCLUDES)" DESIGN_JSON=$(DESIGN_JSON) \
  HOLD="scan_en=0 test_mode=0" SCAN_OUTPUTS=scan_out

equiv: $(BUILD)/place/$(DESIGN).odb
	$(EQUIV_ENV) $(EQUIV_RUN) $(BUILD)/place/$(DESIGN).v $(BUILD)/synth/stages $(BUILD)/equiv

equiv-selftest: $(BUILD)/place/$(DESIGN).odb
	$(EQUIV_ENV) $(EQUIV_RUN) --spoil $(BUILD)/place/$(DESIGN).v $(BUILD)/synth/stages $(BUILD)/equiv/selftest

# Early sign-off of the constraints and taps on the placed design
early: $(BUILD)/place/$(DESIGN).odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/place/$(DESIGN).def --out $(CI_DIR)/early -j $(THREADS)

# Metal revision ties of the final layout, or of the stage that REVISION_LAYOUT_DIR names, and the check's own
# test on spoiled copies of it. The pairs are judged only on the final layout, which places them.
REVISION_LAYOUT_DIR ?= $(BUILD)/final
REVISION_PAIRS_PLACED ?= $(if $(filter $(BUILD)/final,$(REVISION_LAYOUT_DIR)),1)

revision-check: $(REVISION_LAYOUT_DIR)/$(DESIGN).odb
	REVISION_LAYOUT_DIR=$(REVISION_LAYOUT_DIR) REVISION_PAIRS_PLACED=$(REVISION_PAIRS_PLACED) \
	  $(PNR_RUN) flow/revision_check.tcl 2>&1 | tee $(REVISION_LAYOUT_DIR)/revision_check.log

revision-check-selftest: $(REVISION_LAYOUT_DIR)/$(DESIGN).odb
	CHECK_RUN="$(PNR_RUN) flow/revision_check.tcl" SPOIL_RUN="$(PNR_RUN) flow/revision_spoil.tcl" \
	  flow/revision_check_selftest.sh $(REVISION_LAYOUT_DIR) $(BUILD)/revision_check_selftest

.PHONY: revision-check revision-check-selftest

# Spare coverage of the final layout and after global placement, and the report's own test on spoiled copies
SPARE_RUN = $(PNR_RUN) flow/spare_report.tcl
SPARE_SELFTEST_LAYOUT ?= $(BUILD)/final

SPARE_GROUPS ?= $(if $(ECO_BASE),$(ECO_BASE)/spare_groups.tsv,$(BUILD)/spare_cells/spare_groups.tsv)
export SPARE_GROUPS

spare-report: $(BUILD)/final/$(DESIGN).odb
	@mkdir -p $(BUILD)/final/spare_report
	SPARE_LAYOUT_DIR=$(BUILD)/final $(SPARE_RUN) 2>&1 | tee $(BUILD)/final/spare_report/spare_report.log

spare-report-place: $(BUILD)/global_place/$(DESIGN).odb
	@mkdir -p $(BUILD)/global_place/spare_report
	SPARE_LAYOUT_DIR=$(BUILD)/global_place $(SPARE_RUN) 2>&1 | tee $(BUILD)/global_place/spare_report/spare_report.log

spare-report-selftest: $(SPARE_SELFTEST_LAYOUT)/$(DESIGN).odb
	PNR_RUN="$(PNR_RUN)" flow/spare_report_selftest.sh $(SPARE_SELFTEST_LAYOUT) $(BUILD)/spare_report_selftest

.PHONY: spare-report spare-report-place spare-report-selftest eco-start

# Whole sign-off of the final layout, with the project's own checks beside it, each in its own log
# The checks judge the layout that the flow made and never remake it, so their sub-makes take the
# stage databases as old. Threads are pinned so that both together stay within 15 cores.
SIGNOFF_LOGS := build/signoff_logs
SIGNOFF_THREADS ?= 10
OWN_JOBS ?= 4
OWN_CHECKS := check check-selftest chain-check chain-order-selftest figures figures-selftest final-clock-report clock-report-selftest \
  scan-shift scan-shift-selftest reset-x reset-x-selftest mode-switch mode-switch-selftest macro-clock-netlist \
  pin-file-selftest pin-order-check pin-order-selftest handoff-check handoff-check-selftest hold-report \
  hold-report-selftest macro-gate-report macro-gate-report-selftest final-macro-gate-report \
  branch-estimate-selftest macro-tree-estimate-selftest shift-clock-report shift-clock-report-selftest \
  revision-check revision-check-selftest spare-report spare-report-selftest bench-two-units
# A metal-only release has no placed or tree stage of its own, so the checks of those stages, which the
# release run of its start layout passed, give way to the checks of the ECO: its start's hash check and
# the masks that it changes.
STAGE_CHECKS := check check-selftest chain-check chain-order-selftest clock-report-selftest macro-gate-report \
  macro-gate-report-selftest branch-estimate-selftest macro-tree-estimate-selftest
ifneq ($(ECO_BASE),)
OWN_CHECKS := $(filter-out $(STAGE_CHECKS),$(OWN_CHECKS)) eco-start-selftest mask-list mask-list-selftest
SIGNOFF_STAGES := $(BUILD)/eco_start/$(DESIGN).gds $(BUILD)/synth/$(DESIGN).v
else
SIGNOFF_STAGES := $(BUILD)/cts_trial/$(DESIGN).odb
endif
# The power report and the hold step read the command's own output, so they run once it has finished
OWN_AFTER := power-report power-report-selftest hold-step hold-step-selftest
OWN_HELD := $(foreach stage,place cts_trial cts eco_start final,-o $(BUILD)/$(stage)/$(DESIGN).odb) \
  -o $(BUILD)/handoff/.done

signoff: $(BUILD)/final/$(DESIGN).gds $(BUILD)/handoff/.done $(SIGNOFF_STAGES)
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_LOGS)/summary.txt
	@echo "signoff: sign-off command with $(SIGNOFF_THREADS) threads, $(OWN_JOBS) own checks at a time beside it"
	@status=0; start=$$SECONDS; \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_THREADS) --record > $(SIGNOFF_LOGS)/signoff.log 2>&1 & command=$$!; \
	$(MAKE) --no-print-directory -k -j $(OWN_JOBS) $(OWN_HELD) THREADS=1 own-checks || status=1; \
	wait $$command || status=1; \
	$(MAKE) --no-print-directory -k $(OWN_HELD) $(addprefix own-,$(OWN_AFTER)) || status=1; \
	tail -n 40 $(SIGNOFF_LOGS)/signoff.log; \
	sort $(SIGNOFF_LOGS)/summary.txt; \
	echo "signoff: done after $$((SECONDS - start)) s"; \
	exit $$status

own-checks: $(addprefix own-,$(OWN_CHECKS))

own-%:
	@start=$$SECONDS; \
	if $(MAKE) --no-print-directory $(OWN_HELD) $* > $(SIGNOFF_LOGS)/$*.log 2>&1; then result=PASS; else result=FAIL; fi; \
	printf 'signoff: %-24s %-4s %6d s\n' $* $$result $$((SECONDS - start)) | tee -a $(SIGNOFF_LOGS)/summary.txt; \
	[ $$result = PASS ]

# Sign-off of the sources and the testbench, and the model's own checks
signoff-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function -j $(THREADS)

model-test:
	python3 model/test_model.py

model-cases:
	python3 model/gen_cases.py --check

# Testbench runs of the design built with two butterfly units, a setting that the main bench cannot make
bench-two-units:
	tb/run.sh --flow-sim --units 2 -j 3

# CI steps, each with its own log, in two lanes side by side
# The function lane needs no layout, so it runs beside the placement and the checks of the placed design,
# each lane on its share of the threads. The steps after the placement judge the layout that it made and
# never remake it, so that a source edited during the run cannot start the flow again. After a failed
# placement they fail unrun.
CI_FUNCTION_STEPS := signoff-function model-test model-cases bench-two-units
CI_LAYOUT_STEPS := place check-stage check-stage-selftest equiv equiv-selftest early check check-selftest \
  pin-file-selftest
CI_STEPS := $(CI_FUNCTION_STEPS) $(CI_LAYOUT_STEPS)
CI_PLACED := check-stage check-stage-selftest equiv equiv-selftest early check check-selftest
CI_FUNCTION_THREADS := $(shell echo $$(( ($(THREADS) + 1) / 2 )))
CI_LAYOUT_THREADS := $(shell echo $$(( $(THREADS) - ($(THREADS) + 1) / 2 > 0 ? $(THREADS) - ($(THREADS) + 1) / 2 : 1 )))

ci:
	@mkdir -p $(CI_DIR)/logs
	@rm -f $(CI_DIR)/summary.txt $(CI_DIR)/lane_*.txt
	@echo "ci: $(words $(CI_STEPS)) steps in two lanes, $(CI_FUNCTION_THREADS) and $(CI_LAYOUT_THREADS) threads, logs in $(CI_DIR)/logs"
	@run_lane() { \
	  lane=$$1; threads=$$2; shift 2; placed=1; \
	  for step in "$$@"; do \
	    log=$(CI_DIR)/logs/$$step.log; \
	    start=$$SECONDS; \
	    echo "ci: $$step started"; \
	    hold=""; \
	    if [[ " $(CI_PLACED) " == *" $$step "* ]]; then hold="-o $(BUILD)/place/$(DESIGN).odb"; fi; \
	    if [ $$placed = 0 ] && [ -n "$$hold" ]; then \
	      echo "not run, since the placement failed" > $$log; \
	      result="FAIL not run, the placement failed"; \
	    elif $(MAKE) --no-print-directory $$hold THREADS=$$threads $$step > $$log 2>&1; then \
	      result=PASS; \
	    else \
	      result="FAIL see $$log"; \
	      tail -n 5 $$log | sed 's/^/    /'; \
	    fi; \
	    if [ $$step = place ] && [ "$$result" != PASS ]; then placed=0; fi; \
	    printf 'ci: %-22s %6d s  %s\n' $$step $$((SECONDS - start)) "$$result" | tee -a $(CI_DIR)/lane_$$lane.txt; \
	  done; \
	}; \
	start_all=$$SECONDS; \
	run_lane function $(CI_FUNCTION_THREADS) $(CI_FUNCTION_STEPS) & function_lane=$$!; \
	run_lane layout $(CI_LAYOUT_THREADS) $(CI_LAYOUT_STEPS); \
	wait $$function_lane; \
	cat $(CI_DIR)/lane_function.txt $(CI_DIR)/lane_layout.txt > $(CI_DIR)/summary.txt; \
	passed=$$(grep -c ' PASS$$' $(CI_DIR)/summary.txt || true); \
	failed=$$(( $(words $(CI_STEPS)) - passed )); \
	echo "ci: summary after $$((SECONDS - start_all)) s"; \
	cat $(CI_DIR)/summary.txt; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/pdn $(BUILD)/scan_swap $(BUILD)/global_place \
	  $(BUILD)/scan_stitch $(BUILD)/place $(BUILD)/cts_trial $(BUILD)/cts $(BUILD)/global_route \
	  $(BUILD)/check_selftest $(BUILD)/chain_order_selftest $(BUILD)/equiv $(BUILD)/detail_route $(BUILD)/route_eco $(BUILD)/final \
	  $(BUILD)/handoff $(BUILD)/handoff_check $(BUILD)/handoff_check_selftest $(BUILD)/pin_file_selftest \
  $(BUILD)/.made $(CI_DIR) \
	  $(SIGNOFF_LOGS)

FORCE:

.PHONY: all synth floorplan place mode-timing cts-trial clock-report clock-report-selftest power-report power-report-selftest macro-gate-report macro-gate-report-selftest final-macro-gate-report check check-selftest \
  chain-check chain-order-selftest \
  cts cts-timing cts-clock-report global-route global-route-timing \
  check-stage check-stage-selftest equiv equiv-selftest \
  early signoff-function model-test model-cases bench-two-units ci clean FORCE \
  detail-route route-eco final handoff final-clock-report figures figures-selftest signoff \
  scan-shift scan-shift-selftest reset-x reset-x-selftest mode-switch mode-switch-selftest macro-clock-netlist \
  own-checks pin-file pin-file-selftest pin-order-check pin-order-selftest handoff-check handoff-check-selftest \
  hold-report hold-report-selftest macro-tree-estimate-selftest branch-estimate-selftest cts-hold-report global-route-hold-report hold-step hold-step-selftest shift-clock-report shift-clock-report-selftest link-report enable-report mutant-equiv mutant-equiv-selftest drc-windows
