# Scan shift on one test clock
set ssf_mode shift
source constraints/ssf_clocks.tcl

# Test mode passes each reset pin around its synchronizer
set_case_analysis 1 [get_ports test_mode]
# Flops shift from their scan inputs: scan_en's constant goes on the scan flops' own SE pins, found by their cell,
# and not on the port. Held on the port it would also reach the clock gates' test enables, and with an ICG's SE at
# a constant 1 this OpenSTA disables the gate's CLK to GCLK rising arc, so every register behind a gate would see
# falling edges only and launch and capture nothing in shift (release 1.1: 6,816 of 9,506 register clock pins).
# The gates' SE pins stay free: the timer passes the clock through every gate and times each gate's enable against
# scan_en's port budget below, which is pessimistic for a pin that the tester holds static. The chip's shift timing
# with this timer must place the constant the same way.
set scan_flop_se [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"] \
  -filter "lib_pin_name == SE"]
if {[llength $scan_flop_se]} {
  set_case_analysis 1 $scan_flop_se
} else {
  # A netlist from before scan insertion has no scan flop and nothing to shift
  puts "ssf_shift.sdc: no scan flop in this netlist, scan_en left free"
}
# The tester holds every reset inactive, and ATPG loads reset states through the chains
set_case_analysis 1 [get_ports {rst_fab_n rst_cfg_n trst_n}]

source constraints/ssf_io.tcl
source constraints/ssf_exceptions.tcl
