# Release 2.1: the run-quality flags, a metal-only ECO of the release 2.0 layout, with its
# resynthesized netlist, GDS, views and own checks

G900_SUM = eco/eco20.sha256
E21_SYNTH_BUILD = build/scu21
E21_SYNTH = $(E21_SYNTH_BUILD)/$(BLOCK)
E21_RESULTS = build/eco21/$(BLOCK)
E21_SUM = eco/eco21.sha256
E21_LOGS = $(E21_RESULTS)/logs
E21_CHECKS = build/eco21/checks
E21_SCRIPTS = eco/flags_settings.tcl eco/flags_edit.tcl eco/flags_route.tcl eco/flags_splice.py \
    eco/flags_final.tcl
E21_ENV = SDC_SET=scu_900 GRADE_SETTINGS=flow/scu/grade_900.tcl RESULTS=$(E21_RESULTS)
STAMP_flags = $(G900_RESULTS)/final.odb $(G900_RESULTS)/final.def flow/$(BLOCK)/setup.tcl $(E21_SCRIPTS) \
    tools/tools.mk

# The RTL of release 2.1, synthesized with the grade's constraints: the netlist that the ECO's
# equivalence is proved against.
S21_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(E21_SYNTH_BUILD) SDC_SET=scu_900 RTL_LIST=$(RTL21)/files.f

# The ECO's extraction, final timing, GDS and views are the grade's own rules, run on its folder.
E21_MAKE = $(G900_MAKE) RESULTS=$(E21_RESULTS) -o $(E21_RESULTS)/final.odb

.PHONY: g900-layout eco21-synth eco21-layout eco21-final eco21-views eco21-checks eco21-crossing \
    eco21-power eco21-picture

# The 2.0 layout must come out as released, since the ECO starts from it.
g900-layout:
	@$(G900_MAKE) $(G900_RESULTS)/final.odb
	@echo "$$(cut -d' ' -f1 $(G900_SUM))  $(G900_RESULTS)/final.def" | sha256sum --check --quiet \
	    || { echo "eco: $(G900_RESULTS)/final.def is not the 2.0 layout of $(G900_SUM)"; exit 1; }
	@echo "release 2.0: $$(cut -c1-16 $(G900_SUM))..., the 2.0 layout"

eco21-synth:
	@$(S21_MAKE) synth

# The ECO is made for the 2.0 layout as released. Its rules stay out of the make that runs the
# grade's own rules on the ECO's folder.
ifneq ($(RESULTS),$(E21_RESULTS))
$(E21_RESULTS)/flags.sum: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(STAMP_flags); echo "$(SETTINGS_layout)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(E21_RESULTS)/flags.sum: g900-layout

# Connections, routing in a scratch session, the splice and the read-back, each with its log
$(E21_RESULTS)/final.odb: $(E21_RESULTS)/flags.sum
	@mkdir -p $(E21_LOGS)
	@start=$$(date +%s); \
	START=$(G900_RESULTS) $(E21_ENV) $(ROUTER) eco/flags_edit.tcl > $(E21_LOGS)/flags_edit.log 2>&1 \
	    || { tail -20 $(E21_LOGS)/flags_edit.log; exit 1; }; \
	grep '^eco:' $(E21_LOGS)/flags_edit.log; \
	$(E21_ENV) $(ROUTER) eco/flags_route.tcl > $(E21_LOGS)/flags_route.log 2>&1 \
	    || { tail -20 $(E21_LOGS)/flags_route.log; exit 1; }; \
	grep '^route:' $(E21_LOGS)/flags_route.log; \
	python3 eco/flags_splice.py --edit $(E21_RESULTS)/edit.def --routed $(E21_RESULTS)/route_scratch.def \
	    --nets $(E21_RESULTS)/changed_nets.txt --branches $(E21_RESULTS)/branches.txt \
	    --out $(E21_RESULTS)/spliced.def; \
	$(E21_ENV) $(ROUTER) eco/flags_final.tcl > $(E21_LOGS)/flags_final.log 2>&1 \
	    || { tail -20 $(E21_LOGS)/flags_final.log; exit 1; }; \
	grep '^final:' $(E21_LOGS)/flags_final.log; \
	echo "flags: $$(( $$(date +%s) - start )) s"
endif

