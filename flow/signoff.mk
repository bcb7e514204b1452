# Sign-off from a clean checkout: the flow to GDS, the signoff command, then the project's own layout checks

SIGNOFF_OUT = build/signoff/full
FINAL_ODB = $(FLOW_RESULTS)/6_final.odb
FINAL_SPEF = $(FLOW_RESULTS)/6_final.spef

.PHONY: signoff layout-checks check-slvt check-clocks
signoff: $(FLOW_RESULTS)/6_final.gds
	$(SIGNOFF) run $(CONFIG) -D variant=$(FLOW_VARIANT) --out $(SIGNOFF_OUT); status=$$?; \
	  $(MAKE) layout-checks FLOW_VARIANT=$(FLOW_VARIANT) || status=1; exit $$status

layout-checks: check-slvt check-clocks
	openroad -python -exit flow/check_floorplan.py $(FINAL_ODB)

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
