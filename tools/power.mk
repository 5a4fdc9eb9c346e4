# Power of a layout on the workload, from a gate-level run of its own netlist

POWER_DB ?= $(RESULTS)/grt.odb
POWER_OUT ?= $(RESULTS)/power
POWER_PARASITICS ?= global_route
POWER_SDC_SET ?= scu_900
POWER_TEST ?= workload
POWER_PERIOD_NS ?= 1.111
# Releases up to 2.0 send record format 0, which the bench checks when told.
POWER_RECORD_FORMAT ?= 1

# The kit's models are written for the RVT cells only, so each flavour gets a renamed copy. They
# are read as a library (-v), so the bench's own cell models win where both define a cell. Poppy
# writes no activity inside a cell with a specify block, so its file holds nets, and saif_pins.py
# gives each pin the activity of its net. Models stripped of specify and celldefine put the pins
# in the file too, but took the run from 27 s to 8 min 41 s.
POWER_KIT_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
POWER_FLAVOURS = L SL
POWER_MODELS = $(foreach flavour,$(POWER_FLAVOURS),$(patsubst %,$(POWER_OUT)/cells/%,\
    $(subst _RVT_,_$(flavour)_,$(notdir $(POWER_KIT_MODELS))))) $(POWER_KIT_MODELS)

# Registers, flops and memories start at zero. From an unknown start a third of the net time
# stayed unknown on the workload, which counts neither toggles nor state, and the leakage of the
# 2.1 layout read 1.1% below sign-off's.
POWER_SIM_START = -initreg 0 --x-initial 0

.PHONY: grt-power

grt-power:
	@test -f "$(POWER_DB)" || { echo "grt-power: cannot read POWER_DB=$(POWER_DB)"; exit 1; }
	@test -n "$(POWER_KIT_MODELS)" || { echo "grt-power: no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	@mkdir -p $(POWER_OUT)/cells
	@rm -f $(POWER_OUT)/nets.saif $(POWER_OUT)/pins.saif $(POWER_OUT)/instances.tsv $(POWER_OUT)/summary.txt

	@DESIGN_DB=$(POWER_DB) NETLIST=$(POWER_OUT)/netlist.v $(ROUTER) checks/scan_netlist.tcl \
	    > $(POWER_OUT)/netlist.log 2>&1 || { tail -n 20 $(POWER_OUT)/netlist.log; exit 1; }
	@for model in $(POWER_KIT_MODELS); do \
	  for flavour in $(POWER_FLAVOURS); do \
	    name=$$(basename $$model); \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model > $(POWER_OUT)/cells/$${name/_RVT_/_$${flavour}_}; \
	  done; \
	done

	@start=$$(date +%s); status=0; \
	poppy sim --top scu_tb --timescale 1ns/1ps -nospecify $(POWER_SIM_START) +define+RECORD_FORMAT=$(POWER_RECORD_FORMAT) \
	    --threads $(THREADS) --build-threads $(THREADS) --cache $(POWER_OUT)/cache \
	    $(addprefix -v ,$(POWER_MODELS)) $(wildcard rtl/macros/*.v) $(wildcard tb/cells/*.v) \
	    $(POWER_OUT)/netlist.v tb/scu_tb.sv +test=$(POWER_TEST) +period_ns=$(POWER_PERIOD_NS) \
	    --activity $(POWER_OUT)/nets.saif --activity-scope scu_tb.dut > $(POWER_OUT)/sim.log 2>&1 || status=$$?; \
	echo "grt-power: gate-level $(POWER_TEST) in $$(( $$(date +%s) - start )) s, $$(grep -h '^FIGURE' $(POWER_OUT)/sim.log | tr '\n' ' ')"; \
	if [ $$status -ne 0 ] || ! grep -v '^- ' $(POWER_OUT)/sim.log | tail -n 1 | grep -qx 'BENCH PASS' \
	    || grep -q 'BENCH FAIL' $(POWER_OUT)/sim.log || [ ! -s $(POWER_OUT)/nets.saif ]; then \
	  echo "grt-power: the gate-level run failed (exit $$status), see $(POWER_OUT)/sim.log"; \
	  grep -m 3 '^ERROR' $(POWER_OUT)/sim.log || true; exit 1; \
	fi

	@python3 checks/saif_pins.py --netlist $(POWER_OUT)/netlist.v --saif $(POWER_OUT)/nets.saif \
	    --scope scu_tb/dut --out $(POWER_OUT)/pins.saif

	@start=$$(date +%s); status=0; \
	POWER_DB=$(POWER_DB) POWER_ACTIVITY=$(POWER_OUT)/pins.saif POWER_SCOPE=scu_tb/dut \
	    POWER_PARASITICS=$(POWER_PARASITICS) POWER_OUT=$(POWER_OUT) SDC_SET=$(POWER_SDC_SET) \
	    ROUTER_HOOKS=$(ROUTER_HOOKS) $(ROUTER) checks/grt_power.tcl > $(POWER_OUT)/power.log 2>&1 || status=$$?; \
	echo "grt-power: power in $$(( $$(date +%s) - start )) s"; \
	grep -E '^(PASS|FAIL) power' $(POWER_OUT)/power.log || true; \
	if [ $$status -ne 0 ] || ! grep -q '^PASS power' $(POWER_OUT)/power.log; then \
	  echo "grt-power: failed (exit $$status), see $(POWER_OUT)/power.log"; grep -m 5 -E '^(Error|\[ERROR)' $(POWER_OUT)/power.log || true; exit 1; \
	fi
