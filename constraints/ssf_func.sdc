# Functional mode
set ssf_mode func
source constraints/ssf_clocks.tcl

# Each reset goes through its synchronizer
set_case_analysis 0 [get_ports test_mode]
# Scan flops and clock gates take their functional inputs
set_case_analysis 0 [get_ports scan_en]
# The bist_en flop of every collar, whose QN output carries the inverse of bist_en
set collar_select [get_pins -of_objects [get_cells *_collar.bist_en*] -filter "direction == output"]
# BIST collars pass the functional address, data and enables to the macros (bist_en low)
set_case_analysis 1 $collar_select

source constraints/ssf_io.tcl
source constraints/ssf_exceptions.tcl
