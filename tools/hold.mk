# Hold and delay cells by class at FF, counted in laypnr

HOLD_THREADS ?= 4
HOLD_SDC_SET ?= scu_900
HOLD_DB ?= $(RESULTS)/final.odb
HOLD_SPEF ?= $(RESULTS)/$(BLOCK).spef
HOLD_OUT ?= $(RESULTS)/hold
HOLD_REFERENCE = checks/reference/hold_release21.json

# Release 2.1: the metal-only ECO's layout with sign-off's parasitics at FF
HOLD21_DB = build/eco21/scu/final.odb
HOLD21_SPEF = build/signoff/scu_900_21/parasitics/FF.spef
HOLD21_OUT = build/hold21

# Goals of release 2.2. The macro and other classes may not grow past the reference. GOALS names a
# TOML file to take instead of these two, and HOLD_GOAL_MACRO or HOLD_GOAL_OTHER set the others.
HOLD_GOAL_CROSSING ?= 290
HOLD_GOAL_PORT ?= 800

.PHONY: hold-classes hold-classes-21 hold-reference-21 hold-goals

# The old outputs go first, so that a failed run leaves no figures behind for the goals.
hold-classes:
	@mkdir -p $(HOLD_OUT)
	@rm -f $(HOLD_OUT)/hold_classes.rpt $(HOLD_OUT)/hold_classes.json
	@status=0; \
	DESIGN_DB=$(HOLD_DB) SPEF=$(HOLD_SPEF) SDC=constraints/$(HOLD_SDC_SET)_func.sdc \
	    SDC_SET=$(HOLD_SDC_SET) GRADE_SETTINGS= THREADS=$(HOLD_THREADS) \
	    REPORT=$(HOLD_OUT)/hold_classes.rpt JSON=$(HOLD_OUT)/hold_classes.json \
	    laypnr -exit -no_splash -threads $(HOLD_THREADS) checks/hold_classes.tcl \
	    > $(HOLD_OUT)/hold_classes.log 2>&1 || status=$$?; \
	grep -E '^(FAIL|Error)| cells, ' $(HOLD_OUT)/hold_classes.log || true; \
	if [ $$status -ne 0 ] || ! grep -q '^hold classes: ' $(HOLD_OUT)/hold_classes.log; then \
	    echo "hold-classes failed (exit $$status), see $(HOLD_OUT)/hold_classes.log"; exit 1; fi; \
	echo "hold classes: $(HOLD_OUT)/hold_classes.rpt"

hold-classes-21: HOLD_DB = $(HOLD21_DB)
hold-classes-21: HOLD_SPEF = $(HOLD21_SPEF)
hold-classes-21: HOLD_OUT = $(HOLD21_OUT)
hold-classes-21: hold-classes

hold-reference-21: hold-classes-21
	mkdir -p $(dir $(HOLD_REFERENCE))
	cp $(HOLD21_OUT)/hold_classes.json $(HOLD_REFERENCE)

hold-goals:
	@$(if $(GOALS),GOALS=$(GOALS),HOLD_GOAL_CROSSING=$(HOLD_GOAL_CROSSING) HOLD_GOAL_PORT=$(HOLD_GOAL_PORT)) \
	    python3 checks/hold_goals.py \
	    $(HOLD_OUT)/hold_classes.json --reference $(HOLD_REFERENCE)

# Delay cells of a routed layout by area, and their worst slew at SS against the limit
DELAY_DB ?= $(RESULTS)/final.odb
DELAY_SPEF ?= $(RESULTS)/$(BLOCK).spef
DELAY_SLEW_LIMIT ?= 320
.PHONY: delay-cells
delay-cells:
	@DESIGN_DB=$(DELAY_DB) SPEF=$(DELAY_SPEF) SLEW_LIMIT_PS=$(DELAY_SLEW_LIMIT) SDC_SET=$(HOLD_SDC_SET) GRADE_SETTINGS= \
	    THREADS=$(HOLD_THREADS) laypnr -exit -no_splash -threads $(HOLD_THREADS) checks/delay_cells.tcl \
	    2>&1 | grep -E '^(delay cells|PASS|FAIL|Error)'
