# Release 2.0: the 900 MHz grade, a new layout of the head's RTL with its own constraints, settings
# and folder. The 800 MHz builds read none of them.

G900_BUILD = build/scu900
G900_RESULTS = $(G900_BUILD)/$(BLOCK)
G900_CHECKS = $(G900_BUILD)/checks
# Releases 2.0 and 2.1 are signed off with the 2.1 configuration, into a folder of their own.
G900_SIGNOFF = $(SIGNOFF_OUT)/$(BLOCK)_900_21
G900_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(G900_BUILD) SDC_SET=scu_900 \
    GRADE_SETTINGS=flow/scu/grade_900.tcl GRADE_INPUTS="flow/lib/spares.tcl flow/scu/pins_release12.txt"

.PHONY: g900-synth g900-place g900-cts g900-grt g900-route g900-final g900-views g900-checks \
    g900-crossing g900-power g900-screen g900-picture

g900-synth g900-place g900-cts g900-grt g900-route g900-final g900-views: g900-%:
	@$(G900_MAKE) $*

# Own checks of the grade's layout: floorplan and scan targets on the placed database, then the
# scan shift, Vt share and raw bus, loop report, views read-back, parent timing and LEF pins on the
# routed one
g900-checks: g900-views
	@status=0; \
	$(G900_MAKE) -k check-floorplan || status=1; \
	$(G900_MAKE) -k scan-sim check-targets loop-report check-views parent-timing check-lef-pins \
	    CHECK_DB=$(G900_RESULTS)/final.odb CHECKS_DIR=$(G900_CHECKS) SCAN_MAP=$(G900_RESULTS)/scan_chains.map \
	    LOOP_SPEF_SLOW=$(G900_RESULTS)/$(BLOCK).spef LOOP_SPEF_FAST=$(G900_RESULTS)/$(BLOCK).spef || status=1; \
	exit $$status

# Crossings and clock pins 50 ps apart on sign-off's parasitics of the grade, beside the 1.0
# layout, which must fail hold with the skew
g900-crossing:
	@$(G900_MAKE) -k crossing-report pin-skew CHECK_BASE_DB=$(BASE_RESULTS)/final.odb \
	    CHECK_BASE_SPEF=$(BASE_RESULTS)/$(BLOCK).spef CHECK_ECO_DB=$(G900_RESULTS)/final.odb \
	    CHECK_ECO_PARASITICS=$(G900_SIGNOFF)/parasitics ECO_CHECKS=$(G900_CHECKS) CHECK_LAYOUT=2.0 \
	    CHECK_SDC_SET=scu_900 CROSSING_SDC_DIR=constraints PIN_SKEW_SDC_DIR=constraints

# Power of the signed-off grade by kind of cell
g900-power:
	@mkdir -p $(G900_CHECKS)
	python3 checks/power_breakdown.py $(G900_SIGNOFF) --limits signoff/scu_900.limits.toml \
	    --out $(G900_CHECKS)/power_breakdown.txt

# Setup endpoints of the 1.2 layout that the shorter periods break (139 ps core, 278 ps AXI), on
# sign-off's parasitics of 1.2
g900-screen:
	@mkdir -p $(G900_CHECKS)
	@DESIGN_DB=$(CLIP_RESULTS)/final.odb SPEF=$(SIGNOFF_OUT)/$(BLOCK)/parasitics/SS.spef \
	    SDC=eco/constraints/$(BLOCK)_func.sdc CORE_CUT=139 AXI_CUT=278 REPORT=$(G900_CHECKS)/screen_12.txt \
	    $(ROUTER) checks/slack_screen.tcl > $(G900_CHECKS)/screen_12.log 2>&1 \
	    || { tail -5 $(G900_CHECKS)/screen_12.log; exit 1; }
	@cat $(G900_CHECKS)/screen_12.txt

# Pin table of the 1.2 layout, which the grade's floorplan places again (committed as
# flow/scu/pins_release12.txt)
.PHONY: pin-table
pin-table: clip-layout
	@DEF=$(CLIP_RESULTS)/final.def DEF_SHA256=$$(cut -c1-16 $(CLIP_SUM)) TABLE=flow/scu/pins_release12.txt \
	    $(ROUTER) flow/lib/pin_table.tcl > $(CLIP_LOGS)/pin_table.log 2>&1 \
	    || { tail -5 $(CLIP_LOGS)/pin_table.log; exit 1; }
	@grep '^pin table:' $(CLIP_LOGS)/pin_table.log

# Picture of the grade's layout with the spare cells in blue (committed as doc/img/g900.png)
g900-picture:
	python3 eco/clip_picture.py --def $(G900_RESULTS)/final.def --lef $(LAYOUT_LEFS) --out $(G900_RESULTS)/g900.png
	convert $(G900_RESULTS)/g900.png -resize 640x -colors 64 doc/img/g900.png
