PYTHON ?= python3

.PHONY: ci model-test cases lint

ci: model-test cases

model-test:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) tests/cases/generate.py
	git diff --exit-code -- tests/cases
