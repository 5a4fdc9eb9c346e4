# Power of a signed-off layout by class, unit and macro clock edge, and the clock gating report

POWER21_LIMITS = signoff/scu_900.limits.toml
POWER21_SIGNOFF ?= build/signoff/scu_900_21
POWER21_DEF ?= build/eco21/scu/final.def
POWER21_OUT ?= build/power21
POWER21_LABEL = sign-off's power table of the 2.1 layout, run signoff-22
POWER21_REFERENCE = checks/reference/power_release21

.PHONY: power-breakdown-21 power-reference-21 power-against-21 power-selftest

# Release 2.1 from a copy of its sign-off folder. Both reports are written even when one fails.
power-breakdown-21:
	@mkdir -p $(POWER21_OUT)
	@status=0; \
	python3 checks/power_breakdown.py $(POWER21_SIGNOFF) --limits $(POWER21_LIMITS) --def $(POWER21_DEF) \
	    --label "$(POWER21_LABEL)" --out $(POWER21_OUT)/power_breakdown.txt \
	    --json $(POWER21_OUT)/power_breakdown.json > /dev/null || status=1; \
	python3 checks/gating_report.py --def $(POWER21_DEF) --activity $(POWER21_SIGNOFF)/activity/activity.tcl \
	    --instances $(POWER21_SIGNOFF)/power/instances.tsv --out $(POWER21_OUT)/gating_report.txt \
	    --json $(POWER21_OUT)/gating_report.json > /dev/null || status=1; \
	grep -h -E '^(PASS|FAIL)' $(POWER21_OUT)/power_breakdown.txt $(POWER21_OUT)/gating_report.txt; \
	exit $$status

# The committed reference of release 2.1
power-reference-21: power-breakdown-21
	cp $(POWER21_OUT)/power_breakdown.json $(POWER21_REFERENCE).json
	cp $(POWER21_OUT)/power_breakdown.txt $(POWER21_REFERENCE).txt

# Any sign-off folder (AGAINST21_SIGNOFF) against release 2.1, class by class and macro by macro
power-against-21:
	@test -n "$(AGAINST21_SIGNOFF)" || { echo "power-against-21: set AGAINST21_SIGNOFF to a sign-off folder"; exit 1; }
	@mkdir -p $(POWER21_OUT)
	python3 checks/power_breakdown.py $(AGAINST21_SIGNOFF) --limits $(POWER21_LIMITS) \
	    --against $(POWER21_REFERENCE).json --out $(POWER21_OUT)/power_against21.txt \
	    --json $(POWER21_OUT)/power_against21.json

# Both scripts must fail on damaged inputs
power-selftest:
	tests/power/self_test.sh $(POWER21_SIGNOFF) $(POWER21_DEF) $(POWER21_OUT)/selftest
