# Stream security filter, level ssf

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/ssf.toml

.PHONY: all bench mutants model model-test ci early signoff clean

all: place

-include flow/flow.mk
-include tests/dft.mk
-include flow/views.mk

# Sign-off groups that need only the sources
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

# Line and branch coverage of the bench runs beside the mutants, both in CI
mutants:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/mutants

# Protocol models, outside CI (several minutes)
model:
	$(MAKE) -C model/murphi model

model-test:
	$(PYTHON) -m pytest -q tests

# Constraints and taps of the placed database
early: place
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_ODB) --out build/signoff/early

# Everything CI runs on a landing
ci: mutants model-test place early check-floorplan

clean:
	rm -rf build/*
