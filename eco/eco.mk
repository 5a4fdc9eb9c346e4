# Release 1.1: the crossing ECO on the 1.0 layout, its own layout files, views and checks

ECO_RESULTS ?= build/eco/$(BLOCK)
ECO_CHECKS ?= build/eco/checks
ECO_LOGS = $(ECO_RESULTS)/logs
ECO_START_SUM = eco/start.sha256
STAMP_crossing_eco = $(RESULTS)/final.odb $(RESULTS)/$(BLOCK).spef $(FLOW_SETUP) eco/crossing_eco.tcl \
    eco/settings.tcl $(wildcard eco/constraints/*.sdc)

# The ECO's extraction, final timing, GDS and views are the 1.0 build's own rules, run on the ECO
# folder. Its database is made here, so that make leaves it alone.
ECO_MAKE = $(MAKE) --no-print-directory RESULTS=$(ECO_RESULTS) -o $(ECO_RESULTS)/final.odb

.PHONY: eco-layout eco-final eco-views eco-checks

eco-layout: $(ECO_RESULTS)/final.odb

eco-final: eco-layout
	@$(ECO_MAKE) final

eco-views: eco-final
	@$(ECO_MAKE) views

$(ECO_RESULTS)/crossing_eco.sum: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(STAMP_crossing_eco); echo "$(SETTINGS_layout)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_RESULTS)/crossing_eco.sum: $(RESULTS)/final.odb $(RESULTS)/$(BLOCK).spef

# The ECO is made for the 1.0 layout as released, so it stops on any other start. A make run on the
# ECO folder leaves its database as it is.
ifneq ($(RESULTS),$(ECO_RESULTS))
$(ECO_RESULTS)/final.odb: $(ECO_RESULTS)/crossing_eco.sum
	@mkdir -p $(ECO_LOGS)
	@echo "$$(cut -d' ' -f1 $(ECO_START_SUM))  $(RESULTS)/final.def" | sha256sum --check --quiet \
	    || { echo "eco: $(RESULTS)/final.def is not the 1.0 layout of $(ECO_START_SUM)"; exit 1; }
	@echo "eco: start $$(cut -c1-16 $(ECO_START_SUM))..., the 1.0 layout"
	@start=$$(date +%s); \
	START=$(RESULTS) RESULTS=$(ECO_RESULTS) $(ROUTER) eco/crossing_eco.tcl > $(ECO_LOGS)/crossing_eco.log 2>&1 \
	    || { tail -20 $(ECO_LOGS)/crossing_eco.log; exit 1; }; \
	echo "crossing_eco: $$(( $$(date +%s) - start )) s"
	@cat $(ECO_RESULTS)/reports/eco.rpt
endif

# Own checks of the ECO layout. The floorplan check reads the placed database, which the ECO
# shares with 1.0.
eco-checks: eco-views
	@$(ECO_MAKE) -k scan-sim check-targets loop-report check-views parent-timing check-lef-pins \
	    CHECK_DB=$(ECO_RESULTS)/final.odb CHECKS_DIR=$(ECO_CHECKS) SCAN_MAP=$(RESULTS)/scan_chains.map \
	    LOOP_SPEF_SLOW=$(ECO_RESULTS)/$(BLOCK).spef LOOP_SPEF_FAST=$(ECO_RESULTS)/$(BLOCK).spef

include eco/checks.mk
