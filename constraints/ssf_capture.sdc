# Scan capture at speed on the functional clocks
set ssf_mode capture
source constraints/ssf_clocks.tcl

# Test mode passes each reset pin around its synchronizer
set_case_analysis 1 [get_ports test_mode]
# Flops capture their functional inputs
set_case_analysis 0 [get_ports scan_en]
# The tester holds every reset inactive, and ATPG loads reset states through the chains
set_case_analysis 1 [get_ports {rst_fab_n rst_cfg_n trst_n}]

source constraints/ssf_io.tcl
source constraints/ssf_exceptions.tcl
