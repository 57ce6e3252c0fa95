SHELL := /bin/bash
TOP := redwing_nufft
CONFIG := signoff/$(TOP).toml
PYTHON ?= python3
CORES ?= 8

.PHONY: test function model-test cases early signoff clean

# CI
test: function model-test place early floorplan-check floorplan-check-bad

function:
	signoff run $(CONFIG) -j $(CORES) --only lock,design,bench,coverage,mutants --out build/signoff/function

model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

early: place
	signoff run $(CONFIG) -j $(CORES) --early $(PLACED_ODB) --out build/signoff/early

# VECTORS
cases:
	$(PYTHON) model/gen_tables.py
	$(PYTHON) model/gen_cases.py

# SIGN-OFF
# Rebuilds the layout from the checkout through the ECO stage, then runs the sign-off command, which records its
# figures in runs/signoff.csv, and the project's own checks. Every step runs even when an earlier one misses, so
# that one pass lists all the misses.
signoff: eco
	-signoff run $(CONFIG) -j $(CORES) --record
	$(MAKE) -k -j 4 --output-sync=target checks

clean:
	rm -rf build/flow build/signoff

include flow/flow.mk
include flow/views.mk
include signoff/scripts/checks.mk
