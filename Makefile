# Bushlark-MVE build
SHELL := /bin/bash
export NUM_CORES ?= 8
SIGNOFF_CONFIG := signoff/bushlark.toml

.PHONY: all ci bench function-ci cases cases-check model-check signoff

all: ci

include flow/flow.mk

# Function checks
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench -j $(NUM_CORES)

function-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/function -j $(NUM_CORES)

# Reference model and cases
cases:
	python3 tests/gen_cases.py

cases-check:
	rm -rf build/cases-check
	python3 tests/gen_cases.py build/cases-check
	diff -r -x README tests/cases build/cases-check
	@echo "cases: tests/cases equals the generator's output"

model-check:
	python3 tests/model_selfcheck.py

# Continuous integration
ci: function-ci model-check cases-check flow-ci
