# Clocks, uncertainty and derates for the mode in ssf_mode

if {$ssf_mode eq "shift"} {
  # The chip's clock controller drives one test clock onto all three clock pins
  create_clock -name scan_clk -period 10000 [get_ports {clk_fab clk_cfg tck}]
} elseif {$ssf_mode eq "flow"} {
  # The flow's own constraints give clk_cfg and tck whole multiples of clk_fab's period (4,690 and 18,760 ps, a
  # little tighter than the sign-off clocks). With 5,000 and 20,000 ps the three clocks have no common period
  # (STA-1010), and the hold checks on the crossings, which stand for shift's one scan clock, were not repaired
  create_clock -name clk_fab -period 938 [get_ports clk_fab]
  create_clock -name clk_cfg -period 4690 [get_ports clk_cfg]
  create_clock -name tck -period 18760 [get_ports tck]
} else {
  create_clock -name clk_fab -period 938 [get_ports clk_fab]
  create_clock -name clk_cfg -period 5000 [get_ports clk_cfg]
  create_clock -name tck -period 20000 [get_ports tck]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram macros have a typical view only, so they get twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]
