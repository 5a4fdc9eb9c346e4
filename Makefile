# Hessite-SCU build: synthesis and the layout flow to GDS

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

BLOCK ?= scu
SMOOTH_TAPS ?= 9
THREADS ?= 8
BUILD_DIR ?= build/flow
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RESULTS = $(BUILD_DIR)/$(BLOCK)
SYNTH_DIR = $(RESULTS)
LOGS = $(RESULTS)/logs
MACROS = fakeram7_2048x39 fakeregfile_128x64
# Constraint set and grade settings: the 800 MHz grade by default, the 900 MHz grade from grade900.mk
SDC_SET ?= $(BLOCK)
GRADE_SETTINGS ?=
GRADE_INPUTS ?=
export BLOCK SMOOTH_TAPS THREADS PLATFORM_DIR MACROS SDC_SET GRADE_SETTINGS

include tools/tools.mk

# RTL
# The head's RTL is that of release 2.2. Release 2.1 reads a copy that eco/rtl21.patch gives back,
# and releases 1.0 to 2.0 and the 800 MHz flow one that eco/rtl20.patch then gives back to the RTL
# of releases 1.2 and 2.0, which are the same.
RTL21 = build/rtl21
RTL20 = build/rtl20
RTL_LIST = $(RTL20)/files.f
RTL_FILES = $(shell sed -e 's|//.*||' -e 's|#.*||' $(RTL_LIST) 2>/dev/null | grep -v '^\s*+' | xargs)
# The views' constraints are read by the views stage alone, so they stay out of the layout's checksums.
CONSTRAINTS = constraints/$(SDC_SET)_func.sdc constraints/scu_io.sdc constraints/$(SDC_SET)_shift.sdc
FLOW_SETUP = flow/$(BLOCK)/setup.tcl flow/lib/stage.tcl flow/lib/flow_checks.tcl tools/tools.mk $(ROUTER_SCRIPTS) \
    $(CONSTRAINTS) $(GRADE_SETTINGS) $(GRADE_INPUTS)

VIEWS = $(RESULTS)/views
VIEW_CORNERS = SS TT FF
VIEW_FILES = $(addprefix $(VIEWS)/$(BLOCK),.lef .v _pg.v .sdc _shift.sdc $(addsuffix .lib,$(addprefix _,$(VIEW_CORNERS))))

.PHONY: synth floorplan place cts grt route eco final views picture picture-routed FORCE
.DEFAULT_GOAL := place
synth: $(RESULTS)/synth.v
floorplan: $(RESULTS)/grid.odb
place: $(RESULTS)/detail_place.odb
cts: $(RESULTS)/cts.odb
grt: $(RESULTS)/grt.odb
route: $(RESULTS)/route.odb
eco: $(RESULTS)/eco.odb
final: $(RESULTS)/$(BLOCK).gds $(RESULTS)/$(BLOCK).spef
views: $(VIEW_FILES) $(VIEWS)/$(BLOCK).gds $(VIEWS)/$(BLOCK).spef
picture: $(RESULTS)/placed.png
picture-routed: $(RESULTS)/routed.png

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
TIMING_REPORTS = flow/lib/clock_report.tcl flow/lib/timing_report.tcl
STAMP_cts = $(RESULTS)/detail_place.odb $(FLOW_SETUP) flow/lib/cts.tcl flow/lib/macro_lead.tcl \
    flow/lib/spare_leaves.tcl flow/lib/scan_reorder.tcl flow/$(BLOCK)/clock.tcl $(TIMING_REPORTS)
STAMP_grt = $(RESULTS)/cts.odb $(FLOW_SETUP) flow/lib/grt.tcl $(TIMING_REPORTS)
STAMP_route = $(RESULTS)/grt.odb $(FLOW_SETUP) flow/lib/route.tcl
STAMP_eco = $(RESULTS)/route.odb $(FLOW_SETUP) flow/lib/eco.tcl flow/$(BLOCK)/eco.tcl flow/lib/rcx.tcl \
    flow/lib/port_skew.tcl flow/lib/clock_report.tcl
