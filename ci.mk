# Checks run on every landing: model, testbench and mutants of the head's RTL (release 2.2) at the
# 900 MHz grade's clocks, the release 1.2 and 2.1 testbenches on those releases' RTL, the 800 MHz
# flow through placement with equivalence of the placed netlist, the early constraint check and the
# floorplan targets, and the 2.2 flow of the 900 MHz grade through placement.

SIGNOFF_JOBS ?= 8
SIGNOFF_OUT = build/signoff

.PHONY: ci ci-model ci-function ci-release12 ci-release21 ci-bench ci-flow ci-early ci-g22

ci: ci-model ci-function ci-release12 ci-release21 ci-bench ci-flow ci-early ci-g22

ci-model: cases-check model-test run-ctrl-proof

ci-function:
	signoff validate signoff/scu_900.toml
	signoff run signoff/scu_900.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	    --out $(SIGNOFF_OUT)/ci-function

# Release 1.2's RTL is the head's with eco/rtl20.patch applied, and its records carry FORMAT 0.
ci-release12: rtl20
	signoff validate signoff/scu.toml
	signoff run signoff/scu.toml --only design,bench -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ci-release12

# Release 2.1's RTL is the head's with eco/rtl21.patch applied.
ci-release21: rtl21
	signoff validate signoff/scu_900_21.toml
	signoff run signoff/scu_900_21.toml --only design,bench -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ci-release21

ci-bench:
	$(MAKE) bench-four-state bench-probes xcheck

ci-flow: place check-floorplan equivalence scan-sim check-targets

# The release 1.2 configuration on a new placement of its RTL. Its routed layout comes from the ECO
# and is built only by make signoff.
ci-early: place
	signoff run signoff/scu.toml --early $(RESULTS)/detail_place.def -j $(SIGNOFF_JOBS) \
	    --out $(SIGNOFF_OUT)/ci-early

# The 900 MHz grade's 2.2 flow through placement: the floorplan and scan targets and the early check
# of the grade's configuration.
ci-g22:
	$(MAKE) --no-print-directory g22-place
	$(G22_MAKE) check-floorplan
	signoff run signoff/scu_900.toml --early $(G22_RESULTS)/detail_place.def -j $(SIGNOFF_JOBS) \
	    --out $(SIGNOFF_OUT)/ci-g22-early

# Sign-off: the 1.0 layout and the release 1.1 ECO rebuilt from the 1.1 sources, the release 1.2 ECO
# on them, its views and own checks, the sign-off command, the crossing checks on the sign-off's
# parasitics and the power breakdown; then the 900 MHz grade's release 2.2 layout with its views
# and own checks, the sign-off command, the crossing checks, its power against release 2.1's and
# its hold cells by class. Every step runs even when one before it fails.
.PHONY: signoff signoff-21
signoff: clip-views synth
	@status=0; \
	$(MAKE) -k --no-print-directory clip-checks || status=1; \
	signoff run signoff/scu.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/scu || status=1; \
	$(MAKE) -k --no-print-directory crossing-report pin-skew CHECK_BASE_DB=$(BASE_RESULTS)/final.odb \
	    CHECK_BASE_SPEF=$(BASE_RESULTS)/$(BLOCK).spef CHECK_ECO_DB=$(CLIP_RESULTS)/final.odb \
	    CHECK_ECO_PARASITICS=$(SIGNOFF_OUT)/$(BLOCK)/parasitics ECO_CHECKS=$(CLIP_CHECKS) || status=1; \
	$(MAKE) --no-print-directory power-breakdown || status=1; \
	$(MAKE) -k --no-print-directory g22-checks || status=1; \
	signoff run signoff/scu_900.toml -j $(SIGNOFF_JOBS) --out $(G22_SIGNOFF) || status=1; \
	$(MAKE) -k --no-print-directory g22-crossing || status=1; \
	$(MAKE) --no-print-directory g22-power || status=1; \
	$(MAKE) --no-print-directory g22-hold || status=1; \
	exit $$status

# Releases 2.0 and 2.1 rebuilt to their checksums, and 2.1 signed off with its configuration as
# released, with its own checks, crossing checks and power breakdown; then a parent built for 2.1
# timed with the views of 2.2 (which this builds too when make signoff has not).
signoff-21: rtl21
	@status=0; \
	$(MAKE) -k --no-print-directory eco21-checks || status=1; \
	signoff run signoff/scu_900_21.toml -j $(SIGNOFF_JOBS) --out $(G900_SIGNOFF) || status=1; \
	$(MAKE) -k --no-print-directory eco21-crossing || status=1; \
	$(MAKE) --no-print-directory eco21-power || status=1; \
	$(MAKE) --no-print-directory g22-views || status=1; \
	$(MAKE) --no-print-directory parent-timing-21 VIEWS22=$(G22_RESULTS)/views OUT=$(G22_CHECKS)/parent21 || status=1; \
	exit $$status

# Power of the signed-off layout by kind of cell, from sign-off's report
.PHONY: power-breakdown
power-breakdown:
	@mkdir -p $(CLIP_CHECKS)
	python3 checks/power_breakdown.py $(SIGNOFF_OUT)/$(BLOCK) --limits signoff/$(BLOCK).limits.toml \
	    --out $(CLIP_CHECKS)/power_breakdown.txt
