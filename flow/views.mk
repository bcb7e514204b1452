# Hand-off views of a routed run (FLOW_VARIANT), their check, and a top level that places the abstract

VIEWS = build/views/$(FLOW_VARIANT)
VIEWS_WORK = $(VIEWS)/work
VIEWS_LOGS = $(VIEWS)/logs
# The run's files by absolute path, so that no rule of the flow can match them and rebuild the run
VIEWS_RUN = $(abspath $(FLOW_RESULTS))
VIEWS_ODB = $(VIEWS_RUN)/6_final.odb
VIEWS_CORES = 4
VIEWS_OPENROAD = openroad -no_init -no_splash -threads $(VIEWS_CORES) -exit
VIEWS_STA = sta -no_init -no_splash -threads $(VIEWS_CORES) -exit

# Liberty abstracts for func and for the test modes whose port arcs differ from it. mbist's equal func's (its
# collar select touches no port path), and the check holds them equal from a model kept in the work folder.
VIEWS_MODES = func capture shift
VIEWS_CORNERS = ss ff

# Loads outside the block (fF) at which the clock-to-output arcs are timed again. The constraints' port loads (4
# and 10 fF) are left off on purpose, so that the views check reads the tables between their points.
VIEWS_LOADS = 0 3 6 12 24 48 96

# Kit files as the flow configuration names them
views_setting = $(shell $(ORFS_BASE) -s --no-print-directory print-$(1) | sed 's/^[A-Z_]*: //')
VIEWS_LIBS_ss = $(call views_setting,SLOW_LIB_FILES)
VIEWS_LIBS_ff = $(call views_setting,FAST_LIB_FILES)
VIEWS_LIBS_tt = $(call views_setting,TC_NLDM_LIB_FILES) $(call views_setting,ADDITIONAL_LIBS)

# One tool session, logged, with its time in the log folder's times.txt
views_run = start=$$(date +%s); echo "views: $(1)"; \
  if ! $(2) >$(VIEWS_LOGS)/$(1).log 2>&1; then tail -20 $(VIEWS_LOGS)/$(1).log; \
  echo "FAIL: $(1), log in $(VIEWS_LOGS)/$(1).log"; exit 1; fi; \
  echo "$(1) $$(($$(date +%s) - start)) s" >>$(VIEWS_LOGS)/times.txt

VIEWS_FILES = $(VIEWS)/ssf.gds $(VIEWS)/ssf.lef $(VIEWS)/ssf.v $(VIEWS)/ssf_pwr.v \
  $(foreach corner,ss ff tt,$(VIEWS)/ssf_$(corner).spef) \
  $(foreach mode,func mbist capture shift,$(VIEWS)/ssf_$(mode).sdc) \
  $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/ssf_$(mode)_$(corner).lib \
    $(VIEWS)/ssf_$(mode)_$(corner)_early.lib)) \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/ssf_mbist_$(corner).lib $(VIEWS_WORK)/ssf_mbist_$(corner)_early.lib)

.PHONY: views views-files views-check views-check-fails views-top views-top-fails
views:
	test -f $(VIEWS_ODB) || { echo "FAIL: no routed database $(VIEWS_ODB)"; exit 1; }
	mkdir -p $(VIEWS_WORK) $(VIEWS_LOGS)
	echo "# $$(date -u '+%F %T') from $(VIEWS_RUN)" >>$(VIEWS_LOGS)/times.txt
	$(MAKE) -j2 --no-print-directory views-files FLOW_VARIANT=$(FLOW_VARIANT)

views-files: $(VIEWS_FILES)

# GDS as signed off, with fill
$(VIEWS)/ssf.gds: $(VIEWS_RUN)/6_final.gds
	cp $< $@

$(VIEWS)/ssf.lef $(VIEWS)/ssf.v $(VIEWS)/ssf_pwr.v &: $(VIEWS_ODB) $(call stamp,flow/views_layout.tcl)
	@$(call views_run,layout,VIEWS_ODB=$(VIEWS_ODB) VIEWS_OUT=$(VIEWS) VIEWS_WORK=$(VIEWS_WORK) \
	  $(VIEWS_OPENROAD) flow/views_layout.tcl)

# Parasitics: the kit has one set of extraction rules, so the three corners' files differ only by the
# Liberty read beside them
$(VIEWS)/ssf_%.spef: $(VIEWS_ODB) $(call stamp,flow/views_spef.tcl)
	@$(call views_run,spef_$*,VIEWS_LIBS="$(VIEWS_LIBS_$*)" VIEWS_ODB=$(VIEWS_ODB) \
	  VIEWS_RULES=$(call views_setting,RCX_RULES) VIEWS_SPEF=$@ $(VIEWS_OPENROAD) flow/views_spef.tcl)

