# Stream security filter, level ssf

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/ssf.toml

.PHONY: all bench mutants mutant-proof model model-test footprint-check footprint-check-fails ci early signoff clean

all: place

-include flow/flow.mk
-include tests/dft.mk
-include flow/views.mk

# Sign-off groups that need only the sources
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

# The bench's listed runs on the RTL with the held read data and error of the register port checked inside
# ssf_reg_port by a bound module, which the sign-off bench may not reach; the check must fail on a port whose
# refuse path also acts while the fab reset is asserted
REG_HOLD = build/reg_hold
REG_HOLD_RUN = test=reset_min,seed=9
.PHONY: reg-hold reg-hold-fails
reg-hold:
	$(PYTHON) tests/reg_hold/reg_hold.py --out $(REG_HOLD)/rtl

reg-hold-fails:
	mkdir -p $(REG_HOLD)/refuse_in_reset
	sed 's/assign fab_refuse = fab_rst_n && /assign fab_refuse = /' rtl/ssf_reg_port.sv >$(REG_HOLD)/refuse_in_reset/ssf_reg_port.sv
	! cmp -s rtl/ssf_reg_port.sv $(REG_HOLD)/refuse_in_reset/ssf_reg_port.sv
	$(call expect_failure,$(PYTHON) tests/reg_hold/reg_hold.py --replace $(REG_HOLD)/refuse_in_reset/ssf_reg_port.sv \
	  --runs $(REG_HOLD_RUN) --out $(REG_HOLD)/refuse_in_reset,$(REG_HOLD)/refuse_in_reset.log)
	grep -q 'changed to 00000000 and 1 before the request fell, with the fab reset asserted' $(REG_HOLD)/refuse_in_reset.log

# Line and branch coverage of the bench runs beside the mutants, both in CI
mutants:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/mutants

# A surviving mutant of the BIST controller (rtl/ssf_mbist.sv line 106) proved to change no output, from a start
# of zeros with every input free; the same proof must find the output change of a different edit at that line
MUTANT_PROOF = build/mutant_proof
mutant-proof:
	rm -rf $(MUTANT_PROOF) && mkdir -p $(MUTANT_PROOF)
	sh tests/mutants/mutate_mbist.sh equivalent rtl/ssf_mbist.sv $(MUTANT_PROOF)/changed_equivalent.sv
	sh tests/mutants/mutate_mbist.sh bad rtl/ssf_mbist.sv $(MUTANT_PROOF)/changed_bad.sv
	cd tests/mutants && timeout 900 sby -f -d ../../$(MUTANT_PROOF)/equivalent mbist_busy.sby equivalent
	grep -q 'DONE (PASS' $(MUTANT_PROOF)/equivalent/logfile.txt
	cd tests/mutants && timeout 900 sby -f -d ../../$(MUTANT_PROOF)/bad mbist_busy.sby bad; test $$? -eq 2
	grep -q 'DONE (FAIL' $(MUTANT_PROOF)/bad/logfile.txt
	@echo "mutant-proof: the survivor changes no output; the other edit is found (counterexample in $(MUTANT_PROOF)/bad)"

# Protocol models, outside CI (several minutes)
model:
	$(MAKE) -C model/murphi model

model-test:
	$(PYTHON) -m pytest -q tests

# Outline, pins and supply shapes of a run's LEF abstract against those of release 1.0 (run r25f)
footprint-check:
	$(PYTHON) flow/check_footprint.py --table flow/footprint_r25f.tsv build/views/$(FLOW_VARIANT)/ssf.lef

footprint-check-fails:
	sh tests/check_footprint_fails.sh flow/footprint_r25f.tsv

# Constraints and taps of the placed database
early: place
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_ODB) --out build/signoff/early

# Every mode's constraints on the placed database with ideal clocks, and their check failing on release 1.1's
# shift constraints
.PHONY: mode-check-placed
mode-check-placed: place
	$(MAKE) mode-check MODE_DB=$(PLACED_ODB) MODE_SPEF= MODE_OUT=build/modes/placed
	$(MAKE) mode-check-fails MODE_DB=$(PLACED_ODB) MODE_SPEF=

# Stage outputs of two make signoff runs compared file by file, with tool-stamped dates set aside
# (flow/compare_runs.py), and the comparison seen to fail on a moved shape, a changed value and a missing file
COMPARE_A ?= build/flow/results/asap7/ssf
COMPARE_B ?= build/flow/results/asap7/ssf
.PHONY: compare-runs compare-runs-fails
compare-runs:
	test -n "$(VARIANT_A)" && test -n "$(VARIANT_B)"
	$(PYTHON) flow/compare_runs.py $(COMPARE_A) $(VARIANT_A) $(COMPARE_B) $(VARIANT_B) --work=build/compare_runs

compare-runs-fails:
	sh tests/compare_runs_fails.sh

# Everything CI runs on a landing. The checks of the sources run three at a time; the flow runs after them on its
# own, since ORFS's stage targets would run side by side under a parallel make
.PHONY: ci-sources ci-flow
ci:
	$(MAKE) -j3 ci-sources
	$(MAKE) ci-flow

ci-sources: mutants mutant-proof model-test footprint-check-fails compare-runs-fails reg-hold reg-hold-fails

ci-flow: place early check-floorplan mode-check-placed

clean:
	rm -rf build/*
