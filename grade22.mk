# Release 2.2: a new base-layer layout of the 900 MHz grade from the head's RTL, with the power and
# area recovery of its own settings (flow/scu/grade_22.tcl, over those of the grade). The baseline
# run is the 2.0 flow on the head's RTL with no recovery, in a folder of its own.

G22_BUILD = build/scu22
G22_RESULTS = $(G22_BUILD)/$(BLOCK)
G22_CHECKS = $(G22_BUILD)/checks
G22_SETTINGS ?= flow/scu/grade_22.tcl
G22_INPUTS = flow/lib/spares.tcl flow/scu/pins_release12.txt flow/scu/grade_900.tcl
G22_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(G22_BUILD) SDC_SET=scu_900 RTL_LIST=rtl/files.f \
    GRADE_SETTINGS=$(G22_SETTINGS) GRADE_INPUTS="$(G22_INPUTS)"

G22_BASE_BUILD = build/scu22-base
G22_BASE_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(G22_BASE_BUILD) SDC_SET=scu_900 RTL_LIST=$(RTL21)/files.f \
    GRADE_SETTINGS=flow/scu/grade_900.tcl GRADE_INPUTS="flow/lib/spares.tcl flow/scu/pins_release12.txt"

.PHONY: g22-synth g22-place g22-cts g22-grt g22-route g22-final g22-views \
    g22base-synth g22base-place g22base-cts g22base-grt g22base-route g22base-final

g22-synth g22-place g22-cts g22-grt g22-route g22-final g22-views: g22-%:
	@$(G22_MAKE) $*

g22base-synth g22base-place g22base-cts g22base-grt g22base-route g22base-final: g22base-%:
	@$(G22_BASE_MAKE) $*

G22_SIGNOFF = $(SIGNOFF_OUT)/$(BLOCK)_900
G22_SUM = eco/scu22.sha256

.PHONY: g22-layout g22-checks g22-crossing g22-power g22-hold g22-picture g22-sum

# The routed layout, with the checksum of its final.def beside the other releases'. The checksum
# is written by g22-sum once a layout is released, and checked here from then on.
g22-layout:
	@$(G22_MAKE) $(G22_RESULTS)/$(BLOCK).gds $(G22_RESULTS)/$(BLOCK).spef
	@if [ -n "$(G22_SUM)" ] && [ -f "$(G22_SUM)" ]; then \
	    echo "$$(cut -d' ' -f1 $(G22_SUM))  $(G22_RESULTS)/final.def" | sha256sum --check --quiet \
	        || { echo "g22: $(G22_RESULTS)/final.def is not the 2.2 layout of $(G22_SUM)"; exit 1; }; \
	    echo "release 2.2: $$(cut -c1-16 $(G22_SUM))..., the 2.2 layout"; \
	fi

g22-sum:
	sha256sum $(G22_RESULTS)/final.def | sed 's|  .*|  final.def of release 2.2|' > $(G22_SUM)

# Own checks of the 2.2 layout: floorplan and scan targets on the placed database, then the scan
# shift, Vt share and raw bus, loop report, views read-back, parent timing and LEF pins on the
# routed one
g22-checks: g22-layout
	@$(G22_MAKE) views
	@status=0; \
	$(G22_MAKE) -k check-floorplan || status=1; \
	$(G22_MAKE) -k scan-sim check-targets loop-report check-views parent-timing check-lef-pins \
	    CHECK_DB=$(G22_RESULTS)/final.odb CHECKS_DIR=$(G22_CHECKS) SCAN_MAP=$(G22_RESULTS)/scan_chains.map \
	    LOOP_SPEF_SLOW=$(G22_RESULTS)/$(BLOCK).spef LOOP_SPEF_FAST=$(G22_RESULTS)/$(BLOCK).spef \
	    PARENT_CLOCK_SDC=constraints/scu_900_func.sdc || status=1; \
	exit $$status

# Crossings and clock pins 50 ps apart on sign-off's parasitics of 2.2, beside the 1.0 layout,
# which must fail hold with the skew
g22-crossing:
	@$(G22_MAKE) -k crossing-report pin-skew CHECK_BASE_DB=$(BASE_RESULTS)/final.odb \
	    CHECK_BASE_SPEF=$(BASE_RESULTS)/$(BLOCK).spef CHECK_ECO_DB=$(G22_RESULTS)/final.odb \
	    CHECK_ECO_PARASITICS=$(G22_SIGNOFF)/parasitics ECO_CHECKS=$(G22_CHECKS) CHECK_LAYOUT=2.2 \
	    CHECK_SDC_SET=scu_900 CROSSING_SDC_DIR=constraints PIN_SKEW_SDC_DIR=constraints

# Sign-off's power of 2.2 against release 2.1's, class by class and macro by macro
g22-power:
	@$(MAKE) --no-print-directory power-against-21 AGAINST21_SIGNOFF=$(G22_SIGNOFF) POWER21_OUT=$(G22_CHECKS)

# Hold and delay cells of the final netlist by class, on sign-off's FF parasitics, against the
# goals, and the slew at the delay cells' pins on its SS parasitics
g22-hold:
	@$(MAKE) --no-print-directory hold-classes hold-goals HOLD_DB=$(G22_RESULTS)/final.odb \
	    HOLD_SPEF=$(G22_SIGNOFF)/parasitics/FF.spef HOLD_OUT=$(G22_CHECKS)/hold
	@$(MAKE) --no-print-directory delay-cells DELAY_DB=$(G22_RESULTS)/final.odb \
	    DELAY_SPEF=$(G22_SIGNOFF)/parasitics/SS.spef

# A second near-identical run of 2.2, for the spread of the hold-cell count: the same flow with the
# placement density one point higher, into a folder of its own, counted on the flow's parasitics
G22_NEAR_BUILD = build/scu22-near
.PHONY: g22-near
g22-near:
	@$(MAKE) --no-print-directory g22-layout G22_BUILD=$(G22_NEAR_BUILD) G22_SETTINGS=flow/scu/grade_22_near.tcl \
	    G22_INPUTS="$(G22_INPUTS) flow/scu/grade_22.tcl" G22_SUM=
	@$(MAKE) --no-print-directory hold-classes hold-goals HOLD_DB=$(G22_NEAR_BUILD)/$(BLOCK)/final.odb \
	    HOLD_SPEF=$(G22_NEAR_BUILD)/$(BLOCK)/$(BLOCK).spef HOLD_OUT=$(G22_NEAR_BUILD)/checks/hold

# Picture of the 2.2 layout with the spare cells in blue (committed as doc/img/g22.png)
g22-picture:
	python3 eco/clip_picture.py --def $(G22_RESULTS)/final.def --lef $(LAYOUT_LEFS) --out $(G22_RESULTS)/g22.png
	convert $(G22_RESULTS)/g22.png -resize 640x -colors 64 doc/img/g22.png
