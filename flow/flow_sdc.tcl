# The flow's constraints read again on top of a stage's SDC (from flow/cts_post.tcl and flow/eco.tcl)
#
# Sourcing the SDC again replaces the clocks and delays but keeps every exception that the stage's SDC already
# holds. r22 was built from a placement whose SDC still cut hold on the four crossings, and those cuts rode along
# through the tree, routing and the ECO, so the crossings' shift-mode hold misses were never repaired (r22e). The
# flow's own constraints keep those checks, so any such cut is removed first.
foreach from_clock {clk_fab clk_cfg tck} {
  foreach to_clock {clk_fab clk_cfg tck} {
    if {$from_clock ne $to_clock} {
      unset_path_exceptions -hold -from [get_clocks $from_clock] -to [get_clocks $to_clock]
    }
  }
}
set ::clock_tree_built 1
source $::env(SSF_FLOW_SDC)
