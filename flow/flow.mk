# Flow targets through global placement, included from the top Makefile

FLOW_HOME ?= /opt/orfs/flow
FLOW_VARIANT ?= base
FLOW_WORK = build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/ssf/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/ssf/$(FLOW_VARIANT)

# The platform overwrites DONT_USE_CELLS from the design config, so it is passed here. DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
# From the clock tree on, the hold buffers HB1xp67 to HB4xp67 are free: the platform's *xp* bars them with the
# weak gates, and with plain buffers alone hold repair took 11,065 cells at the tree stage (r22, first try)
FLOW_DONT_USE_BACK = *x1p*_ASAP7* A*xp*_ASAP7* HA*xp*_ASAP7* INV*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* \
  O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG* DFFHQx4*

# Threads of each flow run, pinned so that runs repeat
FLOW_CORES ?= 8
ORFS_BASE = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(FLOW_CORES)
ORFS = $(ORFS_BASE) DONT_USE_CELLS="$(FLOW_DONT_USE)"
ORFS_BACK = $(ORFS_BASE) DONT_USE_CELLS="$(FLOW_DONT_USE_BACK)"

# Stages are redone when the content of their inputs changes, not their dates: each committed input has a stamp
# holding its MD5 sum, rewritten only when the sum changes, and the stages depend on the stamps. A checkout or a
# touch that leaves a file's content alone therefore redoes nothing; results still chain by date.
STAMPS = build/stamps
stamp = $(patsubst %,$(STAMPS)/%.md5,$(1))
$(STAMPS)/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum $< | cmp -s - $@ 2>/dev/null || md5sum $< > $@
.PHONY: FORCE
FORCE:

.PHONY: synth floorplan place
synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb

