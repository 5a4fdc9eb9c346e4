# Crossing and clock pin skew checks of the 1.0 and ECO layouts

ECO_RESULTS ?= build/eco/$(BLOCK)
SIGNOFF_OUT ?= build/signoff
ECO_CHECKS ?= build/eco/checks
ECO_CHECK_JOBS ?= 4
ECO_CHECK_THREADS ?= 2
# The layouts compared: 1.0, which must fail with the skew, and the layout under check (the
# latest ECO layout, or a grade's layout), named CHECK_LAYOUT in the tables
CHECK_BASE_DB ?= $(RESULTS)/final.odb
CHECK_BASE_SPEF ?= $(RESULTS)/$(BLOCK).spef
CHECK_ECO_DB ?= $(ECO_RESULTS)/final.odb
CHECK_ECO_PARASITICS ?= $(SIGNOFF_OUT)/$(BLOCK)_eco/parasitics
CHECK_LAYOUT ?= eco
CHECK_SDC_SET ?= $(BLOCK)
CROSSING_SDC_DIR ?= eco/constraints
PIN_SKEW_SDC_DIR ?= constraints
ECO_CHECK_SESSIONS = $(foreach layout,1.0 $(CHECK_LAYOUT),$(foreach mode,func shift,\
    $(foreach corner,SS FF,$(layout)_$(mode)_$(corner))))

.PHONY: crossing-report pin-skew

# Four sessions at a time with two threads each keep the machine's share at eight threads.
crossing-report pin-skew: override THREADS = $(ECO_CHECK_THREADS)

# Sessions side by side
# Each session leaves its log, its report and its exit status, and the table step judges them.
# $(1) target, $(2) script, $(3) constraints folder, $(4) output folder
define eco_check_sessions
	@mkdir -p $(4)
	@rm -f $(4)/*.log $(4)/*.rpt $(4)/*.status
	@start=$$(date +%s); \
	for session in $(ECO_CHECK_SESSIONS); do \
	  IFS=_ read layout mode corner <<< "$$session"; \
	  if [ $$layout = 1.0 ]; then \
	    db=$(CHECK_BASE_DB); spef=$(CHECK_BASE_SPEF); \
	  else \
	    db=$(CHECK_ECO_DB); spef=$(CHECK_ECO_PARASITICS)/$$corner.spef; \
	  fi; \
	  while [ $$(jobs -rp | wc -l) -ge $(ECO_CHECK_JOBS) ]; do wait -n || true; done; \
	  ( status=0; \
	    DESIGN_DB=$$db SPEF=$$spef CORNER=$$corner MODE=$$mode \
	        SDC=$(3)/$(CHECK_SDC_SET)_$$mode.sdc REPORT=$(4)/$$session.rpt \
	        $(ROUTER) $(2) > $(4)/$$session.log 2>&1 || status=$$?; \
	    echo $$status > $(4)/$$session.status ) & \
	done; \
	wait; \
	echo "$(1): $(words $(ECO_CHECK_SESSIONS)) sessions in $$(( $$(date +%s) - start )) s, logs in $(4)"
endef

# Crossing report, 1.0 and the checked layout on the constraints with the clock pins apart
crossing-report:
	$(call eco_check_sessions,$@,eco/crossing_report.tcl,$(CROSSING_SDC_DIR),$(ECO_CHECKS)/crossing)
	@python3 eco/check_table.py crossing $(ECO_CHECKS)/crossing $(ECO_CHECKS)/crossing_table.txt \
	    $(ECO_CHECK_SESSIONS)

# Clock pins apart, 1.0 and the checked layout, with the skew put on the pin instead of the
# constraints' allowance
pin-skew:
	$(call eco_check_sessions,$@,eco/pin_skew.tcl,$(PIN_SKEW_SDC_DIR),$(ECO_CHECKS)/pin_skew)
	@python3 eco/check_table.py pin_skew $(ECO_CHECKS)/pin_skew $(ECO_CHECKS)/pin_skew_table.txt \
	    $(ECO_CHECK_SESSIONS)
