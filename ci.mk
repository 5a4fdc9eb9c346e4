# Checks run on every landing: model, testbench and mutants, the flow through placement,
# equivalence of the placed netlist, the early constraint check of both configurations and the
# floorplan targets.

SIGNOFF_JOBS ?= 8
SIGNOFF_OUT = build/signoff

.PHONY: ci ci-model ci-function ci-bench ci-flow ci-early ci-eco

ci: ci-model ci-function ci-bench ci-flow ci-early ci-eco

ci-model: cases-check model-test

ci-function:
	signoff run signoff/scu.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	    --out $(SIGNOFF_OUT)/ci-function

ci-bench:
	$(MAKE) bench-four-state bench-probes xcheck

ci-flow: place check-floorplan equivalence scan-sim check-targets

ci-early: place
	signoff run signoff/scu.toml --early $(RESULTS)/detail_place.def -j $(SIGNOFF_JOBS) \
	    --out $(SIGNOFF_OUT)/ci-early

# The release 1.1 configuration, with its own constraints, on the placed layout that it shares
# with 1.0. Its routed layout is built only by make signoff.
ci-eco: place
	signoff validate signoff/scu_eco.toml
	signoff run signoff/scu_eco.toml --early $(RESULTS)/detail_place.def -j $(SIGNOFF_JOBS) \
	    --out $(SIGNOFF_OUT)/ci-eco

# Sign-off: the 1.0 flow to GDS and the release 1.1 ECO on it, the sign-off command on each layout
# and the own checks, all of them even when one fails. The crossing checks read the parasitics of
# both sign-off runs.
.PHONY: signoff
signoff: final views eco-views
	@status=0; \
	$(MAKE) -k --no-print-directory check-floorplan scan-sim check-targets loop-report check-views parent-timing check-lef-pins \
	    CHECK_DB=$(RESULTS)/final.odb LOOP_SPEF_SLOW=$(RESULTS)/$(BLOCK).spef \
	    LOOP_SPEF_FAST=$(RESULTS)/$(BLOCK).spef || status=1; \
	signoff run signoff/scu.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/scu || status=1; \
	$(MAKE) -k --no-print-directory eco-checks || status=1; \
	signoff run signoff/scu_eco.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/scu_eco || status=1; \
	$(MAKE) -k --no-print-directory crossing-report pin-skew || status=1; \
	exit $$status
