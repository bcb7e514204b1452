# Release 1.1's shift constraints, kept as the mode check's bad input (scan_en held at 1 on its port)
# Scan shift on one test clock
set ssf_mode shift
source constraints/ssf_clocks.tcl

# Test mode passes each reset pin around its synchronizer
set_case_analysis 1 [get_ports test_mode]
# Flops shift from their scan inputs and clock gates stay open
set_case_analysis 1 [get_ports scan_en]
# The tester holds every reset inactive, and ATPG loads reset states through the chains
set_case_analysis 1 [get_ports {rst_fab_n rst_cfg_n trst_n}]

source constraints/ssf_io.tcl
source constraints/ssf_exceptions.tcl
