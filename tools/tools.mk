# Tools of the flow and their settings. Synthesis is gatesyn, the layout steps run in laypnr, which
# takes OpenROAD's commands.

SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null)
ROUTER_VERSION := $(shell laypnr --version 2>/dev/null)

SYNTHESIS = gatesyn tools/synth.tcl
ROUTER = laypnr -exit -no_splash -threads $(THREADS)
ROUTER_HOOKS = tools/laypnr_hooks.tcl
SYNTHESIS_SCRIPTS = tools/synth.tcl
ROUTER_SCRIPTS = $(ROUTER_HOOKS)

# Routed parasitics come from OpenROAD's extractor, which sign-off uses too. laypnr's own
# extraction read long nets up to 13 ps and the worst setup ends 10 ps away from sign-off's.
EXTRACTOR = openroad -exit -no_splash -threads $(THREADS)

include tools/eqcheck.mk

# Floorplan and scan targets of the placed design
.PHONY: check-floorplan
check-floorplan: $(RESULTS)/detail_place.odb
	PLACED_DB=$< $(ROUTER) checks/check_floorplan.tcl
