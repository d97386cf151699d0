# ============================================================================
# model.mk -- reference model and test case targets
# ============================================================================

PYTHON ?= python3

.PHONY: model model-test

model:
	$(PYTHON) model/cases.py --out tests/cases
	$(PYTHON) model/decoder.py tests/cases

model-test:
	$(PYTHON) model/test_model.py
