# Hessite-SCU build: synthesis and the layout flow through detailed placement

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

BLOCK ?= scu
SMOOTH_TAPS ?= 9
THREADS ?= 4
BUILD_DIR ?= build/flow
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RESULTS = $(BUILD_DIR)/$(BLOCK)
SYNTH_DIR = $(RESULTS)
LOGS = $(RESULTS)/logs
MACROS = fakeram7_2048x39 fakeregfile_128x64
export BLOCK SMOOTH_TAPS THREADS PLATFORM_DIR MACROS

include tools/tools.mk

RTL_LIST = rtl/files.f
RTL_FILES = $(shell sed -e 's|//.*||' -e 's|#.*||' $(RTL_LIST) 2>/dev/null | grep -v '^\s*+' | xargs)
CONSTRAINTS = $(wildcard constraints/*.sdc)
FLOW_SETUP = flow/$(BLOCK)/setup.tcl flow/lib/stage.tcl tools/tools.mk $(ROUTER_SCRIPTS) $(CONSTRAINTS)

.PHONY: synth floorplan place picture FORCE
.DEFAULT_GOAL := place
synth: $(RESULTS)/synth.v
floorplan: $(RESULTS)/grid.odb
place: $(RESULTS)/detail_place.odb
picture: $(RESULTS)/placed.png

# Input checksums
# Each stage is redone when the checksum of its inputs and settings changes, not their dates.
# The stamp is only rewritten when its content differs.
STAMP_synth = $(RTL_LIST) $(RTL_FILES) $(CONSTRAINTS) $(SYNTHESIS_SCRIPTS) tools/tools.mk
SETTINGS_synth = $(SYNTHESIS_VERSION) SMOOTH_TAPS=$(SMOOTH_TAPS) $(MACROS)
STAMP_floorplan = $(RESULTS)/synth.v $(FLOW_SETUP) flow/lib/floorplan.tcl flow/$(BLOCK)/floorplan.tcl \
    flow/lib/scan_swap.tcl
STAMP_grid = $(RESULTS)/floorplan.odb $(FLOW_SETUP) flow/lib/grid.tcl
STAMP_global_place = $(RESULTS)/grid.odb $(FLOW_SETUP) flow/lib/global_place.tcl flow/lib/scan_stitch.tcl
STAMP_detail_place = $(RESULTS)/global_place.odb $(FLOW_SETUP) flow/lib/detail_place.tcl
STAMP_picture = $(RESULTS)/detail_place.def flow/lib/picture.tcl $(FLOW_SETUP)
SETTINGS_layout = $(ROUTER_VERSION) $(PLATFORM_DIR)

$(RESULTS)/%.sum: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(STAMP_$*); echo "$(or $(SETTINGS_$*),$(SETTINGS_layout))"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(RESULTS)/floorplan.sum: $(RESULTS)/synth.v
$(RESULTS)/grid.sum: $(RESULTS)/floorplan.odb
$(RESULTS)/global_place.sum: $(RESULTS)/grid.odb
$(RESULTS)/detail_place.sum: $(RESULTS)/global_place.odb
$(RESULTS)/picture.sum: $(RESULTS)/detail_place.odb

# Synthesis
$(RESULTS)/synth.v: $(RESULTS)/synth.sum
	@mkdir -p $(LOGS)
	@echo "synthesis of $(BLOCK), SMOOTH_TAPS=$(SMOOTH_TAPS)"
	@start=$$(date +%s); \
	SYNTH_DIR=$(SYNTH_DIR) RTL_LIST=$(RTL_LIST) SDC_FUNC=constraints/$(BLOCK)_func.sdc \
	    $(SYNTHESIS) > $(LOGS)/synth.log 2>&1 || { tail -20 $(LOGS)/synth.log; exit 1; }; \
	echo "synthesis: $$(( $$(date +%s) - start )) s"; cat $(SYNTH_DIR)/synth_counts.txt

# Layout stages
define layout_stage
	@mkdir -p $(LOGS)
	@start=$$(date +%s); \
	STAGE=$(1) RESULTS=$(RESULTS) NETLIST=$(RESULTS)/synth.v ROUTER_HOOKS=$(ROUTER_HOOKS) \
	    $(ROUTER) flow/lib/stage.tcl > $(LOGS)/$(1).log 2>&1 || { tail -20 $(LOGS)/$(1).log; exit 1; }; \
	echo "$(1): $$(( $$(date +%s) - start )) s"
endef

$(RESULTS)/floorplan.odb: $(RESULTS)/floorplan.sum
	$(call layout_stage,floorplan)
	@grep '^floorplan:' $(LOGS)/floorplan.log

$(RESULTS)/grid.odb: $(RESULTS)/grid.sum
	$(call layout_stage,grid)

$(RESULTS)/global_place.odb: $(RESULTS)/global_place.sum
	$(call layout_stage,global_place)

$(RESULTS)/detail_place.odb: $(RESULTS)/detail_place.sum
	$(call layout_stage,detail_place)
	@cat $(RESULTS)/reports/placed_slack.rpt $(RESULTS)/reports/placed_area.rpt

# Picture of the placed layout
$(RESULTS)/placed.png: $(RESULTS)/picture.sum
	DEF=$(RESULTS)/detail_place.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_splash -threads $(THREADS) flow/lib/picture.tcl > $(LOGS)/picture.log 2>&1

include model/model.mk
include tools/sim.mk
include ci.mk
include model/murphi/murphi.mk
