# Constraints for placement and repair: functional clocks with scan_en, test_mode and the BIST collar select left
# free, so that repair sees the shift, capture and BIST paths too
set ssf_mode flow
source constraints/ssf_clocks.tcl

# Resets held inactive as in capture, since test_mode is free here and would otherwise pass each reset pin
# straight to the outputs that it gates
set_case_analysis 1 [get_ports {rst_fab_n rst_cfg_n trst_n}]

source constraints/ssf_io.tcl
source constraints/ssf_exceptions.tcl
