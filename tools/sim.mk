# Testbench runs in Poppy and in Verilator

SIM_DIR = build/sim
BENCH_TESTS ?= workload forward2000 mixed stalls tworuns core_reset axi_reset maprace stop registers \
    shortrec tailstall
BENCH_SIMS ?= poppy verilator
BENCH_PERIOD_NS ?= 1.25
BENCH_THREADS ?= 4
BENCH_SOURCES = -f rtl/files.f $(wildcard rtl/macros/*.v) $(wildcard tb/cells/*.v) tb/scu_tb.sv
BENCH_DEPENDS = rtl/files.f $(shell cat rtl/files.f 2>/dev/null) $(wildcard rtl/macros/*.v) \
    $(wildcard tb/cells/*.v) tb/scu_tb.sv

VERILATOR_BENCH = $(SIM_DIR)/verilator/scu_tb

# Poppy compiles and runs in one call; its cache keeps the compile between runs.
bench_command.poppy = poppy sim $(BENCH_SOURCES) --top scu_tb --timescale 1ns/1ps \
    --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) --cache $(SIM_DIR)/poppy/cache
bench_command.verilator = $(VERILATOR_BENCH)

$(VERILATOR_BENCH): $(BENCH_DEPENDS)
	mkdir -p $(SIM_DIR)/verilator
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    -j $(BENCH_THREADS) --top-module scu_tb $(BENCH_SOURCES) \
	    --Mdir $(SIM_DIR)/verilator -o scu_tb > $(SIM_DIR)/verilator/build.log 2>&1 \
	    || { tail -n 30 $(SIM_DIR)/verilator/build.log; exit 1; }

# A run passes when its last line, Verilator's own report aside, is BENCH PASS.
# $(1): simulator, $(2): test names
define bench_runs
	@mkdir -p $(SIM_DIR)/$(1)/cache; status=0; \
	for test in $(2); do \
	  log=$(SIM_DIR)/$(1)/$$test.log; \
	  start=$$(date +%s%N); \
	  $(bench_command.$(1)) +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 || true; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  figure=$$(grep -h '^FIGURE' $$log | tr '\n' ' ' || true); \
	  if grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "$(1) $$test: pass in $$ms ms $$figure"; \
	  else \
	    echo "$(1) $$test: FAIL in $$ms ms, see $$log"; grep -m 3 '^ERROR' $$log || true; status=1; \
	  fi; \
	done; exit $$status
endef

# The testbench with the probes bound into the bank macros and the clock gate cells, in Poppy
PROBE_TESTS ?= forward2000
bench_command.probes = poppy sim $(BENCH_SOURCES) tb/scu_probe_tb.sv --top scu_tb --timescale 1ns/1ps \
    --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) --cache $(SIM_DIR)/probes/cache

.PHONY: bench bench-one bench-poppy bench-verilator bench-probes

bench: $(addprefix bench-,$(BENCH_SIMS)) bench-probes

bench-probes:
	$(call bench_runs,probes,$(or $(TEST),$(PROBE_TESTS)))

bench-poppy:
	$(call bench_runs,poppy,$(or $(TEST),$(BENCH_TESTS)))

bench-verilator: $(VERILATOR_BENCH)
	$(call bench_runs,verilator,$(or $(TEST),$(BENCH_TESTS)))

bench-one:
	@test -n "$(TEST)" || { echo "bench-one needs TEST=<case>"; exit 1; }
	$(MAKE) -k -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $(addprefix bench-,$(BENCH_SIMS)) TEST="$(TEST)"

# Four-state run from an unknown start, in Poppy only. The release 1.2 configuration points it at
# the copy of that release's RTL.
XCHECK_RTL_LIST ?= rtl/files.f
XCHECK_SOURCES = -f $(XCHECK_RTL_LIST) $(wildcard rtl/macros/*.v) $(wildcard tb/cells/*.v) tb/scu_xcheck_tb.sv
XCHECK_LOG = $(SIM_DIR)/xcheck/xcheck.log

.PHONY: xcheck

xcheck:
	@mkdir -p $(SIM_DIR)/xcheck/cache
	@poppy sim $(XCHECK_SOURCES) --top scu_xcheck_tb --timescale 1ns/1ps --threads $(BENCH_THREADS) \
	    --build-threads $(BENCH_THREADS) --cache $(SIM_DIR)/xcheck/cache > $(XCHECK_LOG) 2>&1 || true; \
	if tail -n 1 $(XCHECK_LOG) | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(XCHECK_LOG); then \
	  echo "xcheck: pass"; \
	else \
	  echo "xcheck: FAIL, see $(XCHECK_LOG)"; grep -m 3 '^ERROR' $(XCHECK_LOG) || true; exit 1; \
	fi

# Tool-neutral names for the rest of the project
.PHONY: bench-four-state
bench-four-state: bench-poppy
