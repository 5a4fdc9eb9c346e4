# Checks run on every landing: model, testbench and mutants, the flow of the head's RTL through
# placement, equivalence of the placed netlist, the early constraint check and the floorplan targets.

SIGNOFF_JOBS ?= 8
SIGNOFF_OUT = build/signoff

.PHONY: ci ci-model ci-function ci-bench ci-flow ci-early

ci: ci-model ci-function ci-bench ci-flow ci-early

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

# Sign-off: the 1.0 layout and the release 1.1 ECO rebuilt from the 1.1 sources, the release 1.2 ECO
# on them, its views and own checks, the sign-off command, then the crossing checks on the sign-off's
# parasitics and the power breakdown, all of them even when one fails.
.PHONY: signoff
signoff: clip-views synth
	@status=0; \
	$(MAKE) -k --no-print-directory clip-checks || status=1; \
	signoff run signoff/scu.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/scu || status=1; \
	$(MAKE) -k --no-print-directory crossing-report pin-skew CHECK_BASE_DB=$(BASE_RESULTS)/final.odb \
	    CHECK_BASE_SPEF=$(BASE_RESULTS)/$(BLOCK).spef CHECK_ECO_DB=$(CLIP_RESULTS)/final.odb \
	    CHECK_ECO_PARASITICS=$(SIGNOFF_OUT)/$(BLOCK)/parasitics ECO_CHECKS=$(CLIP_CHECKS) || status=1; \
	$(MAKE) --no-print-directory power-breakdown || status=1; \
	exit $$status

# Power of the signed-off layout by kind of cell, from sign-off's report
.PHONY: power-breakdown
power-breakdown:
	@mkdir -p $(CLIP_CHECKS)
	python3 checks/power_breakdown.py $(SIGNOFF_OUT)/$(BLOCK) --limits signoff/$(BLOCK).limits.toml \
	    --out $(CLIP_CHECKS)/power_breakdown.txt