STAMP_final = $(RESULTS)/eco.odb $(FLOW_SETUP) flow/lib/final.tcl
STAMP_extract = $(RESULTS)/final.odb $(FLOW_SETUP) flow/lib/extract.tcl flow/lib/rcx.tcl \
    flow/lib/buffer_report.tcl $(TIMING_REPORTS)
STAMP_gds = $(RESULTS)/final.def $(LAYOUT_LEFS) $(CELL_GDS) $(PLATFORM_DIR)/KLayout/asap7.lyt
STAMP_picture = $(RESULTS)/detail_place.def flow/lib/picture.tcl $(FLOW_SETUP)
STAMP_routed_picture = $(RESULTS)/final.def flow/lib/picture.tcl $(FLOW_SETUP)
STAMP_views = $(RESULTS)/final.odb $(RESULTS)/$(BLOCK).spef $(FLOW_SETUP) flow/lib/views.tcl \
    constraints/$(SDC_SET)_views.sdc $(wildcard constraints/$(SDC_SET)_views_shift.sdc)
SETTINGS_layout = $(ROUTER_VERSION) $(PLATFORM_DIR)

$(RESULTS)/%.sum: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(STAMP_$(notdir $*)); echo "$(or $(SETTINGS_$(notdir $*)),$(SETTINGS_layout))"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(RESULTS)/synth.sum: $(if $(filter $(RTL20)/%,$(RTL_LIST)),rtl20) $(if $(filter $(RTL21)/%,$(RTL_LIST)),rtl21)
$(RESULTS)/floorplan.sum: $(RESULTS)/synth.v
$(RESULTS)/grid.sum: $(RESULTS)/floorplan.odb
$(RESULTS)/global_place.sum: $(RESULTS)/grid.odb
$(RESULTS)/detail_place.sum: $(RESULTS)/global_place.odb
$(RESULTS)/cts.sum: $(RESULTS)/detail_place.odb
$(RESULTS)/grt.sum: $(RESULTS)/cts.odb
$(RESULTS)/route.sum: $(RESULTS)/grt.odb
$(RESULTS)/eco.sum: $(RESULTS)/route.odb
$(RESULTS)/final.sum: $(RESULTS)/eco.odb
$(RESULTS)/extract.sum $(RESULTS)/gds.sum $(RESULTS)/routed_picture.sum: $(RESULTS)/final.odb
$(RESULTS)/picture.sum: $(RESULTS)/detail_place.odb
$(VIEWS)/views.sum: $(RESULTS)/final.odb $(RESULTS)/$(BLOCK).spef

# A copy is rewritten only where its content changes, so the builds that read it keep their
# checksums. $(1): folder, $(2): patches in the order applied
define release_rtl
	@rm -rf $(1).new
	@mkdir -p $(dir $(1))
	@cp -r rtl $(1).new
	@for patch in $(2); do patch --quiet -d $(1).new -p2 < $$patch; done
	@sed -i 's|^rtl/|$(1)/|' $(1).new/files.f
	@if diff -rq $(1).new $(1) > /dev/null 2>&1; then rm -rf $(1).new; \
	    else rm -rf $(1) && mv $(1).new $(1); fi
endef

.PHONY: rtl20 rtl21
rtl21:
	$(call release_rtl,$(RTL21),eco/rtl21.patch)

rtl20:
	$(call release_rtl,$(RTL20),eco/rtl21.patch eco/rtl20.patch)