$(FLOW_RESULTS)/1_2_yosys.v: $(call stamp,$(wildcard rtl/*.sv) flow/config.mk)
	$(ORFS) do-yosys-canonicalize do-yosys

# The flow SDC sources its pieces, which ORFS doesn't track, so a change to any of them refreshes its copy
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_RESULTS)/1_2_yosys.v $(call stamp,$(wildcard constraints/*))
	cp constraints/ssf_flow.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(call stamp,flow/scan_swap.tcl flow/floorplan.py \
    flow/pin_order.cfg flow/tapcell.tcl flow/pdn.tcl)
	$(ORFS) do-2_1_floorplan
	$(ORFS) run RUN_SCRIPT=flow/floorplan.py RUN_LOG_NAME_STEM=2_2_floorplan_macro
	$(ORFS) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb $(call stamp,flow/scan_stitch.tcl flow/place_repair.tcl)
	$(ORFS) do-place
	$(ORFS) run RUN_SCRIPT=flow/floorplan.py RUN_LOG_NAME_STEM=3_tracks FLOORPLAN_STEP=tracks

# Clock tree, routing and the layout, each stage from its own saved database
.PHONY: cts route finish
cts: $(FLOW_RESULTS)/4_cts.odb
route: $(FLOW_RESULTS)/5_route.odb
finish: $(FLOW_RESULTS)/6_final.gds

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(call stamp,flow/cts_pre.tcl flow/cts_post.tcl \
    flow/icg_split.tcl flow/clock_balance.tcl flow/flow_sdc.tcl)
	$(ORFS_BACK) do-cts

# The global route's layer capacities (flow/fastroute.tcl) are given to that stage alone, ahead of its routing: the
# platform's FASTROUTE_TCL is read only at the floorplan
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(call stamp,flow/fastroute.tcl)
	$(ORFS_BACK) PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/fastroute.tcl do-5_1_grt

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb
	$(ORFS_BACK) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/5_route.odb $(call stamp,flow/final_pre.tcl flow/final_post.tcl)
	$(ORFS_BACK) do-finish do-gds

# ECO on a routed run: FLOW_VARIANT starts from the routed database of ECO_FROM, is repaired at extracted
# parasitics and has only the touched nets routed again (flow/eco.tcl), then the flow's fill, final stage and GDS.
# It is skipped when its GDS exists and the MD5 sums of its inputs (the source's routed database, the ECO and
# final-stage scripts, the flow configuration and the constraints) equal those it was made from.
ECO_FROM ?=
ECO_SOURCE = $(FLOW_WORK)/results/asap7/ssf/$(ECO_FROM)
ECO_INPUTS = flow/eco.tcl flow/eco_skew.tcl flow/final_pre.tcl flow/final_post.tcl flow/config.mk $(wildcard constraints/*)
.PHONY: eco
eco:
	test -n "$(ECO_FROM)" && test -f $(ECO_SOURCE)/5_route.odb
	@sums=$$(md5sum $(ECO_SOURCE)/5_route.odb $(ECO_INPUTS) | cut -d' ' -f1 | md5sum | cut -d' ' -f1); \
	if test -f $(FLOW_RESULTS)/6_final.gds && test "$$(cat $(FLOW_RESULTS)/eco_inputs.md5 2>/dev/null)" = "$$sums"; then \
	  echo "eco: $(FLOW_VARIANT) is up to date with its inputs ($$sums)"; exit 0; fi; \
	set -e; rm -f $(FLOW_RESULTS)/eco_inputs.md5; mkdir -p $(FLOW_RESULTS); \
	cp -p $(ECO_SOURCE)/1_* $(ECO_SOURCE)/2_* $(ECO_SOURCE)/3_* $(ECO_SOURCE)/4_cts.* $(ECO_SOURCE)/5_1_grt.* \
	  $(ECO_SOURCE)/5_route.odb $(ECO_SOURCE)/5_route.sdc $(FLOW_RESULTS)/; \
	$(ORFS_BACK) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco; \
	$(ORFS_BACK) do-5_3_fillcell do-5_route do-5_route.sdc; \
	$(ORFS_BACK) do-finish do-gds; \
	echo "$$sums" > $(FLOW_RESULTS)/eco_inputs.md5

# Pre-route timing of a stage database in every sign-off mode, slow corner for setup
TIMING_STAGE ?= 3_place
TIMING_MODES ?= func mbist capture shift
.PHONY: timing
timing:
	for mode in $(TIMING_MODES); do \
	  $(ORFS) run RUN_SCRIPT=flow/report_timing.tcl RUN_LOG_NAME_STEM=timing_$$mode TIMING_MODE=$$mode \
	    TIMING_DB=$(FLOW_RESULTS)/$(TIMING_STAGE).odb TIMING_OUT=$(FLOW_REPORTS)/timing_$(TIMING_STAGE)_$$mode.txt || exit 1; \
	done

# Layout picture of a stage database, for the run records
IMAGE_STAGE ?= 3_place
.PHONY: image
image:
	mkdir -p $(FLOW_REPORTS)
	echo 'read_db $(FLOW_RESULTS)/$(IMAGE_STAGE).odb; write_def $(FLOW_REPORTS)/$(IMAGE_STAGE).def' | openroad -no_init -no_splash -exit
	klayout -zz -r flow/layout_image.py -rd def=$(FLOW_REPORTS)/$(IMAGE_STAGE).def -rd png=$(FLOW_REPORTS)/$(IMAGE_STAGE).png

# Pictures of a routed run for its record: the finish stage's own pictures of the routing, the clock nets and the
# routing congestion, scaled down into runs/ (RECORD_NAME names them)
RECORD_NAME ?= $(FLOW_VARIANT)
.PHONY: record-images
record-images:
	for name in routing clocks congestion; do \
	  klayout -zz -r flow/shrink_image.py -rd src=$(FLOW_REPORTS)/final_$$name.webp.png \
	    -rd dst=runs/$(RECORD_NAME)_$$name.png -rd width=1400 || exit 1; \
	done

# Floorplan and scan targets on the placed database, and the proof that the check can fail
PLACED_ODB = $(FLOW_RESULTS)/3_place.odb
.PHONY: check-floorplan
check-floorplan: $(PLACED_ODB)
	openroad -python -exit flow/check_floorplan.py $(PLACED_ODB)
	sh tests/check_floorplan_fails.sh $(PLACED_ODB)

-include flow/signoff.mk

# Clock tree figures of a stage database at one corner (arrival spread, clock slew, gate-enable slack)
TREE_STAGE ?= 4_1_cts_tree
TREE_CORNERS ?= WC TC
.PHONY: tree-report
tree-report:
	for corner in $(TREE_CORNERS); do \
	  $(ORFS) run RUN_SCRIPT=flow/tree_report.tcl RUN_LOG_NAME_STEM=tree_$(TREE_STAGE)_$$corner \
	    TREE_DB=$(FLOW_RESULTS)/$(TREE_STAGE).odb TREE_CORNER=$$corner || exit 1; \
	done
