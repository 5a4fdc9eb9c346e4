# Release 1.2: the base layouts rebuilt from the 1.1 sources, the clipped-sample counter ECO on the
# 1.1 layout, its GDS, views and own checks

# Base
# The 1.0 layout and the release 1.1 ECO are built from the RTL of release 1.1, which is the RTL of
# release 1.2 with eco/base_rtl.patch applied, in a folder of their own. The RTL of 1.2 is the
# head's with eco/rtl20.patch applied.
BASE_BUILD = build/base
BASE_RTL = $(BASE_BUILD)/rtl
BASE_RESULTS = $(BASE_BUILD)/$(BLOCK)
BASE_ECO = $(BASE_BUILD)/eco/$(BLOCK)
BASE_SUM = eco/base.sha256
BASE_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(BASE_BUILD) RTL_LIST=$(BASE_RTL)/files.f \
    ECO_RESULTS=$(BASE_ECO)

CLIP_RESULTS = build/eco12/$(BLOCK)
CLIP_SUM = eco/eco12.sha256
CLIP_LOGS = $(CLIP_RESULTS)/logs
CLIP_CHECKS = build/eco12/checks
CLIP_SCRIPTS = eco/clip_counter_eco.tcl eco/clip_counter_settings.tcl eco/cone_patch.py
STAMP_clip_edit = $(BASE_ECO)/final.odb $(BASE_ECO)/final.def $(BASE_RESULTS)/synth.v \
    $(BASE_RESULTS)/scan_chains.map $(RESULTS)/synth.v $(FLOW_SETUP) $(CLIP_SCRIPTS)
