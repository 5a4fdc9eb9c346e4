# Own checks on the layout: scan shift in poppy, targets and loop paths in laypnr

CHECK_DB ?= $(RESULTS)/detail_place.odb
CHECKS_DIR ?= build/checks
SCAN_MAP ?= $(RESULTS)/scan_chains.map
SCAN_DIR = $(CHECKS_DIR)/scan
LOOP_PATHS ?= 10
LOOP_SPEF_SLOW ?=
LOOP_SPEF_FAST ?=

# Functional models of every cell in the three Vt libraries, from gatesyn
SCAN_CELL_LIBS = $(foreach vt,LVT SLVT RVT,\
    $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))

.PHONY: scan-sim check-targets loop-report

# Scan shift through every chain of the netlist written from CHECK_DB
scan-sim: $(CHECK_DB)
	@mkdir -p $(SCAN_DIR)
	@DESIGN_DB=$(CHECK_DB) NETLIST=$(SCAN_DIR)/scu_scan.v $(ROUTER) checks/scan_netlist.tcl \
	    > $(SCAN_DIR)/netlist.log 2>&1 || { grep -E '^(FAIL|Error)' $(SCAN_DIR)/netlist.log; exit 1; }
	@gatesyn models $(addprefix --lib ,$(SCAN_CELL_LIBS)) -o $(SCAN_DIR)/cells.v \
	    > $(SCAN_DIR)/models.log 2>&1 || { cat $(SCAN_DIR)/models.log; exit 1; }
	@status=0; \
	poppy sim --top scan_shift_tb --timescale 1ns/1ps -nospecify \
	    --threads $(THREADS) --build-threads $(THREADS) \
	    $(SCAN_DIR)/cells.v checks/scan_clock_gates.v $(wildcard rtl/macros/*.v) \
	    $(SCAN_DIR)/scu_scan.v checks/scan_shift_tb.sv +map=$(SCAN_MAP) \
	    > $(SCAN_DIR)/sim.log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL) |^scan shift|FAIL chain map' $(SCAN_DIR)/sim.log || true; \
	if [ $$status -ne 0 ] || ! grep -q '^scan shift passed' $(SCAN_DIR)/sim.log; then \
	    echo "scan-sim failed (exit $$status), see $(SCAN_DIR)/sim.log"; exit 1; fi

# Vt share and raw bus; outline, aspect ratio and pin edges are in check-floorplan
check-targets: $(CHECK_DB)
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	DESIGN_DB=$(CHECK_DB) $(ROUTER) checks/check_targets.tcl > $(CHECKS_DIR)/targets.log 2>&1 \
	    || status=$$?; \
	grep -E '^(PASS|FAIL|     )|^Error' $(CHECKS_DIR)/targets.log || true; \
	if [ $$status -ne 0 ]; then echo "check-targets failed, see $(CHECKS_DIR)/targets.log"; exit 1; fi

# Loop paths, setup at SS and hold at FF, each corner in a session of its own
loop-report: $(CHECK_DB)
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/loop_*.rpt
	@status=0; \
	for corner in slow fast; do \
	  spef=$$([ $$corner = slow ] && echo "$(LOOP_SPEF_SLOW)" || echo "$(LOOP_SPEF_FAST)"); \
	  DESIGN_DB=$(CHECK_DB) CORNER=$$corner PATHS=$(LOOP_PATHS) SPEF=$$spef \
	      REPORT=$(CHECKS_DIR)/loop_$$corner.rpt $(ROUTER) checks/loop_report.tcl \
	      > $(CHECKS_DIR)/loop_$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL) |^Error' $(CHECKS_DIR)/loop_$$corner.log || status=1; \
	done; \
	{ cat $(CHECKS_DIR)/loop_slow.rpt && echo && cat $(CHECKS_DIR)/loop_fast.rpt; } \
	    > $(CHECKS_DIR)/loop_paths.rpt || status=1; \
	echo "loop report: $(CHECKS_DIR)/loop_paths.rpt"; \
	exit $$status
