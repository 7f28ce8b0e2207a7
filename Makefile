PYTHON ?= python3

.PHONY: ci model-test cases bench

ci: model-test cases bench

model-test:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) tests/cases/generate.py
	git diff --exit-code -- tests/cases

bench:
	signoff run signoff/iqc_engine.toml --only lock,design,bench --out build/signoff/ci-bench
