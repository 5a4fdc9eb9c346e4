# Checks run on every landing: model, testbench and mutants, the flow of the head's RTL through
# placement, equivalence of the placed netlist, the early constraint check and the floorplan targets,
# for the 800 MHz flow and, through placement, for the 900 MHz grade.

SIGNOFF_JOBS ?= 8
SIGNOFF_OUT = build/signoff

.PHONY: ci ci-model ci-function ci-bench ci-flow ci-early ci-g900

ci: ci-model ci-function ci-bench ci-flow ci-early ci-g900

ci-model: cases-check model-test

ci-function:
	signoff run signoff/scu.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	    --out $(SIGNOFF_OUT)/ci-function

ci-bench:
	$(MAKE) bench-four-state bench-probes xcheck

ci-flow: place check-floorplan equivalence scan-sim check-targets

# The release 1.2 configuration on a new placement of the head's RTL, as the next base-layer release
# would be made. Its routed layout comes from the ECO and is built only by make signoff.
ci-early: place
	signoff validate signoff/scu.toml
	signoff run signoff/scu.toml --early $(RESULTS)/detail_place.def -j $(SIGNOFF_JOBS) \
	    --out $(SIGNOFF_OUT)/ci-early

# The 900 MHz grade through placement: the lock and the bench at the grade's clocks, the floorplan
# and scan targets and the early check of its configuration.
ci-g900:
	signoff validate signoff/scu_900.toml
	signoff run signoff/scu_900.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ci-g900
	$(MAKE) --no-print-directory g900-place
	$(G900_MAKE) check-floorplan
	signoff run signoff/scu_900.toml --early $(G900_RESULTS)/detail_place.def -j $(SIGNOFF_JOBS) \
	    --out $(SIGNOFF_OUT)/ci-g900-early

# Sign-off: the 1.0 layout and the release 1.1 ECO rebuilt from the 1.1 sources, the release 1.2 ECO
# on them, its views and own checks, the sign-off command, the crossing checks on the sign-off's
# parasitics and the power breakdown; then the same for the 900 MHz grade. Every step runs even
# when one before it fails.
.PHONY: signoff
signoff: clip-views synth
	@status=0; \
	$(MAKE) -k --no-print-directory clip-checks || status=1; \
	signoff run signoff/scu.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/scu || status=1; \
	$(MAKE) -k --no-print-directory crossing-report pin-skew CHECK_BASE_DB=$(BASE_RESULTS)/final.odb \
	    CHECK_BASE_SPEF=$(BASE_RESULTS)/$(BLOCK).spef CHECK_ECO_DB=$(CLIP_RESULTS)/final.odb \
	    CHECK_ECO_PARASITICS=$(SIGNOFF_OUT)/$(BLOCK)/parasitics ECO_CHECKS=$(CLIP_CHECKS) || status=1; \
	$(MAKE) --no-print-directory power-breakdown || status=1; \
	$(MAKE) -k --no-print-directory g900-checks || status=1; \
	signoff run signoff/scu_900.toml -j $(SIGNOFF_JOBS) --out $(G900_SIGNOFF) || status=1; \
	$(MAKE) -k --no-print-directory g900-crossing || status=1; \
	$(MAKE) --no-print-directory g900-power || status=1; \
	exit $$status

# Power of the signed-off layout by kind of cell, from sign-off's report
.PHONY: power-breakdown
power-breakdown:
	@mkdir -p $(CLIP_CHECKS)
	python3 checks/power_breakdown.py $(SIGNOFF_OUT)/$(BLOCK) --limits signoff/$(BLOCK).limits.toml \
	    --out $(CLIP_CHECKS)/power_breakdown.txt
