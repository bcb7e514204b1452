# Sign-off from a clean checkout: the flow to the routed database of FLOW_VARIANT, two ECO passes as the variants
# $(FLOW_VARIANT)e and $(FLOW_VARIANT)f with their GDS, the last setup misses mended in place as $(FLOW_VARIANT)g, the
# whole signoff run on that with its record, then the project's own checks on the final layout and netlist. The
# second pass repairs at the wires of the nets that the first one added (its hold and delay buffers, timed without
# wire until routed): r24e's repair read +7.4 ps of setup and the routed result -7.4 ps on three input-port paths
# behind one of its hold buffers.

SIGNOFF_OUT = build/signoff/full
ECO_FIRST = $(FLOW_VARIANT)e
ECO_SECOND = $(FLOW_VARIANT)f
SIGNOFF_VARIANT = $(FLOW_VARIANT)g
SIGNOFF_RESULTS = $(FLOW_WORK)/results/asap7/ssf/$(SIGNOFF_VARIANT)
FINAL_ODB = $(FLOW_RESULTS)/6_final.odb
FINAL_SPEF = $(FLOW_RESULTS)/6_final.spef

.PHONY: signoff signoff-run signoff-checks layout-checks check-slvt check-clocks
signoff: $(FLOW_RESULTS)/5_route.odb
	$(MAKE) eco FLOW_VARIANT=$(ECO_FIRST) ECO_FROM=$(FLOW_VARIANT)
	$(MAKE) eco FLOW_VARIANT=$(ECO_SECOND) ECO_FROM=$(ECO_FIRST)
	$(MAKE) eco-swap FLOW_VARIANT=$(SIGNOFF_VARIANT) ECO_FROM=$(ECO_SECOND)
	status=0; \
	  $(MAKE) signoff-run FLOW_VARIANT=$(SIGNOFF_VARIANT) || status=1; \
	  $(MAKE) signoff-checks FLOW_VARIANT=$(SIGNOFF_VARIANT) || status=1; \
	  exit $$status