# Mode constraints, written at the slow corner, where the port budgets' reference pins are chosen
$(VIEWS)/ssf_%.sdc $(VIEWS_WORK)/ssf_%_model.sdc: $(STAMPS)/constraints/ssf_%.sdc.md5 $(VIEWS)/ssf_ss.spef \
    $(call stamp,$(wildcard constraints/*.tcl) flow/views_sdc.tcl)
	@$(call views_run,sdc_$*,VIEWS_LIBS="$(VIEWS_LIBS_ss)" VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS)/ssf_ss.spef \
	  VIEWS_MODE=$* VIEWS_SDC=$(VIEWS)/ssf_$*.sdc VIEWS_MODEL_SDC=$(VIEWS_WORK)/ssf_$*_model.sdc \
	  $(VIEWS_OPENROAD) flow/views_sdc.tcl)

# Late and early Liberty abstracts of mode $(2) at corner $(3), written into folder $(1)
define views_model
$(1)/ssf_$(2)_$(3).lib $(1)/ssf_$(2)_$(3)_early.lib &: $(VIEWS_WORK)/ssf_$(2)_model.sdc $(VIEWS)/ssf_$(3).spef \
    $(VIEWS)/ssf.v $(call stamp,flow/views_model.tcl flow/views_liberty.py)
	@$$(call views_run,model_$(2)_$(3),VIEWS_LIBS="$$(VIEWS_LIBS_$(3))" VIEWS_NETLIST=$(VIEWS)/ssf.v \
	  VIEWS_SPEF=$(VIEWS)/ssf_$(3).spef VIEWS_MODEL_SDC=$(VIEWS_WORK)/ssf_$(2)_model.sdc \
	  VIEWS_LIB_NAME=ssf_$(2)_$(3) VIEWS_RAW=$(VIEWS_WORK)/ssf_$(2)_$(3)_raw.lib VIEWS_LOADS="$(VIEWS_LOADS)" \
	  VIEWS_ARRIVALS=$(VIEWS_WORK)/ssf_$(2)_$(3)_arrivals.txt $$(VIEWS_STA) flow/views_model.tcl)
	@$$(call views_run,liberty_$(2)_$(3),$(PYTHON) flow/views_liberty.py --raw $(VIEWS_WORK)/ssf_$(2)_$(3)_raw.lib \
	  --arrivals $(VIEWS_WORK)/ssf_$(2)_$(3)_arrivals.txt --loads $(VIEWS_LOADS) \
	  --late $(1)/ssf_$(2)_$(3).lib --early $(1)/ssf_$(2)_$(3)_early.lib)
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_model,$(VIEWS),$(mode),$(corner)))))
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_model,$(VIEWS_WORK),mbist,$(corner))))

# Reset pins are bounded by set_max_delay -ignore_clock_latency, which a timing model cannot carry
VIEWS_WAIVE = rst_fab_n rst_cfg_n trst_n
VIEWS_WAIVE_REASON = bounded by set_max_delay -ignore_clock_latency while the model's setup arc counts the clock \
  tree latency as credit
VIEWS_CHECK = VIEWS_LIBS_ss="$(VIEWS_LIBS_ss)" VIEWS_LIBS_ff="$(VIEWS_LIBS_ff)" $(PYTHON) flow/views_check.py \
  --def $(VIEWS_RUN)/6_final.def --work $(VIEWS_WORK) --modes $(VIEWS_MODES) --corners $(VIEWS_CORNERS) \
  --same mbist=func --waive $(VIEWS_WAIVE) --waive-reason "$(VIEWS_WAIVE_REASON)" --threads $(VIEWS_CORES) --jobs 2

views-check: views
	set -o pipefail; $(VIEWS_CHECK) --views $(VIEWS) | tee $(VIEWS_LOGS)/check.log

# The check must reject an abstract with one pin renamed, an early view that carries the late arcs, and shift
# timing in which scan_en holds the clock gates' test enables and so stops their clocks. In that last case the
# shift budgets' reference register may itself sit behind a stopped gate; the check then cannot time the abstract
# and names the flat figures in its miss.
VIEWS_BAD = $(VIEWS_WORK)/bad
VIEWS_BAD_EARLY = $(VIEWS_BAD)/early
VIEWS_BAD_GATES = $(VIEWS_BAD)/gates
views-check-fails: views
	rm -rf $(VIEWS_BAD)
	mkdir -p $(VIEWS_BAD) $(VIEWS_BAD_EARLY) $(VIEWS_BAD_GATES)
	for file in $(VIEWS)/ssf*; do for folder in $(VIEWS_BAD) $(VIEWS_BAD_EARLY) $(VIEWS_BAD_GATES); do \
	  ln -s $(abspath $$file) $$folder/; done; done
	ln -s $(abspath $(VIEWS_WORK))/ssf_func_model.sdc $(VIEWS_BAD_EARLY)/
	rm $(VIEWS_BAD)/ssf.lef
	sed -e 's/^  PIN tdi$$/  PIN tdi_renamed/' -e 's/^  END tdi$$/  END tdi_renamed/' $(VIEWS)/ssf.lef >$(VIEWS_BAD)/ssf.lef
	$(call expect_failure,$(VIEWS_CHECK) --views $(VIEWS_BAD) --pins-only,$(VIEWS_LOGS)/check_fails.log)
	grep -q '^MISS  LEF and netlist: .*missing tdi; extra tdi_renamed' $(VIEWS_LOGS)/check_fails.log
	grep -q '^VIEWS CHECK FAIL' $(VIEWS_LOGS)/check_fails.log
	rm $(VIEWS_BAD_EARLY)/ssf_func_ss_early.lib
	sed 's/^library (ssf_func_ss)/library (ssf_func_ss_early)/' $(VIEWS)/ssf_func_ss.lib >$(VIEWS_BAD_EARLY)/ssf_func_ss_early.lib
	$(call expect_failure,$(VIEWS_CHECK) --views $(VIEWS_BAD_EARLY) --work $(VIEWS_BAD_EARLY) --modes func --corners ss \
	  --same,$(VIEWS_LOGS)/check_fails_early.log)
	grep -q '^MISS  func ss: .* hold flat' $(VIEWS_LOGS)/check_fails_early.log
	grep -q '^VIEWS CHECK FAIL (1 misses)' $(VIEWS_LOGS)/check_fails_early.log
	sed -e '/^set_case_analysis 1 \[get_pins {[^ ]*\/SE}\]$$/d' -e '$$a set_case_analysis 1 [get_ports {scan_en}]' \
	  $(VIEWS_WORK)/ssf_shift_model.sdc >$(VIEWS_BAD_GATES)/ssf_shift_model.sdc
	grep -q '^set_case_analysis 1 \[get_ports {scan_en}\]$$' $(VIEWS_BAD_GATES)/ssf_shift_model.sdc
	! grep -q '^set_case_analysis .*get_pins' $(VIEWS_BAD_GATES)/ssf_shift_model.sdc
	$(call expect_failure,$(VIEWS_CHECK) --views $(VIEWS_BAD_GATES) --work $(VIEWS_BAD_GATES) --modes shift --corners ss \
	  --same,$(VIEWS_LOGS)/check_fails_gates.log)
	grep -q '^MISS  .*shift ss flat: [1-9][0-9]* clock arcs stopped by a constant' $(VIEWS_LOGS)/check_fails_gates.log
	grep -q '^VIEWS CHECK FAIL' $(VIEWS_LOGS)/check_fails_gates.log

# Top-level floorplan with the abstract, the kit's technology LEF and the platform's cell LEFs
VIEWS_TOP = VIEWS_TECH_LEF=$(call views_setting,TECH_LEF) VIEWS_CELL_LEFS="$(call views_setting,SC_LEF)" \
  VIEWS_TRACKS=$(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl $(VIEWS_OPENROAD) flow/views_top.tcl

views-top: $(VIEWS)/ssf.lef
	@$(call views_run,top,VIEWS_LEF=$(VIEWS)/ssf.lef VIEWS_REPORT=$(VIEWS_LOGS)/top.txt $(VIEWS_TOP))
	grep -h 'macroValidPlanarAp\|macroValidViaAp\|macroNoAp\|GRT-0014\|^Total ' $(VIEWS_LOGS)/top.log
	grep -h 'DRT-0199' $(VIEWS_LOGS)/top.log | tail -1
	cat $(VIEWS_LOGS)/top.txt

# The top level must fail when a pin sits inside the block, under the obstructions, 40 um from its edge
views-top-fails: $(VIEWS)/ssf.lef
	mkdir -p $(VIEWS_BAD)
	sed '/^  PIN tu_ar_valid$$/,/^  END tu_ar_valid$$/ s/^\( *RECT *[0-9.]*\) 0 \([0-9.]*\) 0.192 ;$$/\1 40 \2 40.192 ;/' \
	  $(VIEWS)/ssf.lef >$(VIEWS_BAD)/ssf_buried.lef
	grep -q 'RECT .* 40 .* 40.192 ;' $(VIEWS_BAD)/ssf_buried.lef
	$(call expect_failure,VIEWS_LEF=$(VIEWS_BAD)/ssf_buried.lef VIEWS_REPORT=$(VIEWS_BAD)/top.txt $(VIEWS_TOP),$(VIEWS_LOGS)/top_fails.log)
	grep -q "DRT-0073.*u_ssf/tu_ar_valid" $(VIEWS_LOGS)/top_fails.log
