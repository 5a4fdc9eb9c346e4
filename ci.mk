# Checks run on every landing: model, testbench and mutants of the head's RTL (release 2.2) at the
# 900 MHz grade's clocks, the release 1.2 testbench on that release's RTL, the 800 MHz flow through
# placement with equivalence of the placed netlist, the early constraint check and the floorplan
# targets, and the 900 MHz grade's flow through placement.

SIGNOFF_JOBS ?= 8
SIGNOFF_OUT = build/signoff

.PHONY: ci ci-model ci-function ci-release12 ci-bench ci-flow ci-early ci-g900

ci: ci-model ci-function ci-release12 ci-bench ci-flow ci-early ci-g900

ci-model: cases-check model-test run-ctrl-proof

ci-function:
	signoff validate signoff/scu_900.toml
	signoff run signoff/scu_900.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	    --out $(SIGNOFF_OUT)/ci-function

# Release 1.2's RTL is the head's with eco/rtl20.patch applied, and its records carry FORMAT 0.
ci-release12: rtl20
	signoff validate signoff/scu.toml
	signoff run signoff/scu.toml --only design,bench -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ci-release12

ci-bench:
	$(MAKE) bench-four-state bench-probes xcheck

ci-flow: place check-floorplan equivalence scan-sim check-targets

# The release 1.2 configuration on a new placement of its RTL. Its routed layout comes from the ECO
# and is built only by make signoff.
ci-early: place
	signoff run signoff/scu.toml --early $(RESULTS)/detail_place.def -j $(SIGNOFF_JOBS) \
	    --out $(SIGNOFF_OUT)/ci-early

# The 900 MHz grade through placement, as release 2.0 placed it: the floorplan and scan targets and
# the early check of the grade's configuration. Release 2.1 changes only the routed layout.
ci-g900:
	$(MAKE) --no-print-directory g900-place
	$(G900_MAKE) check-floorplan
	signoff run signoff/scu_900_21.toml --early $(G900_RESULTS)/detail_place.def -j $(SIGNOFF_JOBS) \
	    --out $(SIGNOFF_OUT)/ci-g900-early

# Sign-off: the 1.0 layout and the release 1.1 ECO rebuilt from the 1.1 sources, the release 1.2 ECO
# on them, its views and own checks, the sign-off command, the crossing checks on the sign-off's
# parasitics and the power breakdown; then the 900 MHz grade's 2.0 layout rebuilt to its checksum,
# the release 2.1 ECO on it with its views and own checks, the sign-off command, the
# crossing checks and the power breakdown. Every step runs even when one before it fails.
.PHONY: signoff
signoff: clip-views synth rtl21
	@status=0; \
	$(MAKE) -k --no-print-directory clip-checks || status=1; \
	signoff run signoff/scu.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/scu || status=1; \
	$(MAKE) -k --no-print-directory crossing-report pin-skew CHECK_BASE_DB=$(BASE_RESULTS)/final.odb \
	    CHECK_BASE_SPEF=$(BASE_RESULTS)/$(BLOCK).spef CHECK_ECO_DB=$(CLIP_RESULTS)/final.odb \
	    CHECK_ECO_PARASITICS=$(SIGNOFF_OUT)/$(BLOCK)/parasitics ECO_CHECKS=$(CLIP_CHECKS) || status=1; \
	$(MAKE) --no-print-directory power-breakdown || status=1; \
	$(MAKE) --no-print-directory g900-layout || status=1; \
	$(MAKE) -k --no-print-directory eco21-checks || status=1; \
	signoff run signoff/scu_900_21.toml -j $(SIGNOFF_JOBS) --out $(G900_SIGNOFF) || status=1; \
	$(MAKE) -k --no-print-directory eco21-crossing || status=1; \
	$(MAKE) --no-print-directory eco21-power || status=1; \
	exit $$status

# Power of the signed-off layout by kind of cell, from sign-off's report
.PHONY: power-breakdown
power-breakdown:
	@mkdir -p $(CLIP_CHECKS)
	python3 checks/power_breakdown.py $(SIGNOFF_OUT)/$(BLOCK) --limits signoff/$(BLOCK).limits.toml \
	    --out $(CLIP_CHECKS)/power_breakdown.txt