# The second pass's timer is not the sign-off's: on r26f it read +5.3 ps where the project's mode constraints read
# -0.66 ps at the same parasitics (aw_valid to u_aw_ingress.ready_q). So the mode constraints themselves are read at
# SS on the second pass's final parasitics, each capture flop under the margin takes the SLVT flop of its size in
# place, hold is read again at FF, and the flow's fill, final stage and GDS follow. Skipped like an ECO pass when its
# inputs' sums are those it was made from. The stage is for setup only and repairs no hold: a swapped flop also
# launches its scan chain link earlier (SDFHx1 clock to QN at FF about 45 ps in RVT, 32 ps in SLVT), which moves
# that link's hold the wrong way, so hold is read after the swap in func, mbist and capture, and in shift by the
# sign-off run.
SWAP_MARGIN = 5
SWAP_INPUTS = flow/eco_swap.tcl flow/final_pre.tcl flow/final_post.tcl flow/config.mk $(wildcard constraints/*)
SWAP_OPENROAD = openroad -no_init -no_splash -threads 4 -exit
.PHONY: eco-swap
eco-swap:
	test -n "$(ECO_FROM)" && test -f $(ECO_SOURCE)/5_route.odb && test -f $(ECO_SOURCE)/6_final.spef
	@sums=$$(md5sum $(ECO_SOURCE)/5_route.odb $(ECO_SOURCE)/6_final.spef $(SWAP_INPUTS) | cut -d' ' -f1 | md5sum | cut -d' ' -f1); \
	if test -f $(FLOW_RESULTS)/6_final.gds && test "$$(cat $(FLOW_RESULTS)/eco_inputs.md5 2>/dev/null)" = "$$sums"; then \
	  echo "eco-swap: $(FLOW_VARIANT) is up to date with its inputs ($$sums)"; exit 0; fi; \
	set -e; rm -f $(FLOW_RESULTS)/eco_inputs.md5; mkdir -p $(FLOW_RESULTS) $(FLOW_WORK)/logs/asap7/ssf/$(FLOW_VARIANT); \
	cp -p $(ECO_SOURCE)/1_* $(ECO_SOURCE)/2_* $(ECO_SOURCE)/3_* $(ECO_SOURCE)/4_cts.* $(ECO_SOURCE)/5_1_grt.* \
	  $(ECO_SOURCE)/5_route.odb $(ECO_SOURCE)/5_route.sdc $(FLOW_RESULTS)/; \
	logs=$(FLOW_WORK)/logs/asap7/ssf/$(FLOW_VARIANT); database=$(ECO_SOURCE)/5_route.odb; \
	for mode in func mbist capture; do \
	  SWAP_LIBS="$(call views_setting,SLOW_LIB_FILES)" SWAP_DB_IN=$$database SWAP_SPEF=$(ECO_SOURCE)/6_final.spef \
	    SWAP_MODE=$$mode SWAP_MARGIN=$(SWAP_MARGIN) SWAP_DB_OUT=$(FLOW_RESULTS)/5_2_swap_$$mode.odb \
	    $(SWAP_OPENROAD) flow/eco_swap.tcl >$$logs/5_2_swap_$$mode.log 2>&1 || { tail $$logs/5_2_swap_$$mode.log; exit 1; }; \
	  grep "^SSF SWAP" $$logs/5_2_swap_$$mode.log; database=$(FLOW_RESULTS)/5_2_swap_$$mode.odb; \
	done; \
	for mode in func mbist capture; do \
	  SWAP_LIBS="$(call views_setting,FAST_LIB_FILES)" SWAP_DB_IN=$$database SWAP_SPEF=$(ECO_SOURCE)/6_final.spef \
	    SWAP_MODE=$$mode SWAP_HOLD=1 $(SWAP_OPENROAD) flow/eco_swap.tcl >$$logs/5_2_swap_hold_$$mode.log 2>&1 \
	    || { tail $$logs/5_2_swap_hold_$$mode.log; exit 1; }; \
	  grep "^SSF SWAP" $$logs/5_2_swap_hold_$$mode.log; \
	done; \
	cp $$database $(FLOW_RESULTS)/5_2_route.odb; \
	$(ORFS_BACK) do-5_3_fillcell do-5_route do-5_route.sdc; \
	$(ORFS_BACK) do-finish do-gds; \
	echo "$$sums" > $(FLOW_RESULTS)/eco_inputs.md5

signoff-run:
	$(SIGNOFF) run $(CONFIG) -D variant=$(FLOW_VARIANT) --record --out $(SIGNOFF_OUT)

# Layout checks, every mode's constraints with every register clocked, then on the final netlist the shift through
# the twelve chains, the four-state reset check and March C- started and read out through the TAP pins
signoff-checks:
	status=0; \
	  $(MAKE) layout-checks FLOW_VARIANT=$(FLOW_VARIANT) || status=1; \
	  $(MAKE) mode-check FLOW_VARIANT=$(FLOW_VARIANT) || status=1; \
	  $(MAKE) scan-shift four-state tap-mbist DFT_DB=$(FINAL_ODB) || status=1; \
	  $(MAKE) ir-stated-load FLOW_VARIANT=$(FLOW_VARIANT) || status=1; \
	  exit $$status

# Static drop at 1.25 times the requirement's load (both ports hitting every clock while walks stream), solved on
# its own power map from the whole run's instance powers
IR_LOAD_OUT = build/signoff/ir_load/$(FLOW_VARIANT)
.PHONY: ir-stated-load
ir-stated-load:
	python3 -c "import numpy, scipy" || { echo "FAIL: ir-stated-load needs numpy and scipy (requirements-dev.txt)"; exit 1; }
	python3 flow/ir_stated_load.py $(SIGNOFF_OUT) $(FINAL_ODB) $(IR_LOAD_OUT)

# Each check runs whatever the others give, and the target fails if any of them fails
layout-checks:
	status=0; \
	  $(MAKE) check-slvt FLOW_VARIANT=$(FLOW_VARIANT) || status=1; \
	  $(MAKE) check-clocks FLOW_VARIANT=$(FLOW_VARIANT) || status=1; \
	  openroad -python -exit flow/check_floorplan.py $(FINAL_ODB) || status=1; \
	  exit $$status

check-slvt:
	openroad -python -exit flow/check_slvt.py $(FINAL_ODB)

check-clocks:
	status=0; for corner in slow fast; do \
	  $(ORFS) run RUN_SCRIPT=flow/check_clocks.tcl RUN_LOG_NAME_STEM=check_clocks_$$corner \
	    CHECK_DB=$(FINAL_ODB) CHECK_SPEF=$(FINAL_SPEF) CHECK_CORNER=$$corner || status=1; \
	done; exit $$status

# Each layout check seen to fail on a bad input
.PHONY: layout-check-tests
layout-check-tests:
	sh tests/check_slvt_fails.sh $(FINAL_ODB)
	sh tests/check_clocks_fails.sh $(FLOW_VARIANT)
	sh tests/check_routed_layers_fails.sh $(FINAL_ODB)
	sh tests/ir_stated_load_fails.sh $(SIGNOFF_OUT) $(FINAL_ODB)
	sh tests/check_modes_fails.sh $(FINAL_ODB) $(FINAL_SPEF)

# Every committed mode's constraints as delivered, at SS and FF, on the database MODE_DB (with MODE_SPEF, or with
# ideal clocks when it is empty): no clock arc stopped by a constant and no register clock pin without its active
# edge (flow/check_modes.tcl). MODE_SDC_<mode> names another file for one mode, as its negative test does.
MODE_DB = $(FINAL_ODB)
MODE_SPEF = $(FINAL_SPEF)
MODE_OUT = build/modes/$(FLOW_VARIANT)
MODE_NAMES = func shift capture mbist
$(foreach mode,func shift capture mbist,$(eval MODE_SDC_$(mode) ?= constraints/ssf_$(mode).sdc))
MODE_OPENROAD = openroad -no_init -no_splash -threads 2 -exit
.PHONY: mode-check
mode-check:
	test -f $(MODE_DB) || { echo "FAIL: mode-check: no database $(MODE_DB)"; exit 1; }
	test -z "$(MODE_SPEF)" || test -f $(MODE_SPEF) || { echo "FAIL: mode-check: no parasitics $(MODE_SPEF)"; exit 1; }
	rm -rf $(MODE_OUT) && mkdir -p $(MODE_OUT)
	@libs_ss="$(VIEWS_LIBS_ss)"; libs_ff="$(VIEWS_LIBS_ff)"; \
	for corner in ss ff; do for mode in $(MODE_NAMES); do \
	  case $$mode in func) sdc="$(MODE_SDC_func)";; shift) sdc="$(MODE_SDC_shift)";; \
	    capture) sdc="$(MODE_SDC_capture)";; mbist) sdc="$(MODE_SDC_mbist)";; esac; \
	  libs=$$libs_ss; test $$corner = ff && libs=$$libs_ff; \
	  MODE_LIBS="$$libs" MODE_DB=$(MODE_DB) MODE_SPEF="$(MODE_SPEF)" MODE_NAME=$$mode MODE_CORNER=$$corner \
	    MODE_SDC=$$sdc timeout 1800 $(MODE_OPENROAD) flow/check_modes.tcl >$(MODE_OUT)/$${mode}_$$corner.log 2>&1 & \
	done; wait; done
	@status=0; for corner in ss ff; do for mode in $(MODE_NAMES); do \
	  log=$(MODE_OUT)/$${mode}_$$corner.log; grep -h '^MISS' $$log; \
	  line=$$(grep -h "^SSF MODE $$mode $$corner: " $$log); \
	  if test -z "$$line"; then echo "SSF MODE $$mode $$corner: FAIL, no result (log $$log)"; tail -5 $$log; status=1; \
	  else echo "$$line"; case "$$line" in *": PASS, "*) ;; *) status=1;; esac; fi; \
	done; done; \
	if test $$status -eq 0; then echo "MODE CHECK PASS"; else echo "MODE CHECK FAIL"; fi; exit $$status

# The mode check must fail on release 1.1's shift constraints, which held scan_en at 1 on its port
.PHONY: mode-check-fails
mode-check-fails:
	sh tests/check_modes_fails.sh $(MODE_DB) "$(MODE_SPEF)"
