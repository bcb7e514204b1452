# Macros onto the register tree, then the SDC again and timing repair at both corners

# Macro clocks: each macro gets its own buffer beside its clock pin, driven from the net above the leaf buffer
# of its neighbour register, so that it is clocked at the registers' level. Three macros on one leaf net
# were 100 ps later than the registers around them.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
foreach entry $::ssf_macro_clocks {
  lassign $entry macro_name old_net neighbour_name
  set macro [$block findInst $macro_name]
  set leaf [[[$block findInst $neighbour_name] findITerm CLK] getNet]
  set leaf_driver [[$leaf getFirstOutput] getInst]
  set parent [[$leaf_driver findITerm A] getNet]
  set index [lsearch -exact [lmap item $::ssf_macro_clocks {lindex $item 0}] $macro_name]
  set buffer [odb::dbInst_create $block $buffer_master ssf_macro_clkbuf_$index]
  lassign [[$macro findITerm clk] getAvgXY] found x y
  set outline [$macro getBBox]
  if {$x < ([$outline xMin] + [$outline xMax]) / 2} {
    set x [expr {[$outline xMin] - 3000}]
  } else {
    set x [expr {[$outline xMax] + 1000}]
  }
  $buffer setLocation $x [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ssf_macro_clk_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  [$macro findITerm clk] connect $net
  puts "SSF macro clock: $macro_name on [$net getName] from [$parent getName]"
}
global_connect

# Constraints with the tree built, so that port budgets count from the mean clock arrival
source $::env(PROJECT_ROOT)/flow/flow_sdc.tcl
estimate_parasitics -placement

# clk_fab leaves early against the latest get delay buffers (flow/clock_balance.tcl)
if {![info exists ::env(SSF_LEAF_BALANCE)] || $::env(SSF_LEAF_BALANCE)} {
  source $::env(PROJECT_ROOT)/flow/clock_balance.tcl
  ssf_balance_leaves clk_fab
}

# tck and clk_cfg have small trees, clocked 120 and 190 ps after their pins, while clk_fab's registers are clocked
# about 330 ps after theirs (t22a). In shift one scan clock drives all three pins, so the TAP and register-port
# registers would launch 150 to 200 ps before the clk_fab registers that capture from them, and the TAP's outputs
# would switch that much before the mean arrival that their output budget counts from. A chain of buffers at each
# of the two pins brings its registers' mean arrival to clk_fab's, within half a buffer.
proc ssf_mean_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "SSF clock balance: no register of $clock has an arrival"
  }
  return [expr {$sum / $count}]
}

proc ssf_balance_root {clock target} {
  set block [ord::get_db_block]
  set port [$block findBTerm $clock]
  set x [expr {[ord::dbu_to_microns [[$port getBBox] xMin]] + 2.0}]
  set y [ord::dbu_to_microns [[$port getBBox] yMin]]
  set added 0
  set mean [ssf_mean_arrival $clock]
  set step 0.0
  while {$added < 40} {
    if {$added > 0 && $mean + $step / 2.0 >= $target} {
      break
    }
    set previous $mean
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets $clock] -location [list $x $y] \
      -buffer_name ssf_${clock}_delay_$added -net_name ssf_${clock}_delay_$added
    incr added
    estimate_parasitics -placement
    set mean [ssf_mean_arrival $clock]
    set step [expr {$mean - $previous}]
    if {$mean >= $target} {
      break
    }
  }
  puts [format "SSF clock balance: %s mean arrival %.1f ps after %d buffers, clk_fab %.1f ps" $clock $mean $added $target]
}

set ssf_fab_mean [ssf_mean_arrival clk_fab]
foreach clock {tck clk_cfg} {
  ssf_balance_root $clock $ssf_fab_mean
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

orfs_write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb
if {[info exists ::env(SSF_CTS_REPAIR)] && !$::env(SSF_CTS_REPAIR)} {
  return
}

# Repair at the slow and fast corners, then legalize
# The hold buffers of a scan chain whose links join registers of different clock gates outnumber the stock limit
# of 20% of the cells (RSZ-0060 at 11,065 buffers in the first try of r22)
set ::env(SETUP_SLACK_MARGIN) $::env(SSF_CTS_SETUP_MARGIN)
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_clock_skew
