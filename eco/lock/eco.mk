# Release 1.3: the configuration lock as an ECO on release 1.2's routed database, included from the top Makefile

# Patched copy of the sources
# The frozen RTL, bench and model are copied under build/ and the patches in eco/lock/ applied there, so that
# release 1.2's sources stay as they are. The copy's design.json names the copied files.
LOCK_DIR = build/eco/lock
LOCK_SRC = $(LOCK_DIR)/src
LOCK_PATCHES = $(sort $(wildcard eco/lock/*.patch))
LOCK_SOURCES = $(wildcard rtl/*.sv tb/* model/*.py tests/cases/*) tests/test_model.py design.json

.PHONY: lock-sources
lock-sources: $(LOCK_DIR)/design.json

$(LOCK_DIR)/design.json: $(call stamp,$(LOCK_SOURCES) $(LOCK_PATCHES) eco/lock/design_json.py)
	rm -rf $(LOCK_SRC) && mkdir -p $(LOCK_SRC)
	cp -r rtl tb model design.json $(LOCK_SRC)/
	mkdir -p $(LOCK_SRC)/tests && cp -r tests/test_model.py tests/cases $(LOCK_SRC)/tests/
	rm -rf $(LOCK_SRC)/model/__pycache__
	for patch in $(LOCK_PATCHES); do patch --no-backup-if-mismatch -s -p1 -d $(LOCK_SRC) -i $(CURDIR)/$$patch || exit 1; done
	$(PYTHON) eco/lock/design_json.py $(LOCK_SRC) > $@.tmp && mv $@.tmp $@

# The ECO stage on a routed database
# FLOW_VARIANT is the ECO's variant and LOCK_FROM the variant whose final database it starts from. The patched
# copy is synthesized with the frozen synthesis script, its numbered registers take the frozen synthesis's numbers
# (eco/lock/rename_unnamed.py; the netlist as synthesized stays as 1_2_yosys_numbered.v), eco/lock/cone_diff.py
# plans the patch from that netlist,
# the frozen one and the start's final netlist, and eco/lock/eco_lock.tcl applies it, routes the changed nets and
# repairs antennas; the flow's fill, final stage and GDS follow. Skipped when its GDS exists and the MD5 sums of its
# inputs equal those it was made from.
LOCK_FROM ?=
LOCK_START = $(FLOW_WORK)/results/asap7/ssf/$(LOCK_FROM)
LOCK_WORK = $(LOCK_DIR)/$(FLOW_VARIANT)
LOCK_CHAIN_AFTER = u_regfile.ctrl_en
LOCK_HOLD_MARGIN = 5
LOCK_INPUTS = $(LOCK_PATCHES) eco/lock/cone_diff.py eco/lock/rename_unnamed.py eco/lock/netlist_json.tcl eco/lock/eco_lock.tcl \
  eco/lock/eco_lock_route.tcl \
  flow/final_pre.tcl flow/final_post.tcl flow/config.mk $(wildcard constraints/*)
LOCK_YOSYS = yosys -q -c eco/lock/netlist_json.tcl
.PHONY: lock-eco
lock-eco: lock-sources
	test -n "$(LOCK_FROM)" && test -f $(LOCK_START)/6_final.odb && test -f $(LOCK_START)/6_final.v
	@sums=$$(md5sum $(LOCK_START)/6_final.odb $(LOCK_START)/1_2_yosys.v $(LOCK_DIR)/design.json $(LOCK_INPUTS) \
	  | cut -d' ' -f1 | md5sum | cut -d' ' -f1); \
	if test -f $(FLOW_RESULTS)/6_final.gds && test "$$(cat $(FLOW_RESULTS)/eco_inputs.md5 2>/dev/null)" = "$$sums"; then \
	  echo "lock-eco: $(FLOW_VARIANT) is up to date with its inputs ($$sums)"; exit 0; fi; \
	set -e; rm -rf $(FLOW_RESULTS) $(LOCK_WORK); mkdir -p $(FLOW_RESULTS) $(LOCK_WORK); \
	cp -p $(LOCK_START)/2_* $(LOCK_START)/3_* $(LOCK_START)/4_cts.* $(LOCK_START)/5_1_grt.* $(FLOW_RESULTS)/; \
	rtl="$(CURDIR)/$(LOCK_SRC)/rtl/ssf_pkg.sv $$(ls $(CURDIR)/$(LOCK_SRC)/rtl/*.sv | grep -v '/ssf_pkg.sv$$' | sort | tr '\n' ' ')"; \
	$(ORFS) VERILOG_FILES="$$rtl" do-yosys-canonicalize do-yosys; \
	libs="$(call views_setting,SLOW_LIB_FILES)"; \
	NETLIST_LIBS="$$libs" NETLIST_RTLIL=$(LOCK_START)/1_1_yosys_canonicalize.rtlil NETLIST_JSON=$(LOCK_WORK)/frozen_generic.json $(LOCK_YOSYS) & \
	NETLIST_LIBS="$$libs" NETLIST_RTLIL=$(FLOW_RESULTS)/1_1_yosys_canonicalize.rtlil NETLIST_JSON=$(LOCK_WORK)/patched_generic.json $(LOCK_YOSYS) & \
	NETLIST_LIBS="$$libs" NETLIST_VERILOG=$(LOCK_START)/1_2_yosys.v NETLIST_JSON=$(LOCK_WORK)/frozen.json $(LOCK_YOSYS) & \
	mv $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys_numbered.v; \
	NETLIST_LIBS="$$libs" NETLIST_VERILOG=$(FLOW_RESULTS)/1_2_yosys_numbered.v NETLIST_JSON=$(LOCK_WORK)/patched_numbered.json $(LOCK_YOSYS) & \
	NETLIST_LIBS="$$libs" NETLIST_VERILOG=$(LOCK_START)/6_final.v NETLIST_JSON=$(LOCK_WORK)/routed.json $(LOCK_YOSYS) & \
	for job in 1 2 3 4 5; do wait -n; done; \
	for name in frozen_generic patched_generic frozen patched_numbered routed; do test -s $(LOCK_WORK)/$$name.json; done; \
	$(PYTHON) eco/lock/rename_unnamed.py $(LOCK_WORK)/frozen.json $(LOCK_WORK)/patched_numbered.json \
	  $(FLOW_RESULTS)/1_2_yosys_numbered.v $(FLOW_RESULTS)/1_2_yosys.v $(LOCK_WORK)/renamed.txt $$libs; \
	NETLIST_LIBS="$$libs" NETLIST_VERILOG=$(FLOW_RESULTS)/1_2_yosys.v NETLIST_JSON=$(LOCK_WORK)/patched.json $(LOCK_YOSYS); \
	$(PYTHON) eco/lock/cone_diff.py $(LOCK_WORK)/frozen_generic.json $(LOCK_WORK)/patched_generic.json \
	  $(LOCK_WORK)/frozen.json $(LOCK_WORK)/patched.json $(LOCK_WORK)/routed.json $(LOCK_WORK)/plan.json \
	  $(LOCK_WORK)/plan.txt; \
	cp $(LOCK_START)/6_final.odb $(FLOW_RESULTS)/5_2_eco_start.odb; \
	cp $(LOCK_START)/6_final.sdc $(FLOW_RESULTS)/5_2_eco_start.sdc; \
	$(ORFS_BACK) run RUN_SCRIPT=eco/lock/eco_lock.tcl RUN_LOG_NAME_STEM=5_2_eco_lock \
	  LOCK_PLAN=$(CURDIR)/$(LOCK_WORK)/plan.json LOCK_CHAIN_AFTER=$(LOCK_CHAIN_AFTER) \
	  LOCK_HOLD_MARGIN=$(LOCK_HOLD_MARGIN); \
	$(ORFS_BACK) run RUN_SCRIPT=eco/lock/eco_lock_route.tcl RUN_LOG_NAME_STEM=5_2_eco_lock_route; \
	$(ORFS_BACK) do-5_3_fillcell do-5_route do-5_route.sdc; \
	$(ORFS_BACK) do-finish do-gds; \
	echo "$$sums" > $(FLOW_RESULTS)/eco_inputs.md5

# Every endpoint's setup and hold in the four modes at SS and FF, on the start and on the ECO's final database
# (LOCK_FROM and FLOW_VARIANT), and their before-and-after table (eco/lock/timing_compare.py)
LOCK_TIMING = build/eco/lock/timing
LOCK_TIMING_OPENROAD = openroad -no_init -no_splash -threads 2 -exit
.PHONY: lock-timing
lock-timing:
	test -n "$(LOCK_FROM)" && test -f $(LOCK_START)/6_final.spef && test -f $(FINAL_SPEF)
	rm -rf $(LOCK_TIMING)/$(LOCK_FROM) $(LOCK_TIMING)/$(FLOW_VARIANT) && mkdir -p $(LOCK_TIMING)/$(LOCK_FROM) $(LOCK_TIMING)/$(FLOW_VARIANT)
	@libs_ss="$(VIEWS_LIBS_ss)"; libs_ff="$(VIEWS_LIBS_ff)"; \
	for corner in ss ff; do libs=$$libs_ss; test $$corner = ff && libs=$$libs_ff; \
	  for variant in $(LOCK_FROM) $(FLOW_VARIANT); do \
	    results=$(FLOW_WORK)/results/asap7/ssf/$$variant; \
	    for mode in func mbist capture shift; do \
	      DUMP_LIBS="$$libs" DUMP_DB=$$results/6_final.odb DUMP_SPEF=$$results/6_final.spef DUMP_MODE=$$mode \
	        DUMP_OUT=$(LOCK_TIMING)/$$variant/$${mode}_$$corner.tsv timeout 1800 $(LOCK_TIMING_OPENROAD) \
	        eco/lock/timing_dump.tcl > $(LOCK_TIMING)/$$variant/$${mode}_$$corner.log 2>&1 & \
	    done; \
	  done; wait; done
	$(PYTHON) eco/lock/timing_compare.py $(LOCK_TIMING)/$(LOCK_FROM) $(LOCK_TIMING)/$(FLOW_VARIANT) \
	  | tee $(LOCK_TIMING)/$(FLOW_VARIANT).txt; test $${PIPESTATUS[0]} -eq 0

# The table seen to fail on a negative slack and a missing dump
.PHONY: lock-timing-fails
lock-timing-fails:
	sh eco/lock/timing_compare_fails.sh $(LOCK_TIMING)/$(LOCK_FROM)

# Release 1.3 in make signoff: the lock ECO as $(FLOW_VARIANT)l on $(FLOW_VARIANT)g, its own sign-off run with its
# record, the before-and-after timing and the project's checks on its layout and netlist. The patch's repair, held
# to the patch's nets at placement parasitics, left its cones up to 324 ps short at SS in the trial r27t: they come
# from a synthesis netlist that no placement repair has seen, x1 gates over the register file's spread. A repair of
# the patch's nets at the parasitics extracted from their wires is still to be written. The flow's ECO pass
# (flow/eco.tcl) can't serve: its useful skew puts delay buffers into the clock tree, which the frozen table keeps.
LOCK_CONFIG = signoff/ssf_lock.toml
LOCK_SIGNOFF_OUT = build/signoff/lock
.PHONY: signoff-lock signoff-lock-run
signoff-lock:
	$(MAKE) lock-eco FLOW_VARIANT=$(FLOW_VARIANT)l LOCK_FROM=$(FLOW_VARIANT)g
	status=0; \
	  $(MAKE) signoff-lock-run FLOW_VARIANT=$(FLOW_VARIANT)l LOCK_FROM=$(FLOW_VARIANT)g || status=1; \
	  $(MAKE) lock-timing lock-timing-fails FLOW_VARIANT=$(FLOW_VARIANT)l LOCK_FROM=$(FLOW_VARIANT)g || status=1; \
	  $(MAKE) signoff-checks FLOW_VARIANT=$(FLOW_VARIANT)l SIGNOFF_OUT=$(LOCK_SIGNOFF_OUT) || status=1; \
	  exit $$status

signoff-lock-run:
	$(SIGNOFF) run $(LOCK_CONFIG) -D variant=$(FLOW_VARIANT) -D start=$(LOCK_FROM) --record --out $(LOCK_SIGNOFF_OUT)

# The [frozen] table of the ECO's sign-off, from the actual difference of the start's and the ECO's final databases
# (written into signoff/, committed, and made again only by hand after a trial)
.PHONY: lock-frozen-except
lock-frozen-except:
	test -n "$(LOCK_FROM)" && test -f $(LOCK_START)/6_final.odb && test -f $(FINAL_ODB)
	mkdir -p $(LOCK_WORK)
	DUMP_DB=$(LOCK_START)/6_final.odb DUMP_OUT=$(LOCK_WORK)/cells_start.tsv openroad -no_init -no_splash -exit eco/lock/cell_dump.tcl
	DUMP_DB=$(FINAL_ODB) DUMP_OUT=$(LOCK_WORK)/cells_eco.tsv openroad -no_init -no_splash -exit eco/lock/cell_dump.tcl
	$(PYTHON) eco/lock/frozen_except.py $(LOCK_WORK)/cells_start.tsv $(LOCK_WORK)/cells_eco.tsv $(LOCK_FROM) \
	  signoff/ssf_lock_frozen.toml $(LOCK_WORK)/cells_by_kind.txt

# Reference model tests of the patched copy
.PHONY: lock-model-test
lock-model-test: $(LOCK_DIR)/design.json
	cd $(LOCK_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider tests

# Hand-written mutants of the lock logic, each run through the patched bench; every one must be caught
.PHONY: lock-mutants lock-mutants-fails
lock-mutants: $(LOCK_DIR)/design.json
	$(PYTHON) eco/lock/lock_mutants.py --list eco/lock/lock_mutants.toml --out $(LOCK_DIR)/mutants --jobs 4

# The same check on a mutant whose text is not in the RTL and on one that changes nothing seen: both must fail it
lock-mutants-fails: $(LOCK_DIR)/design.json
	sh tests/lock_mutants_fails.sh $(LOCK_DIR)/mutants_fails

# The lock's sign-off groups that need only the sources, with coverage and mutants of the patched bench, for CI
.PHONY: lock-bench lock-ci
lock-bench: $(LOCK_DIR)/design.json
	$(SIGNOFF) run $(LOCK_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/lock_mutants

lock-ci: lock-bench lock-mutants lock-mutants-fails lock-model-test