# Synthesis
$(RESULTS)/synth.v: $(RESULTS)/synth.sum
	@mkdir -p $(LOGS)
	@echo "synthesis of $(BLOCK), SMOOTH_TAPS=$(SMOOTH_TAPS)"
	@start=$$(date +%s); \
	SYNTH_DIR=$(SYNTH_DIR) RTL_LIST=$(RTL_LIST) SDC_FUNC=constraints/$(SDC_SET)_func.sdc \
	    $(SYNTHESIS) > $(LOGS)/synth.log 2>&1 || { tail -20 $(LOGS)/synth.log; exit 1; }; \
	echo "synthesis: $$(( $$(date +%s) - start )) s"; cat $(SYNTH_DIR)/synth_counts.txt

# Layout stages
define layout_stage
	@mkdir -p $(LOGS)
	@start=$$(date +%s); \
	$(2) STAGE=$(1) RESULTS=$(RESULTS) NETLIST=$(RESULTS)/synth.v ROUTER_HOOKS=$(ROUTER_HOOKS) \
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

$(RESULTS)/cts.odb: $(RESULTS)/cts.sum
	$(call layout_stage,cts)
	@cat $(RESULTS)/reports/cts_slack.rpt $(RESULTS)/reports/cts_area.rpt

$(RESULTS)/grt.odb: $(RESULTS)/grt.sum
	$(call layout_stage,grt)
	@echo "gcell edges over the global router's capacity: $$(cat $(RESULTS)/reports/grt_congestion_repaired.rpt \
	    2>/dev/null | grep -c '^violation' || true)"
	@cat $(RESULTS)/reports/grt_slack.rpt $(RESULTS)/reports/grt_area.rpt

$(RESULTS)/route.odb: $(RESULTS)/route.sum
	$(call layout_stage,route)
	@echo "router violations: $$(grep -c '^violation' $(RESULTS)/reports/route_drc.rpt || true)"

# Routed timing is read on the parasitics that OpenROAD's extractor gives, as at sign-off.
define extraction
	@start=$$(date +%s); \
	DEF=$(1) SPEF=$(2) $(EXTRACTOR) flow/lib/rcx.tcl > $(LOGS)/$(3).log 2>&1 \
	    || { tail -20 $(LOGS)/$(3).log; exit 1; }; \
	echo "$(3): $$(( $$(date +%s) - start )) s"
endef

# ECO on the routed database
$(RESULTS)/eco.odb: $(RESULTS)/eco.sum
	$(call extraction,$(RESULTS)/route.def,$(RESULTS)/route.spef,route_extraction)
	$(call layout_stage,eco,SPEF=$(RESULTS)/route.spef)

$(RESULTS)/final.odb: $(RESULTS)/final.sum
	$(call layout_stage,final)

$(RESULTS)/$(BLOCK).spef: $(RESULTS)/extract.sum
	$(call extraction,$(RESULTS)/final.def,$@.new,extraction)
	$(call layout_stage,extract,SPEF=$@.new)
	@mv $@.new $@
	@cat $(RESULTS)/reports/final_slack.rpt $(RESULTS)/reports/hold_buffers.rpt

# GDS
# The layout is streamed with the platform's layer map and merged with the cells' GDS. Neither macro
# has a layout in the platform, so both stay empty cells.
LAYOUT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $(addprefix $(PLATFORM_DIR)/lef/,$(addsuffix .lef,$(MACROS)))
CELL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

$(RESULTS)/$(BLOCK).gds: $(RESULTS)/gds.sum
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(RESULTS)/klayout.lyt --reference-dir $(RESULTS) --lef-files $(LAYOUT_LEFS)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(BLOCK) -rd in_def=$(RESULTS)/final.def \
	    -rd in_files="$(CELL_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(RESULTS)/klayout.lyt \
	    -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/gds.log 2>&1 \
	    || { tail -20 $(LOGS)/gds.log; exit 1; }
	@grep -E 'ERROR|WARNING' $(LOGS)/gds.log || true

