# Reference model cases and tests

PYTHON ?= python3
CASE_DIR := tests/cases
CASE_CHECK_DIR := build/model/cases-check

.PHONY: cases cases-check model-test

cases:
	$(PYTHON) model/gen_cases.py --out $(CASE_DIR)

cases-check:
	rm -rf $(CASE_CHECK_DIR)
	mkdir -p $(CASE_CHECK_DIR)
	$(PYTHON) model/gen_cases.py --out $(CASE_CHECK_DIR) > $(CASE_CHECK_DIR)/gen.log
	diff -r -q $(CASE_DIR) $(CASE_CHECK_DIR) -x gen.log

model-test:
	$(PYTHON) -m pytest -q model/test_scu_model.py