# The 2.1 layout must come out as released.
eco21-layout: $(E21_RESULTS)/final.odb
	@echo "$$(cut -d' ' -f1 $(E21_SUM))  $(E21_RESULTS)/final.def" | sha256sum --check --quiet \
	    || { echo "eco: $(E21_RESULTS)/final.def is not the 2.1 layout of $(E21_SUM)"; exit 1; }
	@echo "release 2.1: $$(cut -c1-16 $(E21_SUM))..., the 2.1 layout"

eco21-final: eco21-layout eco21-synth
	@$(E21_MAKE) final

eco21-views: eco21-final
	@$(E21_MAKE) views

# Own checks of the 2.1 layout: the floorplan and scan targets on the grade's placed database,
# which the ECO leaves as it is, then the scan shift, Vt share and raw bus, loop report, views
# read-back, parent timing and LEF pins on the routed one
eco21-checks: eco21-views
	@status=0; \
	$(G900_MAKE) -k check-floorplan || status=1; \
	$(E21_MAKE) -k scan-sim check-targets loop-report check-views parent-timing check-lef-pins \
	    CHECK_DB=$(E21_RESULTS)/final.odb CHECKS_DIR=$(E21_CHECKS) SCAN_MAP=$(G900_RESULTS)/scan_chains.map \
	    LOOP_SPEF_SLOW=$(E21_RESULTS)/$(BLOCK).spef LOOP_SPEF_FAST=$(E21_RESULTS)/$(BLOCK).spef || status=1; \
	exit $$status

# Crossings and clock pins 50 ps apart on sign-off's parasitics of 2.1, beside the 1.0 layout,
# which must fail hold with the skew
eco21-crossing:
	@$(G900_MAKE) -k crossing-report pin-skew CHECK_BASE_DB=$(BASE_RESULTS)/final.odb \
	    CHECK_BASE_SPEF=$(BASE_RESULTS)/$(BLOCK).spef CHECK_ECO_DB=$(E21_RESULTS)/final.odb \
	    CHECK_ECO_PARASITICS=$(G900_SIGNOFF)/parasitics ECO_CHECKS=$(E21_CHECKS) CHECK_LAYOUT=2.1 \
	    CHECK_SDC_SET=scu_900 CROSSING_SDC_DIR=constraints PIN_SKEW_SDC_DIR=constraints

# Power of the signed-off 2.1 layout by kind of cell
eco21-power:
	@mkdir -p $(E21_CHECKS)
	python3 checks/power_breakdown.py $(G900_SIGNOFF) --limits signoff/scu_900.limits.toml \
	    --out $(E21_CHECKS)/power_breakdown.txt

# Picture of the 2.1 layout with the spares that it uses and its new wires marked (committed as
# doc/img/eco21.png)
eco21-picture: eco21-layout
	python3 eco/clip_picture.py --def $(E21_RESULTS)/final.def --lef $(LAYOUT_LEFS) \
	    --used $(E21_RESULTS)/reports/spares.rpt --nets $(E21_RESULTS)/changed_nets.txt \
	    --out $(E21_RESULTS)/eco21.png
	convert $(E21_RESULTS)/eco21.png -resize 640x -colors 64 doc/img/eco21.png

# Faults of the release 1.2 and 2.1 configurations, whose RTL is the copy in $(RTL20) or $(RTL21):
# the head's fault patches with their paths moved there (committed as tests/faults/release12/ and
# tests/faults/release21/)
RELEASE12_FAULTS = forward_bank5 short_never_set readout_end_no_busy map_full_word xcheck_no_tvalid_reset
RELEASE21_FAULTS = $(RELEASE12_FAULTS) clipped_no_core_reset

# $(1): release, $(2): RTL copy, $(3): faults
define release_faults
	@mkdir -p tests/faults/release$(1)
	@for fault in $(3); do \
	    { echo "Generated by make release$(1)-faults from tests/faults/$$fault.patch, with the paths of the"; \
	      echo "release $(subst 12,1.2,$(subst 21,2.1,$(1))) RTL copy. Not edited by hand."; echo; \
	      sed -e 's|^--- a/rtl/|--- a/$(2)/|' -e 's|^+++ b/rtl/|+++ b/$(2)/|' tests/faults/$$fault.patch; \
	    } > tests/faults/release$(1)/$$fault.patch; \
	done
endef

.PHONY: release12-faults release21-faults
release12-faults:
	$(call release_faults,12,$(RTL20),$(RELEASE12_FAULTS))

release21-faults:
	$(call release_faults,21,$(RTL21),$(RELEASE21_FAULTS))