# Hand-off views
# Each corner's timing model is written in a session of its own, because with several corners
# loaded every model takes the slow corner's clock-to-output. The GDS and SPEF are copied so that
# the folder holds one consistent set.
$(VIEW_FILES) &: $(VIEWS)/views.sum
	@mkdir -p $(VIEWS)/logs
	@for corner in $(VIEW_CORNERS); do \
	    start=$$(date +%s); \
	    CORNER=$$corner RESULTS=$(RESULTS) VIEWS=$(VIEWS) $(ROUTER) flow/lib/views.tcl \
	        > $(VIEWS)/logs/$$corner.log 2>&1 || { tail -20 $(VIEWS)/logs/$$corner.log; exit 1; }; \
	    echo "$$(grep '^views:' $(VIEWS)/logs/$$corner.log) ($$(( $$(date +%s) - start )) s)"; \
	done

$(VIEWS)/$(BLOCK).gds $(VIEWS)/$(BLOCK).spef: $(VIEWS)/%: $(RESULTS)/% $(VIEWS)/views.sum
	cp $< $@

# Pin shapes and labels of the abstract against the GDS, with the layer map of the GDS merge
.PHONY: check-lef-pins
check-lef-pins: views
	@klayout -zz -r checks/check_lef_pins.py -rd lef=$(VIEWS)/$(BLOCK).lef -rd gds=$(VIEWS)/$(BLOCK).gds \
	    -rd lyt=$(RESULTS)/klayout.lyt

# Port timing of the views at a parent against the routed netlist, each corner and each side in a
# session of its own, at 800 MHz unless PARENT_CLOCK_SDC names a grade's constraints
.PHONY: parent-timing
parent-timing: views
	@for corner in $(VIEW_CORNERS); do \
	    for mode in netlist model; do \
	        log=$(VIEWS)/logs/parent_$${mode}_$$corner.log; \
	        $(if $(PARENT_CLOCK_SDC),CLOCK_SDC=$(PARENT_CLOCK_SDC)) CORNER=$$corner MODE=$$mode VIEWS=$(VIEWS) \
	            $(ROUTER) checks/parent_timing.tcl > $$log 2>&1 \
	            || { grep -E '^FAIL|^parent timing|rror' $$log; exit 1; }; \
	    done; \
	    grep '^parent timing' $(VIEWS)/logs/parent_model_$$corner.log; \
	done

# Read-back of the views: ports against the RTL, the die size, clock arcs and the netlist's link
.PHONY: check-views
check-views: views
	@RESULTS=$(RESULTS) VIEWS=$(VIEWS) VIEW_CORNERS="$(VIEW_CORNERS)" $(ROUTER) checks/check_views.tcl \
	    > $(VIEWS)/logs/check.log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL) |^Error' $(VIEWS)/logs/check.log; exit $${status:-0}

# Pictures
$(RESULTS)/placed.png: $(RESULTS)/picture.sum
	DEF=$(RESULTS)/detail_place.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_splash -threads $(THREADS) flow/lib/picture.tcl > $(LOGS)/picture.log 2>&1

$(RESULTS)/routed.png: $(RESULTS)/routed_picture.sum
	DEF=$(RESULTS)/final.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_splash -threads $(THREADS) flow/lib/picture.tcl > $(LOGS)/routed_picture.log 2>&1

include model/model.mk
include tests/formal/formal.mk
include tools/sim.mk
include ci.mk
include model/murphi/murphi.mk
include tools/checks.mk
include eco/eco.mk
include eco/clip_counter.mk
include grade900.mk
include eco/flags.mk
include grade22.mk
include tools/hold.mk
include checks/power.mk
include tools/power.mk
include checks/parent.mk

# Picture for the README, scaled down from the routed layout's
.PHONY: doc-picture
doc-picture: $(RESULTS)/routed.png $(RESULTS)/placed.png
	convert $(RESULTS)/routed.png -resize 640x -colors 64 doc/img/routed.png
	convert $(RESULTS)/placed.png -resize 640x -colors 64 doc/img/placed.png
