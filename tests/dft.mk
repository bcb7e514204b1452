# Scan shift and four-state reset simulations, included from the top Makefile

# A stage database (.odb) or a netlist (.v); empty takes the newest stage database from placement on
DFT_DB ?=
DFT_OUT ?= build/dft
DFT_PYTHON ?= python3 -u

.PHONY: scan-shift scan-shift-cut scan-shift-unstitched four-state four-state-cut four-state-rtl tap-mbist tap-mbist-fault
.PHONY: dft dft-cut

scan-shift:
	$(DFT_PYTHON) tests/scan/scan_shift.py $(DFT_DB) --out $(DFT_OUT)/scan

four-state:
	$(DFT_PYTHON) tests/four_state/four_state.py $(DFT_DB) --out $(DFT_OUT)/four_state

# Icarus 13 does not elaborate the RTL (variable index into a two-dimensional array in a
# combinational block), so this target fails until it does
four-state-rtl:
	$(DFT_PYTHON) tests/four_state/four_state.py --rtl --out $(DFT_OUT)/four_state_rtl

# Bad inputs that the checks must reject: these targets pass only when the check fails as expected
expect_failure = if $(1) >$(2) 2>&1; then cat $(2); echo "FAIL: the check passed on a bad input"; exit 1; fi; cat $(2)

scan-shift-cut:
	mkdir -p $(DFT_OUT)
	$(call expect_failure,$(DFT_PYTHON) tests/scan/scan_shift.py $(DFT_DB) --cut 5 --out $(DFT_OUT)/scan_cut,$(DFT_OUT)/scan_cut.log)
	grep -q '^chain  5: FAIL' $(DFT_OUT)/scan_cut.log
	grep -qx '11 passed, 1 failed' $(DFT_OUT)/scan_cut.log

# The floorplan database of the same run has scan flops but no chains
DFT_NEWEST = $(DFT_PYTHON) -c 'import sys; sys.dont_write_bytecode = True; sys.path.insert(0, "tests/scan"); import netlist; print(netlist.newest_database())'

scan-shift-unstitched:
	mkdir -p $(DFT_OUT)
	floorplan=$$(dirname $(or $(DFT_DB),$$($(DFT_NEWEST))))/2_floorplan.odb; \
	test -f $$floorplan || { echo "FAIL: $$floorplan does not exist"; exit 1; }; \
	$(call expect_failure,$(DFT_PYTHON) tests/scan/scan_shift.py $$floorplan --out $(DFT_OUT)/scan_unstitched,$(DFT_OUT)/scan_unstitched.log)
	grep -qx '0 passed, 12 failed' $(DFT_OUT)/scan_unstitched.log

four-state-cut:
	mkdir -p $(DFT_OUT)
	$(call expect_failure,$(DFT_PYTHON) tests/four_state/four_state.py $(DFT_DB) --cut ar_ready --out $(DFT_OUT)/four_state_ready,$(DFT_OUT)/four_state_ready.log)
	grep -q 'after release: ar_ready is x' $(DFT_OUT)/four_state_ready.log
	grep -q '^FOUR-STATE FAIL' $(DFT_OUT)/four_state_ready.log
	$(call expect_failure,$(DFT_PYTHON) tests/four_state/four_state.py $(DFT_DB) --cut tdo_en --out $(DFT_OUT)/four_state_tap,$(DFT_OUT)/four_state_tap.log)
	grep -q 'in reset: tdo_en is x' $(DFT_OUT)/four_state_tap.log
	grep -q '^FOUR-STATE FAIL' $(DFT_OUT)/four_state_tap.log

# March C- started and read through the TAP pins, with the sequence of the test procedures document
DFT_TAP_OUT ?= build/dft_tap
TAP_FAULTS ?= 'g_bank[0].u_bank.u_data_sram' 'g_bank[1].u_bank.u_data_sram' 'g_bank[2].u_bank.u_data_sram' \
  'g_bank[3].u_bank.u_data_sram' 'g_bank[0].u_bank.u_tag_sram' 'g_bank[1].u_bank.u_tag_sram' \
  'g_bank[2].u_bank.u_tag_sram' 'g_bank[3].u_bank.u_tag_sram' 'u_walk.u_cache_sram'

tap-mbist:
	$(DFT_PYTHON) tests/tap/tap_mbist.py $(DFT_DB) --out $(DFT_TAP_OUT)

# One run for each faulted macro, each of which must read that macro alone as failing
tap-mbist-fault:
	mkdir -p $(DFT_TAP_OUT)
	$(call expect_failure,$(DFT_PYTHON) tests/tap/tap_mbist.py $(DFT_DB) --fault $(TAP_FAULTS) --out $(DFT_TAP_OUT)/fault,$(DFT_TAP_OUT)/fault.log)
	test $$(grep -c 'FAIL (fault planted)$$' $(DFT_TAP_OUT)/fault.log) -eq $(words $(TAP_FAULTS))
	test $$(grep -cx '8 passed, 1 failed' $(DFT_TAP_OUT)/fault.log) -eq $(words $(TAP_FAULTS))
	grep -qx 'TAP MBIST FAIL' $(DFT_TAP_OUT)/fault.log

dft: scan-shift four-state tap-mbist

dft-cut: scan-shift-cut scan-shift-unstitched four-state-cut tap-mbist-fault