STAMP_clip_repair = $(CLIP_RESULTS)/edit.odb $(CLIP_RESULTS)/edit.spef $(FLOW_SETUP) \
    eco/clip_counter_repair.tcl eco/clip_counter_settings.tcl $(wildcard eco/constraints/*.sdc)

# The ECO's extraction, final timing, GDS and views are the 1.0 build's own rules, run on its folder.
CLIP_MAKE = $(MAKE) --no-print-directory RESULTS=$(CLIP_RESULTS) -o $(CLIP_RESULTS)/final.odb

.PHONY: base-rtl base-layout clip-layout clip-final clip-views clip-checks

# The copy is rewritten only where its content changes, so the base keeps its checksums.
base-rtl:
	@rm -rf $(BASE_BUILD)/rtl.new
	@mkdir -p $(BASE_BUILD)
	@cp -r rtl $(BASE_BUILD)/rtl.new
	@patch --quiet -d $(BASE_BUILD)/rtl.new -p2 < eco/rtl21.patch
	@patch --quiet -d $(BASE_BUILD)/rtl.new -p2 < eco/rtl20.patch
	@patch --quiet -d $(BASE_BUILD)/rtl.new -p2 < eco/base_rtl.patch
	@sed -i 's|^rtl/|$(BASE_RTL)/|' $(BASE_BUILD)/rtl.new/files.f
	@if diff -rq $(BASE_BUILD)/rtl.new $(BASE_RTL) > /dev/null 2>&1; then rm -rf $(BASE_BUILD)/rtl.new; \
	    else rm -rf $(BASE_RTL) && mv $(BASE_BUILD)/rtl.new $(BASE_RTL); fi

base-layout: base-rtl
	@$(BASE_MAKE) eco-layout
	@echo "$$(cut -d' ' -f1 $(BASE_SUM))  $(BASE_ECO)/final.def" | sha256sum --check --quiet \
	    || { echo "eco: $(BASE_ECO)/final.def is not the 1.1 layout of $(BASE_SUM)"; exit 1; }
	@echo "base: $$(cut -c1-16 $(BASE_SUM))..., the 1.1 layout"

$(CLIP_RESULTS)/%.sum: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(STAMP_$*); echo "$(SETTINGS_layout)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(CLIP_RESULTS)/clip_edit.sum: base-layout $(RESULTS)/synth.v
$(CLIP_RESULTS)/clip_repair.sum: $(CLIP_RESULTS)/edit.spef

# The ECO is made for the 1.1 layout as released and stops on any other start.
ifneq ($(RESULTS),$(CLIP_RESULTS))
$(CLIP_RESULTS)/edit.odb: $(CLIP_RESULTS)/clip_edit.sum
	@mkdir -p $(CLIP_LOGS)
	@start=$$(date +%s); \
	START=$(BASE_ECO) RESULTS=$(CLIP_RESULTS) BASE_NETLIST=$(BASE_RESULTS)/synth.v NETLIST=$(RESULTS)/synth.v \
	    SCAN_MAP=$(BASE_RESULTS)/scan_chains.map $(ROUTER) eco/clip_counter_eco.tcl \
	    > $(CLIP_LOGS)/clip_edit.log 2>&1 || { tail -20 $(CLIP_LOGS)/clip_edit.log; exit 1; }; \
	echo "clip_edit: $$(( $$(date +%s) - start )) s"
	@sed -n '1,9p' $(CLIP_RESULTS)/reports/eco.rpt

$(CLIP_RESULTS)/edit.spef: LOGS = $(CLIP_LOGS)
$(CLIP_RESULTS)/edit.spef: $(CLIP_RESULTS)/edit.odb
	@mkdir -p $(CLIP_LOGS)
	$(call extraction,$(CLIP_RESULTS)/edit.def,$@,edit_extraction)

$(CLIP_RESULTS)/final.odb: $(CLIP_RESULTS)/clip_repair.sum
	@start=$$(date +%s); \
	RESULTS=$(CLIP_RESULTS) $(ROUTER) eco/clip_counter_repair.tcl > $(CLIP_LOGS)/clip_repair.log 2>&1 \
	    || { tail -20 $(CLIP_LOGS)/clip_repair.log; exit 1; }; \
	echo "clip_repair: $$(( $$(date +%s) - start )) s"
	@grep -v '^  ' $(CLIP_RESULTS)/reports/repair.rpt
endif

# The 1.2 layout must come out as released, since release 1.2 is still built and signed off from
# the head.
clip-layout: $(CLIP_RESULTS)/final.odb
	@echo "$$(cut -d' ' -f1 $(CLIP_SUM))  $(CLIP_RESULTS)/final.def" | sha256sum --check --quiet \
	    || { echo "eco: $(CLIP_RESULTS)/final.def is not the 1.2 layout of $(CLIP_SUM)"; exit 1; }
	@echo "release 1.2: $$(cut -c1-16 $(CLIP_SUM))..., the 1.2 layout"

clip-final: clip-layout
	@$(CLIP_MAKE) final

clip-views: clip-final
	@$(CLIP_MAKE) views

# Own checks of the 1.2 layout. The floorplan check reads the placed 1.0 database, which every
# release shares.
clip-checks: clip-views
	@status=0; \
	$(BASE_MAKE) -k check-floorplan || status=1; \
	$(CLIP_MAKE) -k scan-sim check-targets loop-report check-views parent-timing check-lef-pins \
	    CHECK_DB=$(CLIP_RESULTS)/final.odb CHECKS_DIR=$(CLIP_CHECKS) SCAN_MAP=$(CLIP_RESULTS)/scan_chains.map \
	    LOOP_SPEF_SLOW=$(CLIP_RESULTS)/$(BLOCK).spef LOOP_SPEF_FAST=$(CLIP_RESULTS)/$(BLOCK).spef || status=1; \
	exit $$status

# The [frozen] exceptions of the sign-off configuration, from the ECO's lists (committed)
.PHONY: frozen-except clip-picture
frozen-except: clip-layout
	python3 eco/frozen_except.py --removed $(CLIP_RESULTS)/reports/removed_cells.txt \
	    --cells $(CLIP_RESULTS)/eco_cells.txt --out signoff/scu_frozen.toml

# Picture of the 1.2 layout with the ECO's cells in red and the spares in blue (committed as
# doc/img/eco12.png)
clip-picture: clip-layout
	python3 eco/clip_picture.py --def $(CLIP_RESULTS)/final.def --cells $(CLIP_RESULTS)/eco_cells.txt \
	    --lef $(LAYOUT_LEFS) --out $(CLIP_RESULTS)/eco12.png
	convert $(CLIP_RESULTS)/eco12.png -resize 640x -colors 64 doc/img/eco12.png
