# Checks run on every landing: model, testbench and mutants, the flow through placement,
# equivalence of the placed netlist, the early constraint check and the floorplan targets.

SIGNOFF_JOBS ?= 8
SIGNOFF_OUT = build/signoff

.PHONY: ci ci-model ci-function ci-bench ci-flow ci-early

ci: ci-model ci-function ci-bench ci-flow ci-early

ci-model: cases-check model-test

ci-function:
	signoff run signoff/scu.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) \
	    --out $(SIGNOFF_OUT)/ci-function

ci-bench:
	$(MAKE) bench BENCH_SIMS=poppy

ci-flow: place check-floorplan eqcheck

ci-early: place
	signoff run signoff/scu.toml --early $(RESULTS)/detail_place.def -j $(SIGNOFF_JOBS) \
	    --out $(SIGNOFF_OUT)/ci-early
