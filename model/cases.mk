# Test case generation

PYTHON ?= python3
CASE_DIR := tests/cases

.PHONY: cases model-test

model-test:
	$(PYTHON) model/test_model.py

# Run the model's self-test first so that a broken model never rewrites the cases
cases: model-test
	$(PYTHON) model/make_cases.py --out $(CASE_DIR)
